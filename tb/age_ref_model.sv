// ----------------------------------------------------------------------
// age_ref_model.sv   Reference model of the landing engine
// ----------------------------------------------------------------------
package age_ref_pkg;

  // ------------------------------------------------------------------
  // Sizes and register map
  // ------------------------------------------------------------------
  localparam int SOURCES      = 7;
  localparam int SLICES       = 8;
  localparam int BANKS        = 4;
  localparam int LINK_CREDITS = 4;
  localparam int OFFSETS      = 8192;
  localparam int COUNT_WRAP   = 65536;

  localparam bit [11:0] ADDR_CTRL        = 12'h000;
  localparam bit [11:0] ADDR_CHUNK       = 12'h004;
  localparam bit [11:0] ADDR_REGION      = 12'h010;
  localparam bit [11:0] ADDR_STATUS      = 12'h100;
  localparam bit [11:0] ADDR_CHUNK_COUNT = 12'h110;
  localparam bit [11:0] ADDR_DUP_COUNT   = 12'h130;

  localparam bit [31:0] MASK_CHUNK  = 32'h0000_000f;
  localparam bit [31:0] MASK_REGION = 32'h0007_1fff;

  // Edges of hclk that the fabric side may take to see rst_n fall, and
  // the most it may take to end a LOAD or status read after that.
  localparam int RESET_SEEN_EDGES = 4;
  localparam int RESET_END_EDGES  = 8;
  localparam int CORE_TAIL_CYCLES = 8;

  typedef enum int {
    ACCESS_CONFIG,
    ACCESS_CTRL,
    ACCESS_STATUS,
    ACCESS_BAD_SIZE,
    ACCESS_BAD_ALIGN,
    ACCESS_UNMAPPED,
    ACCESS_STATUS_WRITE
  } access_e;

  typedef enum int {
    EXPECT_OKAY,
    EXPECT_ERROR,
    EXPECT_EITHER
  } expect_e;

  function automatic access_e classify(bit write, bit [11:0] addr, bit [2:0] size);
    if (size != 3'd2)
      return ACCESS_BAD_SIZE;
    if (addr[1:0] != 2'b00)
      return ACCESS_BAD_ALIGN;
    if (addr == ADDR_CTRL)
      return ACCESS_CTRL;
    if (addr == ADDR_CHUNK)
      return ACCESS_CONFIG;
    if (addr >= ADDR_REGION && addr < ADDR_REGION + 12'(4 * SOURCES))
      return ACCESS_CONFIG;
    if (addr == ADDR_STATUS ||
        (addr >= ADDR_CHUNK_COUNT && addr < ADDR_CHUNK_COUNT + 12'(4 * SOURCES)) ||
        (addr >= ADDR_DUP_COUNT && addr < ADDR_DUP_COUNT + 12'(4 * SOURCES)))
      return write ? ACCESS_STATUS_WRITE : ACCESS_STATUS;
    return ACCESS_UNMAPPED;
  endfunction

  function automatic bit [31:0] config_mask(bit [11:0] addr);
    return (addr == ADDR_CHUNK) ? MASK_CHUNK : MASK_REGION;
  endfunction

  function automatic string expect_name(expect_e value);
    case (value)
      EXPECT_OKAY:  return "OKAY";
      EXPECT_ERROR: return "ERROR";
      default:      return "OKAY or ERROR";
    endcase
  endfunction

  // ------------------------------------------------------------------
  // Pseudo-random numbers
  // ------------------------------------------------------------------
  // A generator of its own keeps a run identical in every simulator and
  // unaffected by a reseeded $urandom.
  class age_random;
    bit [31:0] state;

    function new(int unsigned seed);
      state = seed ^ 32'h9e37_79b9;
      if (state == 0)
        state = 32'h1;
    endfunction

    function bit [31:0] next();
      state = state ^ (state << 13);
      state = state ^ (state >> 17);
      state = state ^ (state << 5);
      return state;
    endfunction

    function int below(int limit);
      return int'(next() % 32'(limit));
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction

    function bit [127:0] line();
      return {next(), next(), next(), next()};
    endfunction
  endclass

  // ------------------------------------------------------------------
  // One AHB-Lite transfer and its outcome
  // ------------------------------------------------------------------
  class age_transfer;
    bit        write;
    bit [11:0] addr;
    bit [2:0]  size;
    bit [31:0] wdata;
    bit        sequential;
    expect_e   want;

    // outcome
    bit        started;
    bit        done;
    bit        lost;
    bit        error;
    bit [31:0] rdata;
    int        waits;
    real       start_time;
    real       end_time;
    int        start_edge;
    int        end_edge;

    // engine activity during the transfer
    bit        quiet_at_start;
    int        window_min;
    bit        window_presented;

    // core reset around the transfer
    bit        reset_low_at_start;
    int        reset_fall_edge;
    real       reset_fall_time;
    real       reset_rise_time;

    function new(bit write, bit [11:0] addr, bit [31:0] wdata, bit [2:0] size = 3'd2);
      this.write = write;
      this.addr  = addr;
      this.wdata = wdata;
      this.size  = size;
      want       = EXPECT_EITHER;
    endfunction

    function bit is_load();
      return write && addr == ADDR_CTRL && size == 3'd2 && wdata[0];
    endfunction

    function string describe();
      return $sformatf("%s 0x%03h size %0d data 0x%08h", write ? "write" : "read",
                       addr, size, write ? wdata : rdata);
    endfunction
  endclass

  // ------------------------------------------------------------------
  // Engine model
  // ------------------------------------------------------------------
  class age_ref_model;

    // timing of the bench
    real clk_ns;
    real hclk_ns;
    real settle_ns;

    // staging registers, by address, with a second legal value after a
    // write that a fabric reset cut off
    bit [31:0] staged     [bit [11:0]];
    bit [31:0] staged_alt [bit [11:0]];

    // core configuration
    int region_base  [SOURCES];
    int region_lines [SOURCES];
    int chunk_lines;
    bit load_unresolved;

    // landing state, keyed by source and absolute offset or chunk
    int         drain_next    [SLICES][SOURCES];
    bit [127:0] held          [longint];
    int         chunk_drained [longint];
    int         outstanding;
    int         slice_held    [SLICES];
    real        last_activity;
    age_transfer open_transfers[$];

    // status counters as event times since the last clear
    real chunk_times [longint];
    real dup_times   [longint];
    int  chunk_total [SOURCES];
    int  low_mark    [SOURCES];
    int  dup_total   [SOURCES];
    int  presented   [SOURCES];

    // link credits
    int  link_count [SOURCES];
    bit  armed;
    int  burst_cycles;
    bit  burst_done;
    real burst_time;
    real armed_time;

    function new(real clk_ns, real hclk_ns);
      this.clk_ns    = clk_ns;
      this.hclk_ns   = hclk_ns;
      this.settle_ns = 40.0 * clk_ns;
      chunk_lines    = 1024;
      for (int s = 0; s < SOURCES; s++) begin
        region_base[s]  = 0;
        region_lines[s] = 1024;
      end
      core_reset(0.0);
    endfunction

    // Containers are flat and keyed by source, because nested dynamic
    // arrays are mishandled by some simulators.
    function longint key(int source, int index);
      return (longint'(source) << 32) | longint'(unsigned'(index));
    endfunction

    // ----------------------------------------------------------------
    // Core reset and LOAD
    // ----------------------------------------------------------------
    function void clear_landing(real now);
      held.delete();
      chunk_drained.delete();
      chunk_times.delete();
      dup_times.delete();
      for (int s = 0; s < SOURCES; s++) begin
        for (int k = 0; k < SLICES; k++)
          drain_next[k][s] = 0;
        chunk_total[s] = 0;
        dup_total[s]   = 0;
        low_mark[s]    = 0;
        presented[s]   = 0;
      end
      for (int k = 0; k < SLICES; k++)
        slice_held[k] = 0;
      // An empty engine counts as settled at once.
      outstanding   = 0;
      last_activity = -1.0e9;
      foreach (open_transfers[i])
        open_transfers[i].window_min = 0;
    endfunction

    function void core_reset(real now);
      clear_landing(now);
      for (int s = 0; s < SOURCES; s++)
        link_count[s] = 0;
      armed           = 0;
      burst_cycles    = 0;
      burst_done      = 0;
      burst_time      = -1.0;
      armed_time      = -1.0;
      load_unresolved = 0;
    endfunction

    function string take_load(real now);
      int code;
      int log2;
      if (outstanding != 0)
        return $sformatf("LOAD accepted with %0d lines not yet drained", outstanding);
      for (int s = 0; s < SOURCES; s++) begin
        bit [31:0] value = staged.exists(ADDR_REGION + 12'(4 * s)) ? staged[ADDR_REGION + 12'(4 * s)] : 32'h0;
        code = int'(value[18:16]);
        if (code > 5)
          code = 5;
        region_lines[s] = 32 << code;
        region_base[s]  = int'(value[12:0]) & ~(region_lines[s] - 1);
      end
      log2 = staged.exists(ADDR_CHUNK) ? int'(staged[ADDR_CHUNK][3:0]) : 10;
      if (log2 < 6)
        log2 = 6;
      if (log2 > 10)
        log2 = 10;
      chunk_lines     = 1 << log2;
      load_unresolved = 0;
      clear_landing(now);
      return "";
    endfunction

    function void note_load_start(bit core_running, real now);
      if (core_running && !armed) begin
        armed      = 1;
        armed_time = now;
      end
    endfunction

    // ----------------------------------------------------------------
    // Link credits
    // ----------------------------------------------------------------
    function bit link_open();
      return burst_cycles > 0;
    endfunction

    function string credit_edge(bit [SOURCES-1:0] credit, real now);
      if (!burst_done) begin
        if (burst_cycles > 0) begin
          if (credit != '1)
            return $sformatf("first credits after LOAD were %0d cycles on every port, expected %0d",
                             burst_cycles, LINK_CREDITS);
          burst_cycles++;
          if (burst_cycles == LINK_CREDITS)
            burst_done = 1;
          for (int s = 0; s < SOURCES; s++)
            link_count[s]++;
          return "";
        end
        if (credit == '0)
          return "";
        if (!armed)
          return $sformatf("credit 0b%07b returned before the first LOAD after core reset", credit);
        if (credit != '1)
          return $sformatf("first credit after LOAD on ports 0b%07b only", credit);
        burst_cycles = 1;
        burst_time   = now;
        for (int s = 0; s < SOURCES; s++)
          link_count[s]++;
        return "";
      end
      for (int s = 0; s < SOURCES; s++) begin
        if (credit[s]) begin
          link_count[s]++;
          if (link_count[s] > LINK_CREDITS)
            return $sformatf("port %0d holds %0d credits", s, link_count[s]);
        end
      end
      return "";
    endfunction

    // ----------------------------------------------------------------
    // Flits and drained lines
    // ----------------------------------------------------------------
    // The first copy of an offset is written. Every later copy, whether
    // its line is held or has already left, is a duplicate.
    function bit present(int source, int offset, bit [127:0] data, real now);
      int slice = offset % SLICES;
      int line  = offset / SLICES;
      last_activity = now;
      foreach (open_transfers[i])
        open_transfers[i].window_presented = 1;
      presented[source]++;
      if (held.exists(key(source, offset)) || line < drain_next[slice][source]) begin
        dup_times[key(source, dup_total[source])] = now;
        dup_total[source]++;
        return 1;
      end
      held[key(source, offset)] = data;
      outstanding++;
      slice_held[slice]++;
      return 0;
    endfunction

    // The link may present offset o only once every offset at or below
    // o - S has been presented, and a copy no more than S below the
    // lowest offset not yet presented.
    function int lowest_missing(int source);
      while (held.exists(key(source, low_mark[source])) ||
             low_mark[source] / SLICES < drain_next[low_mark[source] % SLICES][source])
        low_mark[source]++;
      return low_mark[source];
    endfunction

    function bit replay_allowed(int source, int offset);
      int lowest = lowest_missing(source);
      if (offset < lowest)
        return lowest - offset <= region_lines[source];
      return offset - region_lines[source] < lowest;
    endfunction

    function int expected_offset(int slice, int source);
      return drain_next[slice][source] * SLICES + slice;
    endfunction

    function bit has_landed(int source, int offset);
      return held.exists(key(source, offset));
    endfunction

    function string drain(int slice, int source, bit [12:0] line, bit [127:0] data, real now);
      int offset;
      int chunk;
      last_activity = now;
      if (source >= SOURCES)
        return $sformatf("drain %0d gave source %0d", slice, source);
      offset = expected_offset(slice, source);
      if (int'(line) != offset % OFFSETS)
        return $sformatf("drain %0d source %0d gave offset %0d, expected %0d",
                         slice, source, line, offset % OFFSETS);
      if (!held.exists(key(source, offset)))
        return $sformatf("drain %0d source %0d gave offset %0d, which was never presented",
                         slice, source, line);
      if (data != held[key(source, offset)])
        return $sformatf("drain %0d source %0d offset %0d data %h, expected %h",
                         slice, source, line, data, held[key(source, offset)]);
      held.delete(key(source, offset));
      drain_next[slice][source]++;
      outstanding--;
      slice_held[slice]--;
      foreach (open_transfers[i])
        if (outstanding < open_transfers[i].window_min)
          open_transfers[i].window_min = outstanding;
      chunk = offset / chunk_lines;
      if (chunk_drained.exists(key(source, chunk)))
        chunk_drained[key(source, chunk)]++;
      else
        chunk_drained[key(source, chunk)] = 1;
      if (chunk_drained[key(source, chunk)] == chunk_lines) begin
        chunk_drained.delete(key(source, chunk));
        chunk_times[key(source, chunk_total[source])] = now;
        chunk_total[source]++;
      end
      return "";
    endfunction

    // ----------------------------------------------------------------
    // Idle and status bounds
    // ----------------------------------------------------------------
    function bit quiescent(real now);
      return outstanding == 0 && last_activity + settle_ns <= now;
    endfunction

    function void open_window(age_transfer t, real now);
      t.quiet_at_start   = quiescent(now);
      t.window_min       = outstanding;
      t.window_presented = 0;
      open_transfers.push_back(t);
    endfunction

    function void close_window(age_transfer t);
      foreach (open_transfers[i]) begin
        if (open_transfers[i] == t) begin
          open_transfers.delete(i);
          break;
        end
      end
    endfunction

    function int chunks_by(int source, real time_limit);
      int count = 0;
      for (int i = 0; i < chunk_total[source]; i++)
        if (chunk_times[key(source, i)] <= time_limit)
          count++;
      return count;
    endfunction

    function int duplicates_by(int source, real time_limit);
      int count = 0;
      for (int i = 0; i < dup_total[source]; i++)
        if (dup_times[key(source, i)] <= time_limit)
          count++;
      return count;
    endfunction

    function int chunks_total(int source);
      return chunk_total[source];
    endfunction

    function int duplicates_total(int source);
      return dup_total[source];
    endfunction

    // ----------------------------------------------------------------
    // AHB transfers
    // ----------------------------------------------------------------
    // Outcome that a LOAD or status read may have, from the core reset
    // around it and, for a LOAD, from whether the core is idle.
    function expect_e core_outcome(age_transfer t, bit idle_rule);
      bit fell_during = t.reset_fall_time > t.start_time;
      if (t.reset_low_at_start && t.start_edge - t.reset_fall_edge >= RESET_SEEN_EDGES)
        return EXPECT_ERROR;
      if (fell_during)
        return (t.end_edge - t.reset_fall_edge >= RESET_SEEN_EDGES) ? EXPECT_ERROR : EXPECT_EITHER;
      if (t.reset_low_at_start)
        return EXPECT_EITHER;
      if (t.start_time < t.reset_rise_time + CORE_TAIL_CYCLES * clk_ns + hclk_ns)
        return EXPECT_EITHER;
      if (!idle_rule)
        return EXPECT_OKAY;
      if (t.window_min > 0)
        return EXPECT_ERROR;
      if (t.quiet_at_start && !t.window_presented)
        return EXPECT_OKAY;
      return EXPECT_EITHER;
    endfunction

    function string check_status_value(age_transfer t);
      int index;
      int low;
      int high;
      int value;
      if (t.addr == ADDR_STATUS) begin
        bit idle_bit = t.rdata[0];
        bit link_bit = t.rdata[1];
        if (t.rdata[31:2] != 0)
          return $sformatf("STATUS unused bits 0x%08h", t.rdata);
        if (t.quiet_at_start && !t.window_presented && !idle_bit)
          return "STATUS.IDLE is 0 with no line or flit in the engine";
        if (t.window_min > 0 && idle_bit)
          return $sformatf("STATUS.IDLE is 1 with %0d lines not yet drained", t.window_min);
        if (burst_time >= 0.0 && burst_time <= t.start_time && !link_bit)
          return "STATUS.LINK_ENABLED is 0 after the link credits were returned";
        if (!armed && link_bit)
          return "STATUS.LINK_ENABLED is 1 with no LOAD since core reset";
        return "";
      end
      if (t.rdata[31:16] != 0)
        return $sformatf("%s unused bits 0x%08h", t.describe(), t.rdata);
      value = int'(t.rdata[15:0]);
      if (t.addr >= ADDR_DUP_COUNT) begin
        index = (t.addr - ADDR_DUP_COUNT) / 4;
        high  = duplicates_by(index, t.end_time);
        low   = t.quiet_at_start ? duplicates_by(index, t.start_time) : 0;
        if (value < low % COUNT_WRAP || value > high % COUNT_WRAP)
          return $sformatf("DUP_COUNT%0d read %0d, expected %0d to %0d", index, value, low, high);
      end else begin
        index = (t.addr - ADDR_CHUNK_COUNT) / 4;
        high  = chunks_by(index, t.end_time);
        low   = chunks_by(index, t.start_time - settle_ns);
        if (value < low % COUNT_WRAP || value > high % COUNT_WRAP)
          return $sformatf("CHUNK_COUNT%0d read %0d, expected %0d to %0d", index, value, low, high);
      end
      return "";
    endfunction

    // A transfer that a fabric reset cut off leaves a configuration
    // write either done or not, and a LOAD either taken or not.
    function void transfer_lost(age_transfer t);
      access_e kind = classify(t.write, t.addr, t.size);
      close_window(t);
      if (kind == ACCESS_CONFIG && t.write) begin
        if (staged.exists(t.addr))
          staged_alt[t.addr] = t.wdata & config_mask(t.addr);
      end
      if (t.is_load())
        load_unresolved = 1;
    endfunction

    // Checks a finished transfer against the register map and applies
    // its effect. Returns an empty string when the outcome is legal.
    function string judge(age_transfer t, real now);
      access_e kind = classify(t.write, t.addr, t.size);
      expect_e outcome;
      string   problem = "";

      close_window(t);
      case (kind)
        ACCESS_CONFIG: begin
          outcome = EXPECT_OKAY;
          if (!t.error && t.waits != 0)
            problem = $sformatf("%s took %0d wait states", t.describe(), t.waits);
        end
        ACCESS_CTRL: begin
          outcome = t.is_load() ? core_outcome(t, 1) : EXPECT_OKAY;
          if (t.write && !t.is_load() && !t.error && t.waits != 1)
            problem = $sformatf("%s took %0d wait states, expected 1", t.describe(), t.waits);
          if (t.write && t.waits < 1)
            problem = $sformatf("%s took no wait state", t.describe());
        end
        ACCESS_STATUS: outcome = core_outcome(t, 0);
        default:       outcome = EXPECT_ERROR;
      endcase

      if (outcome == EXPECT_OKAY && t.error)
        return $sformatf("%s ended ERROR, expected OKAY", t.describe());
      if (outcome == EXPECT_ERROR && !t.error)
        return $sformatf("%s ended OKAY, expected ERROR", t.describe());
      if (t.want == EXPECT_OKAY && t.error)
        return $sformatf("%s ended ERROR, the test needs OKAY", t.describe());
      if (t.want == EXPECT_ERROR && !t.error)
        return $sformatf("%s ended OKAY, the test needs ERROR", t.describe());
      if (problem != "")
        return problem;
      if (t.error)
        return "";

      // effect of an OKAY transfer
      case (kind)
        ACCESS_CONFIG: begin
          bit [31:0] mask = config_mask(t.addr);
          if (t.write) begin
            staged[t.addr] = t.wdata & mask;
            staged_alt.delete(t.addr);
          end else if ((t.rdata & ~mask) != 0) begin
            return $sformatf("%s has unused bits set", t.describe());
          end else if (staged.exists(t.addr)) begin
            if (t.rdata != staged[t.addr] &&
                !(staged_alt.exists(t.addr) && t.rdata == staged_alt[t.addr]))
              return $sformatf("%s, expected 0x%08h", t.describe(), staged[t.addr]);
          end
        end
        ACCESS_CTRL: begin
          if (!t.write && t.rdata != 0)
            return $sformatf("%s, CTRL reads as 0", t.describe());
          if (t.is_load() && !t.reset_low_at_start && !(t.reset_fall_time > t.start_time))
            return take_load(now);
        end
        ACCESS_STATUS: begin
          if (t.reset_low_at_start || t.reset_fall_time > t.start_time)
            return "";
          return check_status_value(t);
        end
        default: ;
      endcase
      return "";
    endfunction

  endclass

endpackage
