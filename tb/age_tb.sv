// ----------------------------------------------------------------------
// age_tb.sv          Self-checking testbench of age_top
// ----------------------------------------------------------------------
`timescale 1ns/1ps

module age_tb;
  import age_ref_pkg::*;

  // ------------------------------------------------------------------
  // Clocks, resets and run options
  // ------------------------------------------------------------------
  localparam real HCLK_NS                = 2.0;
  localparam real HCLK_START_NS          = 0.377;
  localparam int  RESET_GRACE_CYCLES     = 4;
  localparam int  AHB_HANG_EDGES         = 200;
  localparam int  MAX_FAILURES           = 8;
  localparam int  CONFLICT_CREDIT_CYCLES = 32;
  localparam int  LONG_WAIT_CYCLES       = 32;

  real   clk_ns;
  string test_name;
  int    seed;
  int    cycle_limit;
  bit    trace;

  logic clk     = 1'b0;
  logic hclk    = 1'b0;
  logic rst_n   = 1'b0;
  logic hresetn = 1'b0;

  // ------------------------------------------------------------------
  // Design under test
  // ------------------------------------------------------------------
  logic [SOURCES-1:0] rx_valid;
  logic [12:0]        rx_line     [SOURCES];
  logic [127:0]       rx_data     [SOURCES];
  wire  [SOURCES-1:0] rx_credit;

  wire  [SLICES-1:0]  drain_valid;
  wire  [2:0]         drain_src   [SLICES];
  wire  [12:0]        drain_line  [SLICES];
  wire  [127:0]       drain_data  [SLICES];
  logic [SLICES-1:0]  drain_ready;

  logic               hsel;
  logic [11:0]        haddr;
  logic [1:0]         htrans;
  logic               hwrite;
  logic [2:0]         hsize;
  logic [2:0]         hburst;
  logic [3:0]         hprot;
  logic               hmastlock;
  logic [31:0]        hwdata;
  wire                hready;
  wire  [31:0]        hrdata;
  wire                hreadyout;
  wire                hresp;

  logic               scan_en = 1'b0;
  logic [67:0]        scan_in = '0;
  wire  [67:0]        scan_out;

  // single slave on the bus
  assign hready = hreadyout;

  age_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .rx0_valid     (rx_valid[0]),
    .rx0_line      (rx_line[0]),
    .rx0_data      (rx_data[0]),
    .rx0_credit    (rx_credit[0]),
    .drain0_valid  (drain_valid[0]),
    .drain0_src    (drain_src[0]),
    .drain0_line   (drain_line[0]),
    .drain0_data   (drain_data[0]),
    .drain0_ready  (drain_ready[0]),
    .rx1_valid     (rx_valid[1]),
    .rx1_line      (rx_line[1]),
    .rx1_data      (rx_data[1]),
    .rx1_credit    (rx_credit[1]),
    .drain1_valid  (drain_valid[1]),
    .drain1_src    (drain_src[1]),
    .drain1_line   (drain_line[1]),
    .drain1_data   (drain_data[1]),
    .drain1_ready  (drain_ready[1]),
    .rx2_valid     (rx_valid[2]),
    .rx2_line      (rx_line[2]),
    .rx2_data      (rx_data[2]),
    .rx2_credit    (rx_credit[2]),
    .drain2_valid  (drain_valid[2]),
    .drain2_src    (drain_src[2]),
    .drain2_line   (drain_line[2]),
    .drain2_data   (drain_data[2]),
    .drain2_ready  (drain_ready[2]),
    .rx3_valid     (rx_valid[3]),
    .rx3_line      (rx_line[3]),
    .rx3_data      (rx_data[3]),
    .rx3_credit    (rx_credit[3]),
    .drain3_valid  (drain_valid[3]),
    .drain3_src    (drain_src[3]),
    .drain3_line   (drain_line[3]),
    .drain3_data   (drain_data[3]),
    .drain3_ready  (drain_ready[3]),
    .rx4_valid     (rx_valid[4]),
    .rx4_line      (rx_line[4]),
    .rx4_data      (rx_data[4]),
    .rx4_credit    (rx_credit[4]),
    .drain4_valid  (drain_valid[4]),
    .drain4_src    (drain_src[4]),
    .drain4_line   (drain_line[4]),
    .drain4_data   (drain_data[4]),
    .drain4_ready  (drain_ready[4]),
    .rx5_valid     (rx_valid[5]),
    .rx5_line      (rx_line[5]),
    .rx5_data      (rx_data[5]),
    .rx5_credit    (rx_credit[5]),
    .drain5_valid  (drain_valid[5]),
    .drain5_src    (drain_src[5]),
    .drain5_line   (drain_line[5]),
    .drain5_data   (drain_data[5]),
    .drain5_ready  (drain_ready[5]),
    .rx6_valid     (rx_valid[6]),
    .rx6_line      (rx_line[6]),
    .rx6_data      (rx_data[6]),
    .rx6_credit    (rx_credit[6]),
    .drain6_valid  (drain_valid[6]),
    .drain6_src    (drain_src[6]),
    .drain6_line   (drain_line[6]),
    .drain6_data   (drain_data[6]),
    .drain6_ready  (drain_ready[6]),
    .drain7_valid  (drain_valid[7]),
    .drain7_src    (drain_src[7]),
    .drain7_line   (drain_line[7]),
    .drain7_data   (drain_data[7]),
    .drain7_ready  (drain_ready[7]),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .hsel          (hsel),
    .haddr         (haddr),
    .htrans        (htrans),
    .hwrite        (hwrite),
    .hsize         (hsize),
    .hburst        (hburst),
    .hprot         (hprot),
    .hmastlock     (hmastlock),
    .hwdata        (hwdata),
    .hready        (hready),
    .hrdata        (hrdata),
    .hreadyout     (hreadyout),
    .hresp         (hresp),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ------------------------------------------------------------------
  // Bench state
  // ------------------------------------------------------------------
  typedef struct {
    int         offset;
    bit [127:0] data;
  } flit_t;

  // Shaped ready alternates high and low runs of random length, and a
  // share of the low runs is drawn from the long range instead.
  typedef struct {
    int high_min;
    int high_max;
    int low_min;
    int low_max;
    int long_percent;
    int long_min;
    int long_max;
  } ready_shape_t;

  age_ref_model model;
  age_random    rng;

  int  failures;
  bit  finished;
  int  cycle;
  int  hcycle;
  real clk_rise_time;

  // core reset history
  real reset_fall_time;
  real reset_rise_time;
  int  reset_fall_edge;
  int  grace_until;
  real burst_deadline;

  // link side
  flit_t send_buf    [longint];
  int    send_head   [SOURCES];
  int    send_tail   [SOURCES];
  int    next_offset [SOURCES];
  int    rx_offset   [SOURCES];
  bit    rx_junk     [SOURCES];
  bit    junk_mode;
  int    presented_total;
  int    last_present_cycle;
  int    last_credit_cycle [SOURCES];
  int    longest_credit_wait;

  // drain side
  int          ready_percent [SLICES];
  bit          drain_stall   [SLICES];
  int          drain_budget  [SLICES];
  int          drained_lines [SLICES];
  bit          drain_hold    [SLICES];
  logic [2:0]  hold_src      [SLICES];
  logic [12:0] hold_line     [SLICES];
  logic [127:0] hold_data    [SLICES];
  bit           shaped       [SLICES];
  ready_shape_t shape        [SLICES];
  bit           shape_high   [SLICES];
  int           shape_left   [SLICES];
  int           rate_owed    [SLICES];
  int           wait_run     [SLICES];
  int           short_waits  [SLICES];
  int           long_waits   [SLICES];

  // AHB master
  age_transfer ahb_queue[$];
  age_transfer address_phase;
  age_transfer data_phase;
  age_transfer release_transfer;
  bit          release_pending;
  bit          error_first;
  int          fabric_low_edges;

  // ------------------------------------------------------------------
  // Failure and end of run
  // ------------------------------------------------------------------
  // $finish takes effect only at the end of the time step, so a second
  // call in the same step must print nothing.
  function automatic void finish_run();
    if (finished)
      return;
    finished = 1'b1;
    if (failures == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $fatal(1, "BENCH FAIL test=%s after %0d failures", test_name, failures);
    end
  endfunction

  function automatic void fail(string message);
    if (finished)
      return;
    failures++;
    $display("BENCH FAIL test=%s cycle %0d time %0.3f ns: %s", test_name, cycle, $realtime, message);
    if (failures >= MAX_FAILURES)
      finish_run();
  endfunction

  // ------------------------------------------------------------------
  // Core reset bookkeeping
  // ------------------------------------------------------------------
  // The link layer clears its credits as rst_n falls. The ports keep
  // working until the core enters reset four edges later, so they are
  // left unchecked meanwhile.
  always @(negedge rst_n) begin
    if (model != null) begin
      reset_fall_time = $realtime;
      reset_fall_edge = hcycle;
      grace_until     = cycle + RESET_GRACE_CYCLES;
      burst_deadline  = -1.0;
      model.core_reset($realtime);
      send_buf.delete();
      for (int s = 0; s < SOURCES; s++) begin
        send_head[s]   = 0;
        send_tail[s]   = 0;
        next_offset[s] = 0;
      end
    end
  end

  always @(posedge rst_n)
    reset_rise_time = $realtime;

  // ------------------------------------------------------------------
  // Core clock: link layers, drain sinks and their checks
  // ------------------------------------------------------------------
  always @(posedge clk) begin : core_side
    real   now;
    string problem;
    now = $realtime;
    cycle++;
    clk_rise_time = now;
    if (cycle > cycle_limit) begin
      fail($sformatf("watchdog at %0d cycles", cycle_limit));
      dump_state();
      finish_run();
    end

    if (trace && cycle % 1000 == 0)
      $display("trace cycle %0d: %0d flits taken, %0d lines held, %0d queued, credits %0d %0d",
               cycle, presented_total, model.outstanding, queued_flits(),
               model.link_count[0], model.link_count[6]);

    // drain ports
    for (int k = 0; k < SLICES; k++) begin
      if (cycle <= grace_until) begin
        drain_hold[k] = 1'b0;
        wait_run[k]   = 0;
      end else if ($isunknown(drain_valid[k])) begin
        fail($sformatf("drain%0d_valid is unknown", k));
      end else begin
        if (drain_hold[k] && (!drain_valid[k] || drain_src[k] !== hold_src[k] ||
                              drain_line[k] !== hold_line[k] || drain_data[k] !== hold_data[k]))
          fail($sformatf("drain %0d changed its line while ready was low", k));
        if (drain_valid[k]) begin
          if (!rst_n)
            fail($sformatf("drain%0d_valid high in core reset", k));
          else if ($isunknown({drain_src[k], drain_line[k], drain_data[k]}))
            fail($sformatf("drain %0d presents unknown bits", k));
          else if (drain_line[k][2:0] != 3'(k))
            fail($sformatf("drain %0d presents offset %0d", k, drain_line[k]));
          else if (drain_ready[k]) begin
            problem = model.drain(k, int'(drain_src[k]), drain_line[k], drain_data[k], now);
            if (problem != "")
              fail(problem);
            drained_lines[k]++;
            if (drain_budget[k] > 0)
              drain_budget[k]--;
          end
        end

        // one line per cycle while a backlog is owed
        if (rate_owed[k] > 0 && drain_ready[k]) begin
          if (drain_valid[k]) begin
            rate_owed[k]--;
          end else begin
            fail($sformatf("drain %0d gave no line with ready high and %0d lines of its backlog held",
                           k, rate_owed[k]));
            rate_owed[k] = 0;
          end
        end

        // stalls that held a line
        if (drain_valid[k] && !drain_ready[k]) begin
          wait_run[k]++;
        end else begin
          if (wait_run[k] == 1)
            short_waits[k]++;
          if (wait_run[k] >= LONG_WAIT_CYCLES)
            long_waits[k]++;
          wait_run[k] = 0;
        end
        drain_hold[k] = drain_valid[k] && !drain_ready[k];
        hold_src[k]   = drain_src[k];
        hold_line[k]  = drain_line[k];
        hold_data[k]  = drain_data[k];
      end
    end

    // link credits
    if (cycle > grace_until) begin
      if ($isunknown(rx_credit))
        fail("rx_credit is unknown");
      else if (!rst_n && rx_credit != '0)
        fail($sformatf("credit 0b%07b in core reset", rx_credit));
      else begin
        problem = model.credit_edge(rx_credit, now);
        if (problem != "")
          fail(problem);
        for (int s = 0; s < SOURCES; s++)
          if (rx_credit[s])
            last_credit_cycle[s] = cycle;
      end
      if (burst_deadline > 0.0 && now > burst_deadline) begin
        if (!model.link_open())
          fail("no link credits after the first accepted LOAD");
        burst_deadline = -1.0;
      end
    end

    // flits taken at this edge
    for (int s = 0; s < SOURCES; s++) begin
      if (rx_valid[s] && !rx_junk[s] && rst_n) begin
        if (model.load_unresolved)
          fail("traffic sent before a cut-off LOAD was repeated");
        if (!model.replay_allowed(s, rx_offset[s]))
          fail($sformatf("bench broke the replay rule with offset %0d of source %0d", rx_offset[s], s));
        void'(model.present(s, rx_offset[s], rx_data[s], now));
        presented_total++;
        last_present_cycle = cycle;
      end
    end

    // next flits
    for (int s = 0; s < SOURCES; s++) begin
      rx_junk[s] = 1'b0;
      if (rst_n && model.link_count[s] > 0 && queued(s) > 0) begin
        flit_t item;
        item = send_buf[model.key(s, send_head[s])];
        send_buf.delete(model.key(s, send_head[s]));
        send_head[s]++;
        model.link_count[s]--;
        rx_offset[s] = item.offset;
        rx_valid[s] <= 1'b1;
        rx_line[s]  <= 13'(item.offset % OFFSETS);
        rx_data[s]  <= item.data;
      end else if (junk_mode && !model.armed && !model.link_open()) begin
        rx_junk[s]  = 1'b1;
        rx_valid[s] <= rng.chance(60);
        rx_line[s]  <= 13'(rng.next());
        rx_data[s]  <= rng.line();
      end else begin
        rx_valid[s] <= 1'b0;
        rx_line[s]  <= 13'(rng.next());
        rx_data[s]  <= rng.line();
      end
    end

    // next ready
    for (int k = 0; k < SLICES; k++) begin
      bit ready;
      ready = 1'b0;
      if (shaped[k])
        ready = shaped_ready(k);
      else if (!drain_stall[k] && drain_budget[k] != 0)
        ready = ready_percent[k] >= 100 || rng.chance(ready_percent[k]);
      drain_ready[k] <= ready;
    end
  end

  function automatic int between(int low, int high);
    return low + rng.below(high - low + 1);
  endfunction

  function automatic bit shaped_ready(int k);
    if (shape_left[k] == 0) begin
      shape_high[k] = !shape_high[k];
      if (shape_high[k])
        shape_left[k] = between(shape[k].high_min, shape[k].high_max);
      else if (rng.chance(shape[k].long_percent))
        shape_left[k] = between(shape[k].long_min, shape[k].long_max);
      else
        shape_left[k] = between(shape[k].low_min, shape[k].low_max);
    end
    shape_left[k]--;
    return shape_high[k];
  endfunction

  // ------------------------------------------------------------------
  // Fabric clock: AHB-Lite master and response checks
  // ------------------------------------------------------------------
  function automatic void begin_transfer(age_transfer t);
    t.started            = 1'b1;
    t.start_time         = $realtime;
    t.start_edge         = hcycle;
    t.reset_low_at_start = !rst_n;
    t.reset_fall_edge    = reset_fall_edge;
    t.reset_fall_time    = reset_fall_time;
    t.reset_rise_time    = reset_rise_time;
    model.open_window(t, $realtime);
    if (t.is_load())
      model.note_load_start(rst_n, $realtime);
  endfunction

  function automatic void lose_transfer(age_transfer t);
    t.lost = 1'b1;
    model.transfer_lost(t);
  endfunction

  function automatic void end_transfer(age_transfer t, bit resp, bit [31:0] rdata);
    string problem;
    int    limit;
    bit    core_side;
    t.done            = 1'b1;
    t.error           = resp;
    t.rdata           = rdata;
    t.end_time        = $realtime;
    t.end_edge        = hcycle;
    t.reset_fall_edge = reset_fall_edge;
    t.reset_fall_time = reset_fall_time;
    problem = model.judge(t, $realtime);
    if (trace)
      $display("trace %0.3f ns: %s %s after %0d waits", $realtime, t.describe(),
               t.error ? "ERROR" : "OKAY", t.waits);
    if (problem != "")
      fail(problem);

    // a LOAD or status read ends soon after rst_n falls
    core_side = t.is_load() || classify(t.write, t.addr, t.size) == ACCESS_STATUS;
    limit     = -1;
    if (core_side && t.reset_low_at_start)
      limit = t.start_edge + RESET_END_EDGES;
    else if (core_side && t.reset_fall_time > t.start_time)
      limit = t.reset_fall_edge + RESET_END_EDGES;
    if (limit >= 0 && t.end_edge > limit)
      fail($sformatf("%s ended %0d hclk edges after the core reset began", t.describe(),
                     t.end_edge - limit + RESET_END_EDGES));

    // an accepted LOAD restarts the link at offset 0
    if (t.is_load() && !t.error && !t.reset_low_at_start && t.reset_fall_time <= t.start_time) begin
      for (int s = 0; s < SOURCES; s++)
        next_offset[s] = 0;
      if (!model.link_open())
        burst_deadline = $realtime + 6.0 * clk_ns;
    end
  endfunction

  always @(posedge hclk) begin : fabric_side
    bit ending_read;
    hcycle++;
    if (!hresetn) begin
      // The reset reaches the slave through a two-flop synchronizer and
      // a transfer may end meanwhile, so idle is required from the fourth
      // edge with hresetn low.
      fabric_low_edges++;
      if (address_phase != null)
        lose_transfer(address_phase);
      if (data_phase != null)
        lose_transfer(data_phase);
      address_phase = null;
      data_phase    = null;
      error_first   = 1'b0;
      if (fabric_low_edges > 3 && (hreadyout !== 1'b1 || hresp !== 1'b0 || hrdata !== 32'h0))
        fail($sformatf("AHB slave gives ready %b resp %b data 0x%08h in fabric reset",
                       hreadyout, hresp, hrdata));
      hsel   <= 1'b0;
      htrans <= 2'b00;
      hwdata <= rng.next();
      if (release_pending && fabric_low_edges >= 4) begin
        release_pending = 1'b0;
        hresetn <= 1'b1;
        if (release_transfer != null)
          ahb_queue.push_front(release_transfer);
        release_transfer = null;
        if (ahb_queue.size() > 0) begin
          address_phase = ahb_queue.pop_front();
          hsel      <= 1'b1;
          htrans    <= 2'b10;
          haddr     <= address_phase.addr;
          hwrite    <= address_phase.write;
          hsize     <= address_phase.size;
          hburst    <= 3'(rng.next());
          hprot     <= 4'(rng.next());
          hmastlock <= rng.chance(10);
        end
      end
    end else begin
      fabric_low_edges = 0;

      // response of the data phase
      ending_read = 1'b0;
      if (data_phase != null)
        ending_read = hreadyout && !hresp && !data_phase.write;
      if ($isunknown({hreadyout, hresp})) begin
        fail("hreadyout or hresp is unknown");
      end else begin
        if (!ending_read && hrdata !== 32'h0)
          fail($sformatf("hrdata 0x%08h in a cycle that ends no OKAY read", hrdata));
        if (data_phase != null) begin
          if (!hreadyout) begin
            if (hresp && error_first)
              fail("ERROR response keeps hreadyout low for two cycles");
            else if (!hresp && error_first)
              fail("ERROR response drops hresp in its second cycle");
            error_first = hresp;
            data_phase.waits++;
            if (hcycle - data_phase.start_edge > AHB_HANG_EDGES) begin
              fail($sformatf("%s never ended", data_phase.describe()));
              finish_run();
            end
          end else begin
            if (hresp && !error_first)
              fail($sformatf("%s ended ERROR in one cycle", data_phase.describe()));
            else if (!hresp && error_first)
              fail($sformatf("%s ended OKAY after an ERROR cycle", data_phase.describe()));
            end_transfer(data_phase, hresp, hrdata);
            data_phase  = null;
            error_first = 1'b0;
          end
        end else if (!hreadyout || hresp) begin
          fail($sformatf("AHB slave gives ready %b resp %b with no transfer", hreadyout, hresp));
        end
      end

      // next address phase
      if (hreadyout === 1'b1) begin
        if (address_phase != null) begin
          data_phase    = address_phase;
          address_phase = null;
          begin_transfer(data_phase);
          hwdata <= data_phase.wdata;
        end else begin
          hwdata <= rng.next();
        end
        if (ahb_queue.size() > 0) begin
          address_phase = ahb_queue.pop_front();
          hsel      <= 1'b1;
          htrans    <= address_phase.sequential ? 2'b11 : 2'b10;
          haddr     <= address_phase.addr;
          hwrite    <= address_phase.write;
          hsize     <= address_phase.size;
          hburst    <= 3'(rng.next());
          hprot     <= 4'(rng.next());
          hmastlock <= rng.chance(10);
        end else begin
          // bus idle, or a transfer to another slave
          case (rng.below(3))
            0: begin
              hsel   <= 1'b0;
              htrans <= 2'b00;
            end
            1: begin
              hsel   <= 1'b1;
              htrans <= 2'b00;
            end
            default: begin
              hsel   <= 1'b0;
              htrans <= 2'b10;
            end
          endcase
          haddr     <= rng.chance(50) ? 12'(rng.next()) & 12'h13c : 12'(rng.next());
          hwrite    <= rng.chance(50);
          hsize     <= rng.chance(80) ? 3'd2 : 3'(rng.next());
          hburst    <= 3'(rng.next());
          hprot     <= 4'(rng.next());
          hmastlock <= 1'b0;
        end
      end
    end
  end

  // ------------------------------------------------------------------
  // AHB helpers
  // ------------------------------------------------------------------
  function automatic age_transfer make_transfer(bit write, bit [11:0] addr, bit [31:0] wdata,
                                                bit [2:0] size = 3'd2);
    age_transfer t;
    t = new(write, addr, wdata, size);
    return t;
  endfunction

  task automatic ahb_wait(age_transfer t);
    int limit;
    limit = hcycle + 4 * AHB_HANG_EDGES;
    while (!t.done && !t.lost) begin
      @(posedge hclk);
      if (hcycle > limit) begin
        fail($sformatf("%s was never issued", t.describe()));
        finish_run();
      end
    end
  endtask

  task automatic ahb_run(age_transfer t);
    ahb_queue.push_back(t);
    ahb_wait(t);
  endtask

  task automatic reg_write(bit [11:0] addr, bit [31:0] data, expect_e want = EXPECT_OKAY);
    age_transfer t;
    t = new(1'b1, addr, data);
    t.want = want;
    ahb_run(t);
  endtask

  task automatic reg_read(bit [11:0] addr, output bit [31:0] data, input expect_e want = EXPECT_OKAY);
    age_transfer t;
    t = new(1'b0, addr, 32'h0);
    t.want = want;
    ahb_run(t);
    data = t.rdata;
  endtask

  task automatic expect_value(bit [11:0] addr, bit [31:0] value);
    bit [31:0] data;
    reg_read(addr, data, EXPECT_OKAY);
    if (data != value)
      fail($sformatf("read 0x%03h gave 0x%08h, expected 0x%08h", addr, data, value));
  endtask

  task automatic load(expect_e want);
    age_transfer t;
    t = new(1'b1, ADDR_CTRL, 32'h1);
    t.want = want;
    ahb_run(t);
  endtask

  task automatic set_region(int source, int base, int code);
    reg_write(ADDR_REGION + 12'(4 * source), (32'(code) << 16) | 32'(base));
  endtask

  task automatic set_uniform(int code, int chunk_log2);
    for (int s = 0; s < SOURCES; s++)
      set_region(s, s * (32 << code), code);
    reg_write(ADDR_CHUNK, 32'(chunk_log2));
  endtask

  task automatic read_counters();
    bit [31:0] data;
    reg_read(ADDR_STATUS, data);
    for (int s = 0; s < SOURCES; s++) begin
      reg_read(ADDR_CHUNK_COUNT + 12'(4 * s), data);
      reg_read(ADDR_DUP_COUNT + 12'(4 * s), data);
    end
  endtask

  task automatic expect_counters();
    for (int s = 0; s < SOURCES; s++) begin
      expect_value(ADDR_CHUNK_COUNT + 12'(4 * s), 32'(model.chunks_total(s) % COUNT_WRAP));
      expect_value(ADDR_DUP_COUNT + 12'(4 * s), 32'(model.duplicates_total(s) % COUNT_WRAP));
    end
  endtask

  // ------------------------------------------------------------------
  // Reset helpers
  // ------------------------------------------------------------------
  // rst_n moves between clk edges, as an asynchronous reset may.
  task automatic core_reset_assert();
    @(posedge clk);
    #(clk_ns * 0.31 * 1ns);
    rst_n = 1'b0;
  endtask

  task automatic core_reset_release();
    @(posedge clk);
    #(clk_ns * 0.43 * 1ns);
    rst_n = 1'b1;
  endtask

  task automatic core_reset_pulse(int low_cycles);
    core_reset_assert();
    repeat (low_cycles) @(posedge clk);
    core_reset_release();
  endtask

  task automatic fabric_release(age_transfer first);
    release_transfer = first;
    release_pending  = 1'b1;
    while (release_pending || !hresetn)
      @(posedge hclk);
  endtask

  task automatic fabric_reset_pulse(int low_edges, age_transfer first);
    hresetn = 1'b0;
    repeat (low_edges) @(posedge hclk);
    fabric_release(first);
  endtask

  task automatic power_up();
    repeat (5) @(posedge hclk);
    fabric_release(null);
    repeat (6) @(posedge clk);
    core_reset_release();
    repeat (CORE_TAIL_CYCLES + 4) @(posedge clk);
  endtask

  // ------------------------------------------------------------------
  // Waits
  // ------------------------------------------------------------------
  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_burst();
    int limit;
    limit = cycle + 200;
    while (!model.burst_done) begin
      @(posedge clk);
      if (cycle > limit) begin
        fail("link credits never returned after LOAD");
        return;
      end
    end
  endtask

  function automatic int queued(int source);
    return send_tail[source] - send_head[source];
  endfunction

  function automatic int queued_flits();
    int total;
    total = 0;
    for (int s = 0; s < SOURCES; s++)
      total += queued(s);
    return total;
  endfunction

  task automatic wait_link_quiet(int quiet_cycles);
    int limit;
    int start;
    limit = cycle + 20000;
    start = cycle;
    while (cycle - last_present_cycle < quiet_cycles || cycle - start < quiet_cycles) begin
      @(posedge clk);
      if (cycle > limit) begin
        fail("link never went quiet");
        return;
      end
    end
  endtask

  // Per source: flits taken, flits queued, link credits, and for each
  // slice the next offset due at the drain, marked * if it has landed.
  function automatic void dump_state();
    for (int s = 0; s < SOURCES; s++) begin
      string line;
      line = $sformatf("source %0d: taken %0d queued %0d credits %0d due", s, model.presented[s],
                       queued(s), model.link_count[s]);
      for (int k = 0; k < SLICES; k++)
        line = {line, $sformatf(" %0d%s", model.expected_offset(k, s),
                                model.has_landed(s, model.expected_offset(k, s)) ? "*" : "")};
      $display("%s", line);
    end
    $display("drain_valid %b drain_ready %b rx_valid %b", drain_valid, drain_ready, rx_valid);
  endfunction

  task automatic wait_drained(int limit_cycles = 20000, int settle_cycles = 45);
    int limit;
    limit = cycle + limit_cycles;
    while (model.outstanding != 0 || queued_flits() != 0) begin
      @(posedge clk);
      if (cycle > limit) begin
        fail($sformatf("%0d lines and %0d flits still waiting", model.outstanding, queued_flits()));
        dump_state();
        finish_run();
      end
    end
    repeat (settle_cycles) @(posedge clk);
  endtask

  task automatic wait_drain_waiting(int slice, int limit_cycles = 2000);
    int limit;
    limit = cycle + limit_cycles;
    while (!(drain_valid[slice] === 1'b1 && !drain_ready[slice])) begin
      @(posedge clk);
      if (cycle > limit) begin
        fail($sformatf("drain %0d never presented a line", slice));
        return;
      end
    end
  endtask

  // ------------------------------------------------------------------
  // Traffic helpers
  // ------------------------------------------------------------------
  function automatic void send_flit(int source, int offset, bit [127:0] data);
    flit_t item;
    item.offset = offset;
    item.data   = data;
    send_buf[model.key(source, send_tail[source])] = item;
    send_tail[source]++;
  endfunction

  function automatic void send_run(int source, int count);
    for (int i = 0; i < count; i++) begin
      send_flit(source, next_offset[source], rng.line());
      next_offset[source]++;
    end
  endfunction

  // Offsets leave out of order, each at most span - 1 places late, so
  // every offset at or below o - span has gone before o. Some offsets are
  // held back that far on purpose, and some flits are sent twice, never
  // more than span below the lowest offset still to go.
  function automatic void send_reordered(int source, int count, int span, int hold_percent,
                                         int dup_percent);
    bit sent[int];
    int recent[$];
    int base;
    int lowest;
    int hold;
    int total;
    sent.delete();
    recent.delete();
    base   = next_offset[source];
    lowest = 0;
    hold   = -1;
    total  = 0;
    while (total < count) begin
      int top;
      int pick;
      top  = lowest + span - 1;
      pick = -1;
      if (top > count - 1)
        top = count - 1;
      if (hold < 0 && lowest + span - 1 < count && rng.chance(hold_percent))
        hold = lowest;
      if (hold >= 0) begin
        bit others_sent;
        others_sent = 1'b1;
        for (int o = hold + 1; o <= hold + span - 1; o++) begin
          if (!sent.exists(o)) begin
            others_sent = 1'b0;
            break;
          end
        end
        if (others_sent) begin
          pick = hold;
          hold = -1;
        end
      end
      if (pick < 0) begin
        int candidates[$];
        candidates.delete();
        for (int o = lowest; o <= top; o++)
          if (!sent.exists(o) && o != hold)
            candidates.push_back(o);
        if (candidates.size() == 0)
          pick = hold;
        else if (rng.chance(70))
          pick = candidates[0];
        else
          pick = candidates[rng.below(candidates.size())];
      end
      sent[pick] = 1'b1;
      total++;
      send_flit(source, base + pick, rng.line());
      recent.push_back(pick);
      if (recent.size() > 32)
        void'(recent.pop_front());
      while (sent.exists(lowest))
        lowest++;
      if (rng.chance(dup_percent)) begin
        int copy;
        copy = recent[rng.below(recent.size())];
        if (lowest - copy <= span)
          send_flit(source, base + copy, rng.line());
      end
    end
    next_offset[source] = base + count;
  endfunction

  task automatic drain_slowly(int limit_cycles);
    int limit;
    limit = cycle + limit_cycles;
    while (model.outstanding != 0 || queued_flits() != 0) begin
      for (int k = 0; k < SLICES; k++) begin
        drain_stall[k]  = 1'b0;
        drain_budget[k] = 1;
      end
      wait_cycles(6);
      if (cycle > limit) begin
        fail($sformatf("%0d lines and %0d flits still waiting", model.outstanding, queued_flits()));
        dump_state();
        finish_run();
      end
    end
    set_ready(100);
  endtask

  function automatic void set_ready(int percent);
    for (int k = 0; k < SLICES; k++) begin
      ready_percent[k] = percent;
      drain_stall[k]   = 1'b0;
      drain_budget[k]  = -1;
      shaped[k]        = 1'b0;
    end
  endfunction

  function automatic void set_shape(int k, ready_shape_t value);
    shape[k]      = value;
    shape_high[k] = 1'b1;
    shape_left[k] = 0;
    shaped[k]     = 1'b1;
  endfunction

  // Ready rises on every port and stays high. Each port must then pass
  // the lines that it owes on consecutive cycles.
  task automatic expect_full_rate(int owed [SLICES]);
    int    limit;
    int    left;
    string counts;
    counts = "";
    for (int k = 0; k < SLICES; k++) begin
      rate_owed[k] = owed[k];
      counts = {counts, $sformatf(" %0d", owed[k])};
    end
    set_ready(100);
    limit = cycle + 4000;
    do begin
      @(posedge clk);
      left = 0;
      for (int k = 0; k < SLICES; k++)
        left += rate_owed[k];
    end while (left > 0 && cycle < limit);
    if (left > 0)
      fail($sformatf("drains still owed %0d lines of their backlog", left));
    $display("drains 0 to 7 passed%s lines on consecutive cycles", counts);
  endtask

  // Lets a number of lines leave one drain port, then reads the chunk
  // count of source 2 against the reference.
  task automatic release_lines(int slice, int count);
    int limit;
    drain_budget[slice] = count;
    drain_stall[slice]  = 1'b0;
    limit = cycle + 500;
    while (drain_budget[slice] != 0 && cycle < limit)
      @(posedge clk);
    if (drain_budget[slice] != 0)
      fail($sformatf("drain %0d gave %0d of %0d lines", slice, count - drain_budget[slice], count));
    wait_cycles(8);
    expect_value(ADDR_CHUNK_COUNT + 12'h8, 32'(model.chunks_total(2)));
  endtask

  function automatic void stall_all(bit stall);
    for (int k = 0; k < SLICES; k++)
      drain_stall[k] = stall;
  endfunction

  // Against a stalled drain the link must be stopped through its credits
  // once the ring is full. The interface gives no depth for the path from
  // the ingress buffer to the queue head, so up to 8 flits per slice are
  // allowed there, fewer than a ring of the next size holds.
  function automatic void check_stopped(int source, int taken, int sent, int ring_lines);
    if (taken < ring_lines + LINK_CREDITS || taken > ring_lines + 8 * SLICES + LINK_CREDITS ||
        taken >= sent)
      fail($sformatf("source %0d sent %0d of %0d flits into a stalled ring of %0d lines",
                     source, taken, sent, ring_lines));
  endfunction

  task automatic start_engine(int code, int chunk_log2);
    power_up();
    set_uniform(code, chunk_log2);
    load(EXPECT_OKAY);
    wait_burst();
  endtask

  task automatic end_run();
    wait_drained();
    if (model.burst_done)
      for (int s = 0; s < SOURCES; s++)
        if (model.link_count[s] != LINK_CREDITS)
          fail($sformatf("port %0d ends with %0d link credits", s, model.link_count[s]));
    read_counters();
    finish_run();
  endtask

  // ------------------------------------------------------------------
  // Run workload: sustained rate with sequential offsets
  // ------------------------------------------------------------------
  task automatic test_workload();
    int  flits;
    int  first_cycle;
    int  first_count;
    int  last_cycle;
    int  last_count;
    real rate;
    // offsets run past 8,192 once, and every region wraps eight times
    flits = 8704;
    void'($value$plusargs("flits=%d", flits));
    cycle_limit = 3 * flits + 20000;
    start_engine(5, 8);
    set_ready(100);
    for (int s = 0; s < SOURCES; s++)
      send_run(s, flits);

    // steady-state window
    while (presented_total < SOURCES * 256)
      @(posedge clk);
    first_cycle = cycle;
    first_count = presented_total;
    while (presented_total < SOURCES * (flits - 256))
      @(posedge clk);
    last_cycle = cycle;
    last_count = presented_total;
    rate = real'(last_count - first_count) / real'(last_cycle - first_cycle);
    $display("FIGURE sustained_flits_per_cycle %0.3f", rate);
    if (rate < 6.65)
      fail($sformatf("sustained rate %0.3f flits per cycle is below 6.65", rate));

    wait_drained();
    expect_value(ADDR_STATUS, 32'h3);
    expect_counters();
    if (model.chunks_total(0) != flits / 256)
      fail($sformatf("bench counted %0d chunks of source 0", model.chunks_total(0)));
    $display("FIGURE cycles %0d", cycle);
    end_run();
  endtask

  // ------------------------------------------------------------------
  // Run drain_backpressure: each drain port stalled in its own pattern
  // ------------------------------------------------------------------
  task automatic test_drain_backpressure();
    int           codes  [SOURCES];
    int           bases  [SOURCES];
    ready_shape_t shapes [SLICES];
    cycle_limit = 20000;
    codes = '{0, 0, 1, 2, 3, 5, 5};
    bases = '{0, 32, 64, 128, 256, 1024, 2048};
    power_up();
    for (int s = 0; s < SOURCES; s++)
      set_region(s, bases[s], codes[s]);
    reg_write(ADDR_CHUNK, 32'd6);
    load(EXPECT_OKAY);
    wait_burst();

    // high run, low run, share and range of long low runs
    shapes[0] = '{1,  3,  1, 1,  3, 32,  60};
    shapes[1] = '{1,  1,  1, 1,  2, 40,  80};
    shapes[2] = '{20, 60, 1, 2, 40, 60, 150};
    shapes[3] = '{1,  4,  1, 1,  4, 40, 120};
    shapes[4] = '{1,  2,  1, 2,  2, 32,  48};
    shapes[5] = '{1,  8,  2, 6,  5, 32,  64};
    shapes[6] = '{30, 90, 1, 1, 15, 60, 200};
    shapes[7] = '{1,  3,  1, 2,  4, 32, 100};

    // two passes, the patterns moved by three ports for the second
    for (int pass = 0; pass < 2; pass++) begin
      for (int k = 0; k < SLICES; k++)
        set_shape(k, shapes[(k + 3 * pass) % SLICES]);
      for (int s = 0; s < SOURCES; s++)
        send_run(s, 400);
      wait_drained();
      expect_counters();
    end
    set_ready(100);

    // every port held lines through short and long stalls
    for (int k = 0; k < SLICES; k++) begin
      $display("drain %0d: %0d lines, %0d single-cycle and %0d long stalls with a line held",
               k, drained_lines[k], short_waits[k], long_waits[k]);
      if (short_waits[k] == 0 || long_waits[k] == 0)
        fail($sformatf("drain %0d held a line through %0d single-cycle and %0d long stalls",
                       k, short_waits[k], long_waits[k]));
    end
    end_run();
  endtask

  // ------------------------------------------------------------------
  // Run replay: reordering at the largest safe distance
  // ------------------------------------------------------------------
  task automatic test_replay();
    int codes [SOURCES];
    int bases [SOURCES];
    cycle_limit = 30000;
    codes = '{0, 0, 1, 2, 5, 5, 5};
    bases = '{0, 32, 64, 128, 1024, 2048, 3072};
    power_up();
    for (int s = 0; s < SOURCES; s++)
      set_region(s, bases[s], codes[s]);
    reg_write(ADDR_CHUNK, 32'd6);
    load(EXPECT_OKAY);
    wait_burst();

    // fifteen lines of slice 3 land ahead of its first line
    set_ready(100);
    for (int o = 11; o < 128; o += 8)
      send_flit(4, o, rng.line());
    for (int o = 0; o < 128; o++)
      if (o % 8 != 3 || o == 3)
        send_flit(4, o, rng.line());
    next_offset[4] = 128;
    wait_drained(2000);

    // first pass, drains mostly ready
    set_ready(90);
    for (int s = 0; s < SOURCES; s++) begin
      int span;
      span = 32 << codes[s];
      if (span < 1024)
        send_reordered(s, 640, span, 5, 2);
      else
        send_reordered(s, 1280, span, 100, 2);
    end
    wait_drained();
    expect_counters();

    // second pass, every source on a region of 32 or 64 lines
    for (int s = 0; s < SOURCES; s++)
      set_region(s, 64 * s, s % 2);
    load(EXPECT_OKAY);

    // two flits wait for their slots while earlier lines of their slice
    // are still to come, then the drains release one line at a time
    stall_all(1'b1);
    for (int s = 0; s < SOURCES; s++) begin
      int ring;
      int order[$];
      ring  = 4 << (s % 2);
      order = '{0, 1, 2, ring + 1, ring + 2};
      for (int line = 3; line <= ring; line++)
        order.push_back(line);
      foreach (order[i])
        for (int k = 0; k < SLICES; k++)
          send_flit(s, SLICES * order[i] + k, rng.line());
      next_offset[s] = SLICES * (ring + 3);
    end
    wait_link_quiet(40);
    drain_slowly(4000);

    // reordered traffic, drains released a few lines at a time
    set_ready(100);
    for (int s = 0; s < SOURCES; s++)
      send_reordered(s, 480, 32 << (s % 2), 15, 5);
    while (queued_flits() != 0) begin
      stall_all(1'b1);
      wait_cycles(8 + rng.below(24));
      for (int k = 0; k < SLICES; k++) begin
        drain_stall[k]  = 1'b0;
        drain_budget[k] = 1 + rng.below(4);
      end
      wait_cycles(2 + rng.below(10));
    end
    set_ready(100);
    wait_drained();
    expect_counters();
    end_run();
  endtask

  // ------------------------------------------------------------------
  // Run stall: backlog after stalls, long stall at the smallest region
  // ------------------------------------------------------------------
  task automatic test_stall();
    int  start;
    real baseline;
    real recovered;
    cycle_limit = 30000;
    start_engine(5, 8);

    // 2% ready bubbles, a late replay, then a 40-cycle stall
    set_ready(98);
    for (int s = 0; s < SOURCES; s++) begin
      if (s == 3) begin
        for (int o = 0; o < 1500; o++) begin
          if (o != 160)
            send_flit(s, o, rng.line());
          if (o == 416)
            send_flit(s, 160, rng.line());
        end
        next_offset[s] = 1500;
      end else begin
        send_run(s, 1500);
      end
    end
    while (presented_total == 0)
      @(posedge clk);
    start = cycle;
    while (cycle < start + 60)
      @(posedge clk);
    baseline = 0.0;
    for (int i = 0; i < 96; i++) begin
      @(posedge clk);
      baseline += real'(model.outstanding) / 96.0;
    end
    while (cycle < start + 760)
      @(posedge clk);
    stall_all(1'b1);
    wait_cycles(40);
    stall_all(1'b0);
    while (cycle < start + 1200)
      @(posedge clk);
    recovered = 0.0;
    for (int i = 0; i < 200; i++) begin
      @(posedge clk);
      recovered += real'(model.outstanding) / 200.0;
    end
    $display("FIGURE stall_backlog_before %0.1f", baseline);
    $display("FIGURE stall_backlog_after %0.1f", recovered);
    if (recovered > baseline + 8.0)
      fail($sformatf("backlog of %0.1f lines did not clear back to %0.1f", recovered, baseline));
    wait_drained();
    expect_counters();

    // regions of 32 lines, every drain stalled for 300 cycles
    set_uniform(0, 6);
    load(EXPECT_OKAY);
    stall_all(1'b1);
    for (int s = 0; s < SOURCES; s++)
      send_run(s, 120);
    wait_link_quiet(80);
    for (int s = 0; s < SOURCES; s++)
      check_stopped(s, model.presented[s], 120, 32);
    read_counters();
    for (int s = 0; s < SOURCES; s++)
      expect_value(ADDR_DUP_COUNT + 12'(4 * s), 32'h0);
    wait_cycles(220);
    set_ready(70);
    wait_drained();
    expect_counters();

    // drains stalled and released in bursts, so that waiting flits see
    // the drain pointer move by one line or by several
    set_ready(100);
    for (int s = 0; s < SOURCES; s++)
      send_run(s, 400);
    while (queued_flits() != 0) begin
      stall_all(1'b1);
      wait_cycles(20 + rng.below(40));
      for (int k = 0; k < SLICES; k++) begin
        drain_stall[k]  = 1'b0;
        drain_budget[k] = 1 + rng.below(6);
      end
      wait_cycles(4 + rng.below(12));
    end
    set_ready(100);
    wait_drained();
    expect_counters();

    // one drain port stalled alone
    set_ready(100);
    drain_stall[5] = 1'b1;
    for (int s = 0; s < SOURCES; s++)
      send_run(s, 200);
    wait_cycles(200);
    drain_stall[5] = 1'b0;
    wait_drained();
    expect_counters();

    // every source on one bank of one slice, for each bank and slice
    set_uniform(5, 8);
    load(EXPECT_OKAY);
    stall_all(1'b1);
    for (int step = 0; step < BANKS; step++)
      for (int k = 0; k < SLICES; k++)
        bank_conflict(k, (k + step) % BANKS);
    for (int s = 0; s < SOURCES; s++)
      next_offset[s] = 1024;
    $display("FIGURE conflict_credit_wait %0d", longest_credit_wait);
    set_ready(100);
    wait_drained();
    expect_counters();
    backlog_rate();
    end_run();
  endtask

  // Full rings of 16 lines per source and slice drain at one line per
  // cycle on every port, first with nothing behind them, then with flits
  // waiting at the queue heads for the slots that the drain frees. The
  // rings alone are owed at full rate, since the waiting flits have not
  // landed when ready rises.
  task automatic backlog_rate();
    int owed [SLICES];
    int first_count;
    int snapshot_cycle;
    set_uniform(2, 6);
    load(EXPECT_OKAY);
    for (int pass = 0; pass < 2; pass++) begin
      stall_all(1'b1);
      for (int s = 0; s < SOURCES; s++)
        send_run(s, pass == 0 ? 128 : 160);
      wait_link_quiet(60);
      for (int k = 0; k < SLICES; k++)
        owed[k] = SOURCES * 16;
      expect_full_rate(owed);
      wait_drained();
    end

    // Backlog under sustained traffic on regions of 1,024 lines. A line
    // presented by the snapshot has landed 20 cycles later.
    set_uniform(5, 8);
    load(EXPECT_OKAY);
    stall_all(1'b1);
    first_count = presented_total;
    for (int s = 0; s < SOURCES; s++)
      send_run(s, 1200);
    while (presented_total < first_count + SOURCES * 150)
      @(posedge clk);
    for (int k = 0; k < SLICES; k++)
      owed[k] = model.slice_held[k];
    snapshot_cycle = cycle;
    while (cycle < snapshot_cycle + 20)
      @(posedge clk);
    expect_full_rate(owed);
    wait_drained();
    expect_counters();
  endtask

  // Regions of 1,024 lines at bases aligned alike put line n of source s
  // on bank (n + s) mod 4, so 32 lines of each source meet on one bank.
  // Round robin among the heads that want a bank grants a waiting head
  // within seven cycles, and the credit loop without waits is six. The
  // bound doubles that sum, to allow for the few reads that fill the
  // stalled drain path.
  task automatic bank_conflict(int slice, int bank);
    int limit;
    for (int s = 0; s < SOURCES; s++) begin
      for (int j = 0; j < 32; j++)
        send_flit(s, SLICES * (BANKS * j + (bank - s + 2 * BANKS) % BANKS) + slice, rng.line());
      last_credit_cycle[s] = cycle;
    end
    limit = cycle + 2000;
    while (queued_flits() != 0) begin
      @(posedge clk);
      for (int s = 0; s < SOURCES; s++) begin
        int waited;
        waited = cycle - last_credit_cycle[s];
        if (queued(s) == 0 || model.link_count[s] != 0)
          continue;
        if (waited > longest_credit_wait)
          longest_credit_wait = waited;
        if (waited > CONFLICT_CREDIT_CYCLES) begin
          fail($sformatf("port %0d waited %0d cycles for a credit with its flits on bank %0d of slice %0d",
                         s, waited, bank, slice));
          last_credit_cycle[s] = cycle;
        end
      end
      if (cycle > limit) begin
        fail($sformatf("flits on bank %0d of slice %0d never left the link", bank, slice));
        return;
      end
    end
    wait_link_quiet(20);
  endtask

  // ------------------------------------------------------------------
  // Run full_ring: exactly full and overfull rings
  // ------------------------------------------------------------------
  task automatic test_full_ring();
    int sent_before [SOURCES];
    int lines_out;
    cycle_limit = 20000;
    start_engine(0, 6);
    set_ready(100);

    // 32 lines fill the ring, 4 more wait for their slots
    stall_all(1'b1);
    for (int s = 0; s < SOURCES; s++)
      send_run(s, 32);
    wait_link_quiet(60);
    read_counters();
    for (int s = 0; s < SOURCES; s++)
      send_run(s, 4);
    wait_link_quiet(60);
    for (int s = 0; s < SOURCES; s++)
      expect_value(ADDR_CHUNK_COUNT + 12'(4 * s), 32'h0);

    // one line leaves slice 0, then all
    lines_out       = drained_lines[0];
    drain_budget[0] = 1;
    drain_stall[0]  = 1'b0;
    wait_cycles(60);
    if (drained_lines[0] != lines_out + 1)
      fail($sformatf("drain 0 gave %0d lines for one ready", drained_lines[0] - lines_out));
    set_ready(100);
    wait_drained();
    expect_counters();
    for (int s = 0; s < SOURCES; s++)
      send_run(s, 28);
    wait_drained();
    expect_counters();

    // overfull ring, 100 flits per source against 32 slots
    stall_all(1'b1);
    for (int s = 0; s < SOURCES; s++) begin
      sent_before[s] = model.presented[s];
      send_run(s, 100);
    end
    wait_link_quiet(80);
    for (int s = 0; s < SOURCES; s++)
      check_stopped(s, model.presented[s] - sent_before[s], 100, 32);
    read_counters();
    wait_cycles(100);
    set_ready(50);
    wait_drained();
    expect_counters();

    // Lines 0 to 7 of every slice wait at the stalled drains, then line
    // 11 arrives ahead of lines 8 to 10 and must wait for line 7 to leave
    // its slot. One line is let out of each drain a few cycles before or
    // after that flit, so that at some shift the drain pointer moves as
    // the flit enters its queue. Once the drains run, nothing may remain.
    load(EXPECT_OKAY);
    for (int s = 0; s < SOURCES; s++) begin
      for (int shift = -4; shift < 4; shift++) begin
        int base;
        base = next_offset[s];
        stall_all(1'b1);
        send_run(s, 64);
        wait_link_quiet(30);
        for (int k = 0; k < SLICES; k++) begin
          if (shift < 0) begin
            send_flit(s, base + 88 + k, rng.line());
            wait_cycles(-shift);
          end
          drain_budget[k] = 1;
          drain_stall[k]  = 1'b0;
          if (shift >= 0) begin
            wait_cycles(shift);
            send_flit(s, base + 88 + k, rng.line());
          end
          wait_cycles(4);
        end
        for (int o = 64; o < 88; o++)
          send_flit(s, base + o, rng.line());
        next_offset[s] = base + 96;
        wait_cycles(20);
        set_ready(100);
        wait_drained(2000, 4);
      end
    end
    expect_counters();

    // SIZE 6 and 7 act as 1,024 lines
    set_region(0, 0, 7);
    set_region(1, 1024, 6);
    for (int s = 2; s < SOURCES; s++)
      set_region(s, 2048 + 32 * s, 0);
    load(EXPECT_OKAY);
    stall_all(1'b1);
    send_run(0, 1100);
    send_run(1, 1100);
    wait_link_quiet(100);
    for (int s = 0; s < 2; s++)
      check_stopped(s, model.presented[s], 1100, 1024);
    set_ready(100);
    wait_drained();
    expect_counters();
    end_run();
  endtask

  // ------------------------------------------------------------------
  // Run duplicate: copies dropped at the queue head
  // ------------------------------------------------------------------
  task automatic test_duplicate();
    int codes [SOURCES];
    int bases [SOURCES];
    int first [SOURCES];
    cycle_limit = 20000;
    codes = '{0, 0, 1, 2, 3, 5, 5};
    bases = '{0, 32, 64, 128, 256, 1024, 2048};
    power_up();
    for (int s = 0; s < SOURCES; s++)
      set_region(s, bases[s], codes[s]);
    reg_write(ADDR_CHUNK, 32'd6);
    load(EXPECT_OKAY);
    wait_burst();

    // recent copies and bursts of copies
    set_ready(85);
    for (int s = 0; s < SOURCES; s++) begin
      int lag_limit;
      lag_limit = (32 << codes[s]) < 40 ? (32 << codes[s]) : 40;
      for (int i = 0; i < 400; i++) begin
        int offset;
        offset = next_offset[s];
        send_run(s, 1);
        if (rng.chance(8))
          send_flit(s, offset - rng.below(offset < lag_limit ? offset + 1 : lag_limit), rng.line());
        if (rng.chance(2))
          for (int j = 0; j < 3; j++)
            send_flit(s, offset, rng.line());
      end
    end
    wait_drained();
    expect_counters();
    for (int s = 0; s < SOURCES; s++)
      if (model.duplicates_total(s) == 0)
        fail($sformatf("bench sent no duplicate on source %0d", s));

    // copies of lines held at a stalled drain
    drain_stall[3] = 1'b1;
    for (int s = 0; s < SOURCES; s++) begin
      first[s] = next_offset[s];
      send_run(s, 16);
    end
    wait_link_quiet(60);
    for (int s = 0; s < SOURCES; s++)
      for (int o = first[s]; o < first[s] + 16; o++)
        send_flit(s, o, rng.line());
    wait_link_quiet(60);
    read_counters();
    drain_stall[3] = 1'b0;
    wait_drained();
    expect_counters();

    // copies right behind their flit, with drains ready and stalled
    for (int pass = 0; pass < 2; pass++) begin
      stall_all(pass == 1);
      for (int s = 0; s < SOURCES; s++) begin
        for (int i = 0; i < 16; i++) begin
          int offset;
          offset = next_offset[s];
          send_run(s, 1);
          for (int j = 0; j <= i % 3; j++)
            send_flit(s, offset, rng.line());
        end
      end
      wait_link_quiet(60);
      stall_all(1'b0);
      wait_drained();
      expect_counters();
    end

    // copies at the largest lag, a region below the next offset
    for (int s = 0; s < SOURCES; s++) begin
      send_flit(s, next_offset[s] - (32 << codes[s]), rng.line());
      send_run(s, 8);
    end
    wait_drained();
    expect_counters();

    // LOAD clears the counts
    load(EXPECT_OKAY);
    for (int s = 0; s < SOURCES; s++)
      expect_value(ADDR_DUP_COUNT + 12'(4 * s), 32'h0);
    for (int s = 0; s < SOURCES; s++)
      send_run(s, 64);
    wait_drained();
    expect_counters();

    copies_into_reset();
    end_run();
  endtask

  // A core reset clears the counts, also of copies dropped in the cycles
  // just before it. Each source sends copies of its last eight lines,
  // which have drained, one per cycle and each source to another slice,
  // so that every slice drops a copy in seven of every eight cycles up to
  // the reset. The counts must read 0 after the reset, before any LOAD,
  // and the reset falls at a different cycle of the stream in each round,
  // so that no slice misses a copy at its last edge before the reset in
  // two rounds running.
  task automatic copies_into_reset();
    for (int round = 0; round < 6; round++) begin
      if (round > 0) begin
        load(EXPECT_OKAY);
        wait_burst();
      end
      for (int s = 0; s < SOURCES; s++)
        send_run(s, SLICES);
      wait_drained();
      for (int s = 0; s < SOURCES; s++)
        for (int i = 0; i < 96; i++)
          send_flit(s, next_offset[s] - SLICES + (i + s) % SLICES, rng.line());
      wait_cycles(24 + round);
      core_reset_assert();
      wait_cycles(8);
      core_reset_release();
      wait_cycles(CORE_TAIL_CYCLES + 4);
      expect_value(ADDR_STATUS, 32'h1);
      for (int s = 0; s < SOURCES; s++) begin
        expect_value(ADDR_DUP_COUNT + 12'(4 * s), 32'h0);
        expect_value(ADDR_CHUNK_COUNT + 12'(4 * s), 32'h0);
      end
    end
    load(EXPECT_OKAY);
    wait_burst();
    for (int s = 0; s < SOURCES; s++)
      send_run(s, 64);
    wait_drained();
    expect_counters();
  endtask

  // ------------------------------------------------------------------
  // Run load: transfers without LOAD, refused and clamped LOADs, gaps
  // ------------------------------------------------------------------
  task automatic test_load();
    cycle_limit = 60000;
    start_engine(3, 8);
    set_ready(90);

    // two transfers, offsets run on
    for (int s = 0; s < SOURCES; s++)
      send_run(s, 600);
    wait_drained();
    expect_counters();
    for (int s = 0; s < SOURCES; s++)
      send_run(s, 600);
    wait_drained();
    expect_counters();
    if (model.chunks_total(0) != 4)
      fail($sformatf("bench counted %0d chunks of source 0", model.chunks_total(0)));

    // CTRL without LOAD changes nothing
    reg_write(ADDR_CTRL, 32'h0);
    reg_write(ADDR_CTRL, 32'hffff_fffe);
    for (int s = 0; s < SOURCES; s++)
      send_run(s, 40);
    wait_drained();
    expect_counters();

    // LOAD refused while one flit is on its way to a stalled drain, in
    // each slice, from each source while the flit is still in the spine,
    // and at each later distance behind the flit
    set_ready(100);
    for (int slice = 0; slice < SLICES; slice++) begin
      for (int trial = 0; trial < 44; trial++) begin
        int          source;
        int          phase;
        bit          early;
        bit          shifted;
        bit          leaves;
        age_transfer attempt;
        early   = trial < 14;
        source  = early ? trial / 2 : (slice + trial) % SOURCES;
        phase   = early ? trial % 2 : trial < 26 ? trial - 14 : trial < 32 ? trial - 26 : trial - 32;
        shifted = trial >= 26 && trial < 32;
        leaves  = trial >= 32;
        attempt = new(1'b1, ADDR_CTRL, 32'h1);

        // The LOAD is issued half an hclk cycle before the flit, which
        // still reaches the pin ahead of the address phase.
        if (early) begin
          if (next_offset[source] % SLICES != slice) begin
            send_run(source, (slice - next_offset[source] % SLICES + SLICES) % SLICES);
            wait_drained(2000, 4);
          end
          drain_stall[slice] = 1'b1;
          @(negedge hclk);
          attempt.want = EXPECT_ERROR;
          ahb_queue.push_back(attempt);
          wait_cycles(phase);
          send_run(source, 1);
          ahb_wait(attempt);
          drain_stall[slice] = 1'b0;
          wait_drained(2000, 8);
          continue;
        end

        drain_stall[slice] = 1'b1;
        send_run(source, (slice - next_offset[source] % SLICES + SLICES) % SLICES + 1);
        while (queued(source) != 0)
          @(posedge clk);
        wait_cycles(phase + 1);
        if (shifted)
          #(clk_ns * 0.5 * 1ns);

        // When the line leaves while the LOAD runs, the flits after it
        // show whether the pointers moved.
        if (!leaves) begin
          attempt.want = EXPECT_ERROR;
          ahb_run(attempt);
          drain_stall[slice] = 1'b0;
        end else begin
          ahb_queue.push_back(attempt);
          wait_cycles(phase + 2);
          drain_stall[slice] = 1'b0;
          ahb_wait(attempt);
          send_run(source, 8);
        end
        wait_drained(2000, 8);
      end
    end
    expect_counters();

    // staged values wait for a LOAD
    reg_write(ADDR_CHUNK, 32'd6);
    for (int s = 0; s < SOURCES; s++)
      send_run(s, 512);
    wait_drained();
    expect_counters();

    // bases cleared to their alignment, sizes and chunk clamped
    set_region(0, 13, 6);
    set_region(1, 1024 + 520, 5);
    set_region(2, 2048 + 3, 7);
    set_region(3, 3072 + 17, 4);
    set_region(4, 3584 + 300, 4);
    set_region(5, 4096 + 100, 2);
    set_region(6, 4224 + 8, 0);
    reg_write(ADDR_CHUNK, 32'd3);
    load(EXPECT_OKAY);
    stall_all(1'b1);
    for (int s = 0; s < SOURCES; s++)
      send_run(s, 1100);
    wait_link_quiet(100);
    for (int s = 0; s < SOURCES; s++)
      check_stopped(s, model.presented[s], 1100, model.region_lines[s]);
    set_ready(100);
    wait_drained();
    expect_counters();
    if (model.chunks_total(0) != 1100 / 64)
      fail($sformatf("bench counted %0d chunks of source 0", model.chunks_total(0)));
    gap_refusal();
    end_run();
  endtask

  // LOAD refused while a line waits behind a gap
  task automatic gap_refusal();
    bit [31:0] data;
    set_uniform(1, 6);
    load(EXPECT_OKAY);
    set_ready(100);

    // line 1 of slice 0 lands without line 0
    send_flit(2, 8, rng.line());
    wait_link_quiet(40);
    reg_read(ADDR_STATUS, data);
    load(EXPECT_ERROR);
    send_flit(2, 0, rng.line());
    wait_drained();
    expect_value(ADDR_STATUS, 32'h3);

    // gap filled in two steps
    send_flit(5, 21, rng.line());
    wait_link_quiet(40);
    load(EXPECT_ERROR);
    send_flit(5, 5, rng.line());
    wait_link_quiet(40);
    load(EXPECT_ERROR);
    send_flit(5, 13, rng.line());
    wait_drained();
    load(EXPECT_OKAY);

    // a full ring of slice 3 but for its first line
    for (int o = 11; o < 64; o += 8)
      send_flit(4, o, rng.line());
    wait_link_quiet(40);
    load(EXPECT_ERROR);
    reg_read(ADDR_STATUS, data);
    for (int o = 0; o < 64; o++)
      if (o % 8 != 3 || o == 3)
        send_flit(4, o, rng.line());
    next_offset[4] = 64;
    wait_drained();
    load(EXPECT_OKAY);

    for (int s = 0; s < SOURCES; s++)
      send_run(s, 64);
    wait_drained();
    expect_counters();
    for (int s = 0; s < SOURCES; s++)
      if (model.chunks_total(s) != 1)
        fail($sformatf("bench counted %0d chunks of source %0d", model.chunks_total(s), s));
  endtask

  // ------------------------------------------------------------------
  // Run core_reset: core reset alone in mid-traffic
  // ------------------------------------------------------------------
  task automatic test_core_reset();
    bit [31:0]   data;
    age_transfer attempt;
    bit          taken;
    cycle_limit = 30000;
    start_engine(3, 6);
    set_ready(80);
    for (int s = 0; s < SOURCES; s++)
      send_run(s, 2000);
    wait_cycles(300);

    // reset in mid-traffic, flits offered all through it
    junk_mode = 1'b1;
    core_reset_assert();
    wait_cycles(6);
    reg_read(ADDR_STATUS, data, EXPECT_ERROR);
    reg_read(ADDR_DUP_COUNT, data, EXPECT_ERROR);
    load(EXPECT_ERROR);
    for (int s = 0; s < SOURCES; s++)
      reg_read(ADDR_REGION + 12'(4 * s), data);
    reg_write(ADDR_CHUNK, 32'd7);
    wait_cycles(10);
    core_reset_release();
    wait_cycles(20);
    junk_mode = 1'b0;
    wait_cycles(2);
    expect_value(ADDR_STATUS, 32'h1);
    load(EXPECT_OKAY);
    wait_burst();
    for (int s = 0; s < SOURCES; s++)
      send_run(s, 300);
    wait_drained();
    expect_counters();

    // reset while lines wait at stalled drains, LOAD at once after it
    stall_all(1'b1);
    for (int s = 0; s < SOURCES; s++)
      send_run(s, 40);
    wait_link_quiet(40);
    core_reset_assert();
    wait_cycles(8);
    core_reset_release();
    set_ready(100);
    taken = 1'b0;
    for (int i = 0; i < 6 && !taken; i++) begin
      attempt = new(1'b1, ADDR_CTRL, 32'h1);
      ahb_run(attempt);
      taken = !attempt.error;
    end
    if (!taken)
      fail("no LOAD accepted after the core reset");
    wait_burst();
    for (int s = 0; s < SOURCES; s++)
      send_run(s, 300);
    wait_drained();
    expect_counters();

    drain_path_reset();

    // status reads from the first cycle after the reset
    core_reset_pulse(5);
    taken = 1'b0;
    for (int i = 0; i < 8 && !taken; i++) begin
      attempt = new(1'b0, ADDR_STATUS, 32'h0);
      ahb_run(attempt);
      taken = !attempt.error;
    end
    if (!taken)
      fail("no status read ended OKAY after the core reset");
    load(EXPECT_OKAY);
    wait_burst();
    for (int s = 0; s < SOURCES; s++)
      send_run(s, 100);
    end_run();
  endtask

  // Four lines of a source in each slice fill the drain station and the
  // relay of drains 3 and 7 while those are stalled, and the other
  // drains empty. A LOAD is refused with lines only in the drain path,
  // and also after two lines have left each port, and is taken once the
  // lines are gone.
  task automatic drain_path_reset();
    age_transfer attempt;
    bit          taken;
    int          limit;
    set_ready(100);
    drain_stall[3] = 1'b1;
    drain_stall[7] = 1'b1;
    send_run(2, 32);
    wait_link_quiet(40);
    load(EXPECT_ERROR);
    drain_budget[3] = 2;
    drain_budget[7] = 2;
    drain_stall[3]  = 1'b0;
    drain_stall[7]  = 1'b0;
    wait_cycles(40);
    if (drain_budget[3] != 0 || drain_budget[7] != 0)
      fail("drains 3 and 7 did not pass two lines each");
    load(EXPECT_ERROR);
    set_ready(100);
    wait_drained();
    load(EXPECT_OKAY);

    // Core resets with the stalled drain paths of the slices holding 1
    // to 8 lines, then with every path full. A LOAD from the first cycle
    // after the reset must be taken with the drains still stalled, no
    // drain may present a line, and every line that leaves later must
    // have been sent after the reset.
    for (int round = 0; round < 3; round++) begin
      stall_all(1'b1);
      for (int k = 0; k < SLICES; k++) begin
        int lines;
        lines = round == 0 ? k + 1 : round == 1 ? SLICES - k : 0;
        for (int i = 0; i < lines; i++)
          send_flit(0, SLICES * i + k, rng.line());
      end
      if (round == 2)
        for (int s = 0; s < SOURCES; s++)
          send_run(s, 48);
      wait_link_quiet(40);
      core_reset_assert();
      wait_cycles(8);
      core_reset_release();
      taken = 1'b0;
      for (int i = 0; i < 8 && !taken; i++) begin
        attempt = new(1'b1, ADDR_CTRL, 32'h1);
        ahb_run(attempt);
        taken = !attempt.error;
      end
      if (!taken)
        fail($sformatf("no LOAD taken after a core reset that met stalled drain paths in round %0d", round));
      wait_burst();
      limit = cycle + 60;
      while (cycle < limit) begin
        @(posedge clk);
        if (drain_valid != '0) begin
          fail($sformatf("drain_valid 0b%08b after a core reset with no flit sent", drain_valid));
          break;
        end
      end
      set_ready(100);
      wait_cycles(40);
      for (int s = 0; s < SOURCES; s++)
        send_run(s, 64);
      wait_drained();
      expect_counters();
      load(EXPECT_OKAY);
    end
  endtask

  // ------------------------------------------------------------------
  // Run fabric_reset: fabric reset alone in mid-traffic
  // ------------------------------------------------------------------
  task automatic test_fabric_reset();
    bit [31:0]   data;
    age_transfer cut;
    age_transfer first;
    cycle_limit = 30000;
    start_engine(4, 7);
    set_ready(85);
    for (int s = 0; s < SOURCES; s++)
      send_run(s, 1500);
    wait_cycles(200);

    // reset during a status read, a write in the first cycle after it
    cut = new(1'b0, ADDR_STATUS, 32'h0);
    ahb_queue.push_back(cut);
    while (!cut.started && !cut.done)
      @(posedge hclk);
    #0.7ns;
    hresetn = 1'b0;
    repeat (5) @(posedge hclk);
    first = new(1'b1, ADDR_CHUNK, 32'd9);
    first.want = EXPECT_OKAY;
    fabric_release(first);
    ahb_wait(first);
    expect_value(ADDR_CHUNK, 32'd9);
    for (int s = 0; s < SOURCES; s++)
      reg_read(ADDR_REGION + 12'(4 * s), data);
    reg_read(ADDR_STATUS, data);
    if (!data[1])
      fail("STATUS.LINK_ENABLED cleared by a fabric reset");
    wait_cycles(200);

    // reset during a configuration write, a status read first after it
    cut = new(1'b1, ADDR_CHUNK, 32'd10);
    ahb_queue.push_back(cut);
    while (!cut.started && !cut.done)
      @(posedge hclk);
    #1.1ns;
    hresetn = 1'b0;
    repeat (4) @(posedge hclk);
    first = new(1'b0, ADDR_STATUS, 32'h0);
    first.want = EXPECT_OKAY;
    fabric_release(first);
    ahb_wait(first);
    reg_read(ADDR_CHUNK, data);
    reg_write(ADDR_CHUNK, 32'd7);
    wait_cycles(100);

    // reset between transfers
    fabric_reset_pulse(6, null);
    read_counters();
    wait_drained();
    expect_counters();

    // LOAD cut off by a fabric reset, then repeated
    cut = new(1'b1, ADDR_CTRL, 32'h1);
    ahb_queue.push_back(cut);
    while (!cut.started && !cut.done)
      @(posedge hclk);
    #1.3ns;
    hresetn = 1'b0;
    repeat (4) @(posedge hclk);
    fabric_release(null);
    wait_cycles(20);
    load(EXPECT_OKAY);
    expect_counters();
    for (int s = 0; s < SOURCES; s++)
      send_run(s, 200);
    wait_drained();
    expect_counters();
    end_run();
  endtask

  // ------------------------------------------------------------------
  // Run handshake_reset: resets in each phase of LOAD and status read
  // ------------------------------------------------------------------
  task automatic test_handshake_reset();
    age_transfer probe;
    age_transfer first;
    int          load_edges;
    int          status_edges;
    cycle_limit = 40000;
    start_engine(2, 6);
    set_ready(100);

    // handshake lengths
    wait_cycles(50);
    probe = new(1'b1, ADDR_CTRL, 32'h1);
    probe.want = EXPECT_OKAY;
    ahb_run(probe);
    load_edges = probe.end_edge - probe.start_edge;
    probe = new(1'b0, ADDR_STATUS, 32'h0);
    probe.want = EXPECT_OKAY;
    ahb_run(probe);
    status_edges = probe.end_edge - probe.start_edge;
    $display("LOAD takes %0d hclk edges, a status read %0d", load_edges, status_edges);

    // core reset in each phase of a LOAD
    for (int step = 0; step <= 2 * load_edges + 2; step++) begin
      probe = new(1'b1, ADDR_CTRL, 32'h1);
      ahb_queue.push_back(probe);
      while (!probe.started)
        @(posedge hclk);
      #(real'(step) * 1ns + 0.13ns);
      rst_n = 1'b0;
      wait_cycles(6);
      core_reset_release();
      ahb_wait(probe);
      wait_cycles(40);
      load(EXPECT_OKAY);
      wait_burst();
    end

    // core reset in each phase of a status read
    for (int step = 0; step <= 2 * status_edges + 2; step++) begin
      probe = new(1'b0, step % 2 ? ADDR_STATUS : ADDR_CHUNK_COUNT, 32'h0);
      ahb_queue.push_back(probe);
      while (!probe.started)
        @(posedge hclk);
      #(real'(step) * 1ns + 0.29ns);
      rst_n = 1'b0;
      wait_cycles(6);
      core_reset_release();
      ahb_wait(probe);
      wait_cycles(12);
      load(EXPECT_OKAY);
      wait_burst();
    end

    // fabric reset in each phase of the first LOAD after a core reset,
    // whose credits show whether the core took it
    for (int step = 0; step <= 2 * load_edges + 2; step++) begin
      core_reset_pulse(5);
      wait_cycles(12);
      probe = new(1'b1, ADDR_CTRL, 32'h1);
      ahb_queue.push_back(probe);
      while (!probe.started)
        @(posedge hclk);
      #(real'(step) * 1ns + 0.41ns);
      hresetn = 1'b0;
      repeat (4) @(posedge hclk);
      fabric_release(null);
      wait_cycles(20);
      load(EXPECT_OKAY);
      wait_burst();
    end

    // fabric reset in each phase of a status read
    for (int step = 0; step <= 2 * status_edges + 2; step++) begin
      probe = new(1'b0, ADDR_STATUS, 32'h0);
      ahb_queue.push_back(probe);
      while (!probe.started)
        @(posedge hclk);
      #(real'(step) * 1ns + 0.53ns);
      hresetn = 1'b0;
      repeat (4) @(posedge hclk);
      first = new(1'b0, ADDR_STATUS, 32'h0);
      first.want = EXPECT_OKAY;
      fabric_release(first);
      ahb_wait(first);
    end

    // a LOAD raised during a core reset is never taken
    core_reset_assert();
    wait_cycles(6);
    load(EXPECT_ERROR);
    wait_cycles(4);
    core_reset_release();
    wait_cycles(60);
    expect_value(ADDR_STATUS, 32'h1);
    load(EXPECT_OKAY);
    wait_burst();

    // both resets together
    @(posedge hclk);
    #0.61ns;
    hresetn = 1'b0;
    rst_n   = 1'b0;
    wait_cycles(8);
    core_reset_release();
    fabric_release(null);
    wait_cycles(CORE_TAIL_CYCLES + 4);
    load(EXPECT_OKAY);
    wait_burst();

    // LOAD in the first cycle after a fabric reset
    wait_cycles(50);
    hresetn = 1'b0;
    repeat (4) @(posedge hclk);
    first = new(1'b1, ADDR_CTRL, 32'h1);
    first.want = EXPECT_OKAY;
    fabric_release(first);
    ahb_wait(first);

    for (int s = 0; s < SOURCES; s++)
      send_run(s, 100);
    wait_drained();
    expect_counters();
    end_run();
  endtask

  // ------------------------------------------------------------------
  // Run ahb_errors: every ERROR response and its shape
  // ------------------------------------------------------------------
  task automatic test_ahb_errors();
    age_transfer batch[$];
    age_transfer item;
    bit [31:0]   data;
    bit [11:0]   unaligned [8];
    bit [11:0]   unmapped  [14];
    cycle_limit = 20000;
    start_engine(2, 6);
    set_ready(100);

    // sizes other than 32 bits
    for (int size = 0; size < 8; size++) begin
      if (size == 2)
        continue;
      batch.delete();
      batch.push_back(make_transfer(1'b1, ADDR_REGION + 12'h4, 32'h0001_0040, 3'(size)));
      batch.push_back(make_transfer(1'b0, ADDR_CHUNK, 32'h0, 3'(size)));
      batch.push_back(make_transfer(1'b0, ADDR_STATUS, 32'h0, 3'(size)));
      batch.push_back(make_transfer(1'b1, ADDR_CTRL, 32'h1, 3'(size)));
      foreach (batch[i]) begin
        batch[i].want = EXPECT_ERROR;
        ahb_run(batch[i]);
      end
    end

    // unaligned addresses
    unaligned = '{12'h001, 12'h002, 12'h003, 12'h005, 12'h012, 12'h101, 12'h113, 12'h132};
    foreach (unaligned[i]) begin
      item = new(1'b1, unaligned[i], 32'h0000_0006);
      item.want = EXPECT_ERROR;
      ahb_run(item);
      item = new(1'b0, unaligned[i], 32'h0);
      item.want = EXPECT_ERROR;
      ahb_run(item);
    end

    // addresses that hold no register
    unmapped = '{12'h008, 12'h00c, 12'h02c, 12'h030, 12'h0fc, 12'h104, 12'h108,
                 12'h10c, 12'h12c, 12'h14c, 12'h150, 12'h200, 12'h7fc, 12'hffc};
    foreach (unmapped[i]) begin
      item = new(1'b1, unmapped[i], 32'h0000_0007);
      item.want = EXPECT_ERROR;
      ahb_run(item);
      item = new(1'b0, unmapped[i], 32'h0);
      item.want = EXPECT_ERROR;
      ahb_run(item);
    end

    // writes to status registers
    item = new(1'b1, ADDR_STATUS, 32'h0);
    item.want = EXPECT_ERROR;
    ahb_run(item);
    for (int s = 0; s < SOURCES; s++) begin
      item = new(1'b1, ADDR_CHUNK_COUNT + 12'(4 * s), 32'h5);
      item.want = EXPECT_ERROR;
      ahb_run(item);
      item = new(1'b1, ADDR_DUP_COUNT + 12'(4 * s), 32'h5);
      item.want = EXPECT_ERROR;
      ahb_run(item);
    end

    // nothing changed
    reg_read(ADDR_CHUNK, data);
    for (int s = 0; s < SOURCES; s++)
      reg_read(ADDR_REGION + 12'(4 * s), data);
    expect_value(ADDR_STATUS, 32'h3);
    expect_counters();

    // CTRL reads as 0, a write without LOAD does nothing
    expect_value(ADDR_CTRL, 32'h0);
    reg_write(ADDR_CTRL, 32'hffff_fffe);
    wait_cycles(20);

    // unused bits
    reg_write(ADDR_REGION + 12'hc, 32'hffff_ffff);
    expect_value(ADDR_REGION + 12'hc, 32'h0007_1fff);
    set_region(3, 3 * 128, 2);
    reg_write(ADDR_CHUNK, 32'hffff_fff6);
    expect_value(ADDR_CHUNK, 32'h6);

    // back-to-back transfers, errors among them
    batch.delete();
    batch.push_back(make_transfer(1'b1, ADDR_REGION + 12'h14, 32'h0003_0a00));
    batch.push_back(make_transfer(1'b0, ADDR_REGION + 12'h14, 32'h0));
    batch.push_back(make_transfer(1'b0, ADDR_REGION + 12'h14, 32'h0, 3'd1));
    batch.push_back(make_transfer(1'b1, ADDR_CHUNK, 32'h8));
    batch.push_back(make_transfer(1'b0, ADDR_CHUNK, 32'h0));
    batch.push_back(make_transfer(1'b1, ADDR_STATUS, 32'h1));
    batch.push_back(make_transfer(1'b0, ADDR_STATUS, 32'h0));
    batch.push_back(make_transfer(1'b1, ADDR_REGION + 12'h14, 32'h0002_0280));
    batch.push_back(make_transfer(1'b0, ADDR_CHUNK_COUNT, 32'h0));
    batch.push_back(make_transfer(1'b1, ADDR_CHUNK, 32'h6));
    batch.push_back(make_transfer(1'b0, ADDR_REGION + 12'h14, 32'h0));
    foreach (batch[i]) begin
      batch[i].sequential = i > 0 && rng.chance(50);
      ahb_queue.push_back(batch[i]);
    end
    ahb_wait(batch[batch.size() - 1]);
    foreach (batch[i])
      if (!batch[i].done)
        fail($sformatf("%s did not end", batch[i].describe()));

    // LOAD refused while a line waits at a stalled drain
    drain_stall[2] = 1'b1;
    send_run(0, 8);
    wait_link_quiet(40);
    load(EXPECT_ERROR);
    read_counters();
    drain_stall[2] = 1'b0;
    wait_drained();
    send_run(0, 8);
    wait_drained();
    expect_counters();

    // core in reset
    core_reset_assert();
    wait_cycles(6);
    reg_read(ADDR_STATUS, data, EXPECT_ERROR);
    reg_read(ADDR_CHUNK_COUNT, data, EXPECT_ERROR);
    load(EXPECT_ERROR);
    reg_read(ADDR_REGION, data);
    set_region(0, 0, 2);
    core_reset_release();
    wait_cycles(CORE_TAIL_CYCLES + 4);
    load(EXPECT_OKAY);
    wait_burst();
    end_run();
  endtask

  // ------------------------------------------------------------------
  // Run chunk: a chunk counts when its last line is accepted
  // ------------------------------------------------------------------
  task automatic test_chunk();
    int codes [SOURCES];
    int bases [SOURCES];
    bit [31:0] data;
    int limit;
    cycle_limit = 30000;
    codes = '{2, 1, 5, 3, 0, 4, 5};
    bases = '{0, 128, 1024, 256, 192, 512, 2048};
    power_up();
    for (int s = 0; s < SOURCES; s++)
      set_region(s, bases[s], codes[s]);
    reg_write(ADDR_CHUNK, 32'd6);
    load(EXPECT_OKAY);
    wait_burst();
    set_ready(100);

    // last line of the chunk held at drain 7
    drain_budget[7] = 7;
    send_run(0, 64);
    limit = cycle + 500;
    while (model.outstanding != 1 && cycle < limit)
      @(posedge clk);
    wait_drain_waiting(7);
    expect_value(ADDR_CHUNK_COUNT, 32'h0);
    reg_read(ADDR_STATUS, data);
    wait_cycles(100);
    expect_value(ADDR_CHUNK_COUNT, 32'h0);
    drain_budget[7] = -1;
    wait_drained();
    expect_value(ADDR_CHUNK_COUNT, 32'h1);

    // last offset accepted, earlier lines held at drain 2
    drain_stall[2] = 1'b1;
    send_run(1, 64);
    limit = cycle + 500;
    while (model.outstanding != 8 && cycle < limit)
      @(posedge clk);
    wait_cycles(20);
    expect_value(ADDR_CHUNK_COUNT + 12'h4, 32'h0);
    drain_stall[2] = 1'b0;
    wait_drained();
    expect_value(ADDR_CHUNK_COUNT + 12'h4, 32'h1);

    // every source, several chunks, random stalls
    set_ready(75);
    for (int s = 0; s < SOURCES; s++)
      send_run(s, 256);
    for (int i = 0; i < 8; i++) begin
      int port;
      port = rng.below(SLICES);
      drain_stall[port] = 1'b1;
      wait_cycles(20 + rng.below(40));
      drain_stall[port] = 1'b0;
      read_counters();
    end
    wait_drained();
    expect_counters();

    // Chunk ends through drains 3 and 7, one line at a time. Each
    // chunk has 8 lines in every slice, and the count must move only
    // when the last of them leaves the slower port.
    set_ready(100);
    drain_stall[3] = 1'b1;
    drain_stall[7] = 1'b1;
    send_run(2, 128);
    wait_link_quiet(40);
    expect_value(ADDR_CHUNK_COUNT + 12'h8, 32'(model.chunks_total(2)));
    release_lines(3, 8);
    release_lines(7, 7);
    release_lines(7, 1);
    release_lines(7, 8);
    release_lines(3, 7);
    release_lines(3, 1);
    set_ready(100);
    wait_drained();
    expect_counters();

    // every source, drains 3 and 7 back-pressured
    set_shape(3, '{1, 4, 1, 3, 5, 32, 120});
    set_shape(7, '{1, 2, 1, 1, 10, 40, 160});
    for (int s = 0; s < SOURCES; s++)
      send_run(s, 256);
    while (queued_flits() != 0)
      read_counters();
    set_ready(100);
    wait_drained();
    expect_counters();

    // CHUNK_LOG2 above 10 acts as 10
    reg_write(ADDR_CHUNK, 32'd12);
    load(EXPECT_OKAY);
    set_ready(100);
    for (int s = 0; s < SOURCES; s++)
      send_run(s, 1088);
    wait_drained();
    expect_counters();
    for (int s = 0; s < SOURCES; s++)
      if (model.chunks_total(s) != 1)
        fail($sformatf("bench counted %0d chunks of source %0d", model.chunks_total(s), s));
    last_chunk_load();
    end_run();
  endtask

  // ------------------------------------------------------------------
  // LOAD timed against the last chunk end of a region
  // ------------------------------------------------------------------
  // A region of 64 lines holds one chunk, so the last line of the region
  // in each slice carries a chunk end. The edge at which the core takes a
  // request is not seen at the ports, and a request from the fabric can
  // be placed only by the hclk edge that starts it. Every request starts
  // at the same phase against clk, and the held line is let through at an
  // edge E that moves by one cycle from one trial to the next. The latest
  // E at which a LOAD is still accepted has it accepted at E + 3, the
  // earliest edge, and each cycle earlier adds one edge to that.
  localparam int  CHUNK_SOURCE       = 5;
  localparam int  REGION_SLICE_LINES = 8;
  localparam int  LEAD_LIMIT         = 40;
  localparam real ALIGN_WINDOW_NS    = 0.031;

  // An hclk edge is taken when it follows the last clk edge by 40% of the
  // period plus at most 31 ps. The lag moves by 114 ps per hclk cycle, so
  // such an edge comes within 32 cycles, and the narrow window keeps every
  // later hclk edge of the request on the same side of its clk edge.
  task automatic align_fabric();
    real lag;
    int  limit;
    limit = hcycle + 200;
    do begin
      @(posedge hclk);
      lag = $realtime - clk_rise_time;
      if (hcycle > limit) begin
        fail("no hclk edge at the chosen phase against clk");
        return;
      end
    end while (lag < 0.4 * clk_ns || lag >= 0.4 * clk_ns + ALIGN_WINDOW_NS);
  endtask

  // Source 5 fills its region while one drain passes seven of its lines
  // and holds the last, and the chunk count is read with that line held.
  task automatic hold_last_line(int slice);
    int limit;
    drain_budget[slice] = REGION_SLICE_LINES - 1;
    send_run(CHUNK_SOURCE, SLICES * REGION_SLICE_LINES);
    limit = cycle + 1000;
    while (queued(CHUNK_SOURCE) != 0 || model.outstanding != 1) begin
      @(posedge clk);
      if (cycle > limit) begin
        fail($sformatf("region of source %0d never landed with one line held", CHUNK_SOURCE));
        return;
      end
    end
    wait_drain_waiting(slice);
    wait_cycles(16);
    expect_value(ADDR_CHUNK_COUNT + 12'(4 * CHUNK_SOURCE), 32'(model.chunks_total(CHUNK_SOURCE)));
  endtask

  // The request enters its address phase at the hclk edge after the
  // aligned one, and the held line is accepted lead clk edges after the
  // first clk edge that follows.
  task automatic release_during(int slice, age_transfer request, int lead);
    int passed;
    align_fabric();
    @(negedge hclk);
    ahb_queue.push_back(request);
    @(posedge hclk);
    @(posedge clk);
    repeat (lead - 2)
      @(posedge clk);

    // ready is driven from the clk edge before E
    @(negedge clk);
    passed = drained_lines[slice];
    drain_budget[slice] = 1;
    @(negedge clk);
    if (drained_lines[slice] != passed)
      fail($sformatf("drain %0d passed its last line before the aimed edge", slice));
    @(negedge clk);
    if (drained_lines[slice] != passed + 1)
      fail($sformatf("drain %0d did not pass its last line at the aimed edge", slice));
    ahb_wait(request);
  endtask

  task automatic last_chunk_load();
    age_transfer request;
    int          last_taken;
    int          refused;
    int          last_idle;
    int          last_count;
    int          misses;
    int          count_before;
    bit [11:0]   count_address;
    count_address = ADDR_CHUNK_COUNT + 12'(4 * CHUNK_SOURCE);
    set_uniform(1, 6);
    load(EXPECT_OKAY);
    set_ready(100);

    // LOAD with the line released later each time, past two refusals.
    // After an accepted LOAD the count must read 0, and the next region
    // with its last line held must not complete on a report left over
    // from before the clear. After a refused LOAD it must hold the chunk.
    last_taken = -1;
    refused    = 0;
    hold_last_line(7);
    for (int lead = 2; refused < 2 && lead < LEAD_LIMIT; lead++) begin
      request = new(1'b1, ADDR_CTRL, 32'h1);
      release_during(7, request, lead);
      if (!request.error && refused > 0)
        fail($sformatf("LOAD accepted with the line released %0d cycles in, after a refusal", lead));
      if (!request.error)
        last_taken = lead;
      else
        refused++;
      expect_value(count_address, 32'(model.chunks_total(CHUNK_SOURCE)));
      hold_last_line(7);
    end
    $display("LOAD accepted with the last line of drain 7 released 2 to %0d cycles in, refused after",
             last_taken);
    drain_budget[7] = -1;
    if (refused < 2 || last_taken < 4) begin
      fail($sformatf("LOAD sweep gave %0d refusals and acceptance up to %0d cycles in", refused, last_taken));
      return;
    end
    wait_drained(2000, 16);

    // drain 2 has no relay, and its station flag lags the pin as much
    for (int lead = last_taken - 1; lead <= last_taken + 1; lead++) begin
      hold_last_line(2);
      request = new(1'b1, ADDR_CTRL, 32'h1);
      request.want = lead <= last_taken ? EXPECT_OKAY : EXPECT_ERROR;
      release_during(2, request, lead);
      expect_value(count_address, 32'(model.chunks_total(CHUNK_SOURCE)));
    end
    hold_last_line(2);
    drain_budget[2] = -1;
    wait_drained(2000, 16);

    // A status snapshot shows STATUS.IDLE from the edge at which a LOAD
    // can first be taken, and the new chunk count from one edge later, so
    // the count reaches the tracker before the clear of such a LOAD.
    last_idle = -1;
    misses    = 0;
    for (int lead = 2; misses < 2 && lead < LEAD_LIMIT; lead++) begin
      hold_last_line(7);
      request = new(1'b0, ADDR_STATUS, 32'h0);
      release_during(7, request, lead);
      if (request.rdata[0] && misses > 0)
        fail($sformatf("STATUS.IDLE set with the line released %0d cycles in, after it was clear", lead));
      if (request.rdata[0])
        last_idle = lead;
      else
        misses++;
    end
    last_count = -1;
    misses     = 0;
    for (int lead = 2; misses < 2 && lead < LEAD_LIMIT; lead++) begin
      hold_last_line(7);
      count_before = model.chunks_total(CHUNK_SOURCE);
      request = new(1'b0, count_address, 32'h0);
      release_during(7, request, lead);
      if (request.rdata == 32'(count_before)) begin
        misses++;
      end else if (request.rdata != 32'(count_before + 1)) begin
        fail($sformatf("CHUNK_COUNT%0d read %0d with the line released %0d cycles in, expected %0d or %0d",
                       CHUNK_SOURCE, request.rdata, lead, count_before, count_before + 1));
      end else if (misses > 0) begin
        fail($sformatf("CHUNK_COUNT%0d held the chunk with the line released %0d cycles in, after it did not",
                       CHUNK_SOURCE, lead));
      end else begin
        last_count = lead;
      end
    end
    $display("status reads show IDLE with the line released up to %0d cycles in, the chunk up to %0d",
             last_idle, last_count);
    if (last_idle < 2 || last_count < 2 || last_count != last_idle - 1)
      fail($sformatf("chunk count seen up to %0d cycles in, expected one less than the %0d of STATUS.IDLE",
                     last_count, last_idle));
    drain_budget[7] = -1;
    wait_drained(2000, 16);
    expect_counters();
  endtask

  // ------------------------------------------------------------------
  // Start
  // ------------------------------------------------------------------
  initial begin : main
    if (!$value$plusargs("period_ns=%f", clk_ns))
      clk_ns = 0.943;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    trace       = $test$plusargs("trace");
    rng         = new(seed);
    model       = new(clk_ns, HCLK_NS);
    cycle_limit = 50000;

    // quiet inputs
    rx_valid    = '0;
    drain_ready = '0;
    hsel        = 1'b0;
    haddr       = 12'h0;
    htrans      = 2'b00;
    hwrite      = 1'b0;
    hsize       = 3'd2;
    hburst      = 3'd0;
    hprot       = 4'd0;
    hmastlock   = 1'b0;
    hwdata      = 32'h0;
    for (int s = 0; s < SOURCES; s++) begin
      rx_line[s]           = 13'h0;
      rx_data[s]           = '0;
      rx_offset[s]         = 0;
      rx_junk[s]           = 1'b0;
      next_offset[s]       = 0;
      send_head[s]         = 0;
      send_tail[s]         = 0;
      last_credit_cycle[s] = 0;
    end
    for (int k = 0; k < SLICES; k++) begin
      ready_percent[k] = 100;
      drain_stall[k]   = 1'b0;
      drain_budget[k]  = -1;
      drained_lines[k] = 0;
      drain_hold[k]    = 1'b0;
      shaped[k]        = 1'b0;
      shape_high[k]    = 1'b0;
      shape_left[k]    = 0;
      rate_owed[k]     = 0;
      wait_run[k]      = 0;
      short_waits[k]   = 0;
      long_waits[k]    = 0;
    end
    reset_fall_time     = 0.0;
    reset_rise_time     = 0.0;
    clk_rise_time       = 0.0;
    reset_fall_edge     = 0;
    grace_until         = RESET_GRACE_CYCLES;
    burst_deadline      = -1.0;
    longest_credit_wait = 0;

    // clocks
    fork
      begin : core_clock
        int high_ps;
        int low_ps;
        high_ps = int'(clk_ns * 500.0);
        low_ps  = int'(clk_ns * 1000.0) - high_ps;
        forever begin
          #(low_ps * 1ps) clk = 1'b1;
          #(high_ps * 1ps) clk = 1'b0;
        end
      end
      begin : fabric_clock
        #(HCLK_START_NS * 1ns);
        forever #(HCLK_NS * 0.5ns) hclk = ~hclk;
      end
    join_none

    $display("age_tb test=%s seed=%0d clk %0.3f ns hclk %0.3f ns", test_name, seed, clk_ns, HCLK_NS);
    case (test_name)
      "workload":           test_workload();
      "replay":             test_replay();
      "stall":              test_stall();
      "full_ring":          test_full_ring();
      "duplicate":          test_duplicate();
      "load":               test_load();
      "core_reset":         test_core_reset();
      "fabric_reset":       test_fabric_reset();
      "handshake_reset":    test_handshake_reset();
      "ahb_errors":         test_ahb_errors();
      "chunk":              test_chunk();
      "drain_backpressure": test_drain_backpressure();
      default:              fail($sformatf("no test named %s", test_name));
    endcase
    finish_run();
  end

endmodule
