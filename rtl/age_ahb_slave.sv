// ----------------------------------------------------------------------
// age_ahb_slave.sv   AHB-Lite slave, staging registers, request side
// ----------------------------------------------------------------------
module age_ahb_slave
  import age_pkg::*;
(
  input  logic                                hclk,
  input  logic                                hresetn,

  // AHB-Lite
  input  logic                                hsel,
  input  logic [11:0]                         haddr,
  input  logic [1:0]                          htrans,
  input  logic                                hwrite,
  input  logic [2:0]                          hsize,
  input  logic [31:0]                         hwdata,
  input  logic                                hready,
  output logic [31:0]                         hrdata,
  output logic                                hreadyout,
  output logic                                hresp,

  // core state, not yet synchronized
  input  logic                                core_rst_n,
  input  logic                                core_running,
  input  logic                                acknowledge,
  input  logic                                load_accepted,
  input  logic [31:0]                         snapshot,

  // request to the core, its fields held while it is high
  output logic                                request,
  output logic                                request_load,
  output logic [3:0]                          request_index,
  output logic [3:0]                          stage_chunk_log2,
  output logic [SOURCES-1:0][OFFSET_BITS-1:0] stage_base,
  output logic [SOURCES-1:0][2:0]             stage_size
);

  // ====================================================================
  // Fabric reset
  // ====================================================================

  logic hresetn_sync;
  logic fabric_reset;

  age_sync u_hresetn_sync (
    .clk (hclk),
    .d   (hresetn),
    .q   (hresetn_sync)
  );

  // asserted two edges after hresetn falls, released at once
  assign fabric_reset = ~hresetn & ~hresetn_sync;

  logic hresetn_q;
  logic outputs_idle;

  always_ff @(posedge hclk) begin
    hresetn_q <= hresetn;
  end

  // The outputs go idle at the second edge with hresetn low, one edge
  // before the registers take the synchronized reset. A plain flop of
  // hresetn ends the hold at release, since its raw level would leave
  // no time on the path from input to output.
  assign outputs_idle = ~hresetn_q & ~hresetn_sync;

  // ====================================================================
  // Core state in the fabric clock
  // ====================================================================

  logic core_rst_n_sync;
  logic core_running_sync;
  logic acknowledge_sync;
  logic down_pending_q;
  logic core_down;

  age_sync u_core_rst_n_sync (
    .clk (hclk),
    .d   (core_rst_n),
    .q   (core_rst_n_sync)
  );

  age_sync u_core_running_sync (
    .clk (hclk),
    .d   (core_running),
    .q   (core_running_sync)
  );

  age_sync u_acknowledge_sync (
    .clk (hclk),
    .d   (acknowledge),
    .q   (acknowledge_sync)
  );

  // A short rst_n pulse can leave the synchronized rst_n high again while
  // the running flag still shows the old run, so the core stays down until
  // that flag has been seen low.
  always_ff @(posedge hclk) begin
    if (~core_rst_n_sync) begin
      down_pending_q <= 1'b1;
    end else if (~core_running_sync) begin
      down_pending_q <= 1'b0;
    end
  end

  assign core_down = ~core_rst_n_sync | ~core_running_sync | down_pending_q;

  // ====================================================================
  // Address decode
  // ====================================================================

  localparam logic [9:0] WORD_CTRL        = 10'h000;
  localparam logic [9:0] WORD_CHUNK       = 10'h001;
  localparam logic [9:0] WORD_REGION      = 10'h004;
  localparam logic [9:0] WORD_STATUS      = 10'h040;
  localparam logic [9:0] WORD_CHUNK_COUNT = 10'h044;
  localparam logic [9:0] WORD_DUP_COUNT   = 10'h04c;

  logic                   start;
  logic [9:0]             word;
  logic                   aligned;
  logic                   is_ctrl;
  logic                   is_chunk;
  logic [SOURCES-1:0]     is_region;
  logic                   is_status;
  logic [SOURCES-1:0]     is_chunk_count;
  logic [SOURCES-1:0]     is_dup_count;
  logic                   is_config;
  logic                   is_status_group;
  logic                   access_error;
  logic [3:0]             status_index;

  assign start   = hsel & hready & htrans[1];
  assign word    = haddr[11:2];
  assign aligned = (hsize == 3'b010) & (haddr[1:0] == 2'b00);

  assign is_ctrl   = word == WORD_CTRL;
  assign is_chunk  = word == WORD_CHUNK;
  assign is_status = word == WORD_STATUS;

  for (genvar s = 0; s < SOURCES; s++) begin : g_decode
    assign is_region[s]      = word == WORD_REGION + 10'(s);
    assign is_chunk_count[s] = word == WORD_CHUNK_COUNT + 10'(s);
    assign is_dup_count[s]   = word == WORD_DUP_COUNT + 10'(s);
  end

  assign is_config       = is_ctrl | is_chunk | (|is_region);
  assign is_status_group = is_status | (|is_chunk_count) | (|is_dup_count);
  assign access_error    = ~aligned | ~(is_config | is_status_group) | (is_status_group & hwrite);

  // STATUS is 0, CHUNK_COUNT<s> is 1 + s, DUP_COUNT<s> is 8 + s
  always_comb begin
    status_index = '0;
    for (int s = 0; s < SOURCES; s++) begin
      if (is_chunk_count[s]) begin
        status_index = 4'(1 + s);
      end
      if (is_dup_count[s]) begin
        status_index = 4'(8 + s);
      end
    end
  end

  // ====================================================================
  // Staging registers, no reset
  // ====================================================================

  logic                                write_chunk_q;
  logic [SOURCES-1:0]                  write_region_q;
  logic [3:0]                          chunk_log2_q;
  logic [SOURCES-1:0][OFFSET_BITS-1:0] base_q;
  logic [SOURCES-1:0][2:0]             size_q;
  logic [3:0]                          chunk_log2_next;
  logic [SOURCES-1:0][OFFSET_BITS-1:0] base_next;
  logic [SOURCES-1:0][2:0]             size_next;

  // the data phase of a write commits at the edge that ends it
  assign chunk_log2_next = write_chunk_q ? hwdata[3:0] : chunk_log2_q;

  for (genvar s = 0; s < SOURCES; s++) begin : g_region
    assign base_next[s] = write_region_q[s] ? hwdata[12:0] : base_q[s];
    assign size_next[s] = write_region_q[s] ? hwdata[18:16] : size_q[s];
  end

  always_ff @(posedge hclk) begin
    chunk_log2_q <= chunk_log2_next;
    base_q       <= base_next;
    size_q       <= size_next;
  end

  assign stage_chunk_log2 = chunk_log2_q;
  assign stage_base       = base_q;
  assign stage_size       = size_q;

  // read-back sees a write in its data phase
  logic [31:0] config_read;

  always_comb begin
    config_read = '0;
    if (is_chunk) begin
      config_read[3:0] = chunk_log2_next;
    end
    for (int s = 0; s < SOURCES; s++) begin
      if (is_region[s]) begin
        config_read[12:0]  = base_next[s];
        config_read[18:16] = size_next[s];
      end
    end
  end

  // ====================================================================
  // Transfer control
  // ====================================================================

  typedef enum logic [2:0] {
    IDLE,
    CTRL_WRITE,
    REQUEST,
    HANDSHAKE,
    ERROR
  } state_t;

  state_t      state_q;
  logic        hreadyout_q;
  logic        hresp_q;
  logic [31:0] hrdata_q;
  logic        request_q;
  logic        request_load_q;
  logic [3:0]  request_index_q;

  always_ff @(posedge hclk) begin
    if (fabric_reset) begin
      state_q        <= IDLE;
      hreadyout_q    <= 1'b1;
      hresp_q        <= 1'b0;
      hrdata_q       <= '0;
      request_q      <= 1'b0;
      write_chunk_q  <= 1'b0;
      write_region_q <= '0;
    end else begin
      hrdata_q       <= '0;
      write_chunk_q  <= 1'b0;
      write_region_q <= '0;

      case (state_q)
        IDLE: begin
          hreadyout_q <= 1'b1;
          hresp_q     <= 1'b0;
          if (start) begin
            if (access_error) begin
              state_q     <= ERROR;
              hreadyout_q <= 1'b0;
              hresp_q     <= 1'b1;
            end else if (is_status_group) begin
              state_q     <= REQUEST;
              hreadyout_q <= 1'b0;
            end else if (is_ctrl & hwrite) begin
              state_q     <= CTRL_WRITE;
              hreadyout_q <= 1'b0;
            end else if (hwrite) begin
              write_chunk_q  <= is_chunk;
              write_region_q <= is_region;
            end else begin
              hrdata_q <= config_read;
            end
          end
        end

        // LOAD is known only in the data phase
        CTRL_WRITE: begin
          if (hwdata[0]) begin
            state_q <= REQUEST;
          end else begin
            state_q     <= IDLE;
            hreadyout_q <= 1'b1;
          end
        end

        REQUEST: begin
          if (core_down) begin
            state_q <= ERROR;
            hresp_q <= 1'b1;
          end else if (~acknowledge_sync) begin
            state_q   <= HANDSHAKE;
            request_q <= 1'b1;
          end
        end

        HANDSHAKE: begin
          if (core_down) begin
            state_q   <= ERROR;
            hresp_q   <= 1'b1;
            request_q <= 1'b0;
          end else if (acknowledge_sync) begin
            request_q <= 1'b0;
            if (request_load_q & ~load_accepted) begin
              state_q <= ERROR;
              hresp_q <= 1'b1;
            end else begin
              state_q     <= IDLE;
              hreadyout_q <= 1'b1;
              hrdata_q    <= request_load_q ? 32'h0 : snapshot;
            end
          end
        end

        // ERROR, and any unused code
        default: begin
          state_q     <= IDLE;
          hreadyout_q <= 1'b1;
        end
      endcase
    end
  end

  // Request fields have no reset and change only while the request is
  // low, so a fabric reset never moves them under a core that samples.
  always_ff @(posedge hclk) begin
    if (~fabric_reset & (state_q == IDLE) & start & is_status_group) begin
      request_load_q  <= 1'b0;
      request_index_q <= status_index;
    end else if (~fabric_reset & (state_q == CTRL_WRITE)) begin
      request_load_q  <= 1'b1;
    end
  end

  assign request       = request_q;
  assign request_load  = request_load_q;
  assign request_index = request_index_q;

  logic unused_bits;

  assign unused_bits = ^{htrans[0], hwdata[31:19], hwdata[15:13]};

  assign hreadyout = hreadyout_q | outputs_idle;
  assign hresp     = hresp_q & ~outputs_idle;
  assign hrdata    = hrdata_q & ~{32{outputs_idle}};

endmodule
