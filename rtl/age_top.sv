// ----------------------------------------------------------------------
// age_top.sv         Landing engine top: ingress, spine, drain, AHB
// ----------------------------------------------------------------------
module age_top
  import age_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // receive port 0
  input  logic         rx0_valid,
  input  logic [12:0]  rx0_line,
  input  logic [127:0] rx0_data,
  output logic         rx0_credit,

  // drain port 0
  output logic         drain0_valid,
  output logic [2:0]   drain0_src,
  output logic [12:0]  drain0_line,
  output logic [127:0] drain0_data,
  input  logic         drain0_ready,

  // receive port 1
  input  logic         rx1_valid,
  input  logic [12:0]  rx1_line,
  input  logic [127:0] rx1_data,
  output logic         rx1_credit,

  // drain port 1
  output logic         drain1_valid,
  output logic [2:0]   drain1_src,
  output logic [12:0]  drain1_line,
  output logic [127:0] drain1_data,
  input  logic         drain1_ready,

  // receive port 2
  input  logic         rx2_valid,
  input  logic [12:0]  rx2_line,
  input  logic [127:0] rx2_data,
  output logic         rx2_credit,

  // drain port 2
  output logic         drain2_valid,
  output logic [2:0]   drain2_src,
  output logic [12:0]  drain2_line,
  output logic [127:0] drain2_data,
  input  logic         drain2_ready,

  // receive port 3
  input  logic         rx3_valid,
  input  logic [12:0]  rx3_line,
  input  logic [127:0] rx3_data,
  output logic         rx3_credit,

  // drain port 3
  output logic         drain3_valid,
  output logic [2:0]   drain3_src,
  output logic [12:0]  drain3_line,
  output logic [127:0] drain3_data,
  input  logic         drain3_ready,

  // receive port 4
  input  logic         rx4_valid,
  input  logic [12:0]  rx4_line,
  input  logic [127:0] rx4_data,
  output logic         rx4_credit,

  // drain port 4
  output logic         drain4_valid,
  output logic [2:0]   drain4_src,
  output logic [12:0]  drain4_line,
  output logic [127:0] drain4_data,
  input  logic         drain4_ready,

  // receive port 5
  input  logic         rx5_valid,
  input  logic [12:0]  rx5_line,
  input  logic [127:0] rx5_data,
  output logic         rx5_credit,

  // drain port 5
  output logic         drain5_valid,
  output logic [2:0]   drain5_src,
  output logic [12:0]  drain5_line,
  output logic [127:0] drain5_data,
  input  logic         drain5_ready,

  // receive port 6
  input  logic         rx6_valid,
  input  logic [12:0]  rx6_line,
  input  logic [127:0] rx6_data,
  output logic         rx6_credit,

  // drain port 6
  output logic         drain6_valid,
  output logic [2:0]   drain6_src,
  output logic [12:0]  drain6_line,
  output logic [127:0] drain6_data,
  input  logic         drain6_ready,

  // drain port 7
  output logic         drain7_valid,
  output logic [2:0]   drain7_src,
  output logic [12:0]  drain7_line,
  output logic [127:0] drain7_data,
  input  logic         drain7_ready,

  // AHB-Lite slave
  input  logic         hclk,
  input  logic         hresetn,
  input  logic         hsel,
  input  logic [11:0]  haddr,
  input  logic [1:0]   htrans,
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  input  logic [2:0]   hburst,
  input  logic [3:0]   hprot,
  input  logic         hmastlock,
  input  logic [31:0]  hwdata,
  input  logic         hready,
  output logic [31:0]  hrdata,
  output logic         hreadyout,
  output logic         hresp,

  // scan
  input  logic         scan_en,
  input  logic [67:0]  scan_in,
  output logic [67:0]  scan_out
);

  // ====================================================================
  // Core reset
  // ====================================================================

  // copies: slices 0 to 7, ingress 8 to 14, spine 15, drain 16 to 23,
  // control 24
  localparam int RESET_COPIES = 25;

  logic [RESET_COPIES-1:0] core_rst_n;

  age_reset_sync #(
    .COPIES (RESET_COPIES)
  ) u_core_reset (
    .clk         (clk),
    .rst_n_async (rst_n),
    .rst_n       (core_rst_n)
  );

  // ====================================================================
  // Internal buses
  // ====================================================================

  logic [SOURCES-1:0]                 candidate_valid;
  logic [SOURCES-1:0]                 dispatch_valid;
  logic [SOURCES-1:0][SLICES-1:0]     dispatch_slice;
  logic [SOURCES-1:0][LINE_BITS-1:0]  dispatch_line;
  logic [SOURCES-1:0][DATA_BITS-1:0]  dispatch_data;
  logic [SOURCES-1:0]                 ingress_empty;

  logic [SLICES-1:0][SOURCES-1:0]     bc_valid;
  logic [SOURCES*LINE_BITS-1:0]       bc_line;
  logic [SOURCES*DATA_BITS-1:0]       bc_data;
  logic                               spine_busy;

  logic [SOURCES*LINE_BITS-1:0]       cfg_base;
  logic [SOURCES*7-1:0]               cfg_mask;
  logic [6:0]                         cfg_chunk_mask;
  logic                               cfg_load;

  logic [SLICES-1:0][SOURCES-1:0]     slice_credit_return;
  logic [SOURCES-1:0][SLICES-1:0]     ingress_credit_return;
  logic [SLICES-1:0][SOURCES-1:0]     slice_err_duplicate;
  logic [SLICES-1:0]                  slice_idle;
  logic [SLICES-1:0]                  slice_drain_valid;
  logic [SLICES-1:0][2:0]             slice_drain_src;
  logic [SLICES-1:0][LINE_BITS-1:0]   slice_drain_line;
  logic [SLICES-1:0][DATA_BITS-1:0]   slice_drain_data;
  logic [SLICES-1:0]                  slice_drain_chunk_end;
  logic [SLICES-1:0]                  slice_drain_ready;

  logic [SLICES-1:0]                  station_valid;
  logic [SLICES-1:0][2:0]             station_src;
  logic [SLICES-1:0][LINE_BITS-1:0]   station_line;
  logic [SLICES-1:0][DATA_BITS-1:0]   station_data;
  logic [SLICES-1:0]                  station_chunk_end;
  logic [SLICES-1:0]                  station_ready;
  logic [SLICES-1:0]                  station_empty;
  logic [SLICES-1:0]                  relay_empty;

  logic [SLICES-1:0][LINE_BITS-1:0]   drain_line;
  logic [SLICES-1:0]                  drain_empty;
  logic [SLICES-1:0]                  chunk_valid;
  logic [SLICES-1:0][2:0]             chunk_src;

  logic [SOURCES-1:0][15:0]           chunk_count;
  logic [SOURCES-1:0][15:0]           dup_count;

  // ====================================================================
  // Slice credits, regrouped by source
  // ====================================================================

  for (genvar s = 0; s < SOURCES; s++) begin : g_credit_source
    for (genvar k = 0; k < SLICES; k++) begin : g_credit_slice
      assign ingress_credit_return[s][k] = slice_credit_return[k][s];
    end
  end

  // ====================================================================
  // Ingress units
  // ====================================================================

  age_ingress u_ingress_0 (
    .clk             (clk),
    .rst_n           (core_rst_n[8]),
    .scan_en         (scan_en),
    .rx_valid        (rx0_valid),
    .rx_line         (rx0_line),
    .rx_data         (rx0_data),
    .rx_credit       (rx0_credit),
    .cfg_load        (cfg_load),
    .credit_return   (ingress_credit_return[0]),
    .candidate_valid (candidate_valid[0]),
    .dispatch_valid  (dispatch_valid[0]),
    .dispatch_slice  (dispatch_slice[0]),
    .dispatch_line   (dispatch_line[0]),
    .dispatch_data   (dispatch_data[0]),
    .empty           (ingress_empty[0])
  );

  age_ingress u_ingress_1 (
    .clk             (clk),
    .rst_n           (core_rst_n[9]),
    .scan_en         (scan_en),
    .rx_valid        (rx1_valid),
    .rx_line         (rx1_line),
    .rx_data         (rx1_data),
    .rx_credit       (rx1_credit),
    .cfg_load        (cfg_load),
    .credit_return   (ingress_credit_return[1]),
    .candidate_valid (candidate_valid[1]),
    .dispatch_valid  (dispatch_valid[1]),
    .dispatch_slice  (dispatch_slice[1]),
    .dispatch_line   (dispatch_line[1]),
    .dispatch_data   (dispatch_data[1]),
    .empty           (ingress_empty[1])
  );

  age_ingress u_ingress_2 (
    .clk             (clk),
    .rst_n           (core_rst_n[10]),
    .scan_en         (scan_en),
    .rx_valid        (rx2_valid),
    .rx_line         (rx2_line),
    .rx_data         (rx2_data),
    .rx_credit       (rx2_credit),
    .cfg_load        (cfg_load),
    .credit_return   (ingress_credit_return[2]),
    .candidate_valid (candidate_valid[2]),
    .dispatch_valid  (dispatch_valid[2]),
    .dispatch_slice  (dispatch_slice[2]),
    .dispatch_line   (dispatch_line[2]),
    .dispatch_data   (dispatch_data[2]),
    .empty           (ingress_empty[2])
  );

  age_ingress u_ingress_3 (
    .clk             (clk),
    .rst_n           (core_rst_n[11]),
    .scan_en         (scan_en),
    .rx_valid        (rx3_valid),
    .rx_line         (rx3_line),
    .rx_data         (rx3_data),
    .rx_credit       (rx3_credit),
    .cfg_load        (cfg_load),
    .credit_return   (ingress_credit_return[3]),
    .candidate_valid (candidate_valid[3]),
    .dispatch_valid  (dispatch_valid[3]),
    .dispatch_slice  (dispatch_slice[3]),
    .dispatch_line   (dispatch_line[3]),
    .dispatch_data   (dispatch_data[3]),
    .empty           (ingress_empty[3])
  );

  age_ingress u_ingress_4 (
    .clk             (clk),
    .rst_n           (core_rst_n[12]),
    .scan_en         (scan_en),
    .rx_valid        (rx4_valid),
    .rx_line         (rx4_line),
    .rx_data         (rx4_data),
    .rx_credit       (rx4_credit),
    .cfg_load        (cfg_load),
    .credit_return   (ingress_credit_return[4]),
    .candidate_valid (candidate_valid[4]),
    .dispatch_valid  (dispatch_valid[4]),
    .dispatch_slice  (dispatch_slice[4]),
    .dispatch_line   (dispatch_line[4]),
    .dispatch_data   (dispatch_data[4]),
    .empty           (ingress_empty[4])
  );

  age_ingress u_ingress_5 (
    .clk             (clk),
    .rst_n           (core_rst_n[13]),
    .scan_en         (scan_en),
    .rx_valid        (rx5_valid),
    .rx_line         (rx5_line),
    .rx_data         (rx5_data),
    .rx_credit       (rx5_credit),
    .cfg_load        (cfg_load),
    .credit_return   (ingress_credit_return[5]),
    .candidate_valid (candidate_valid[5]),
    .dispatch_valid  (dispatch_valid[5]),
    .dispatch_slice  (dispatch_slice[5]),
    .dispatch_line   (dispatch_line[5]),
    .dispatch_data   (dispatch_data[5]),
    .empty           (ingress_empty[5])
  );

  age_ingress u_ingress_6 (
    .clk             (clk),
    .rst_n           (core_rst_n[14]),
    .scan_en         (scan_en),
    .rx_valid        (rx6_valid),
    .rx_line         (rx6_line),
    .rx_data         (rx6_data),
    .rx_credit       (rx6_credit),
    .cfg_load        (cfg_load),
    .credit_return   (ingress_credit_return[6]),
    .candidate_valid (candidate_valid[6]),
    .dispatch_valid  (dispatch_valid[6]),
    .dispatch_slice  (dispatch_slice[6]),
    .dispatch_line   (dispatch_line[6]),
    .dispatch_data   (dispatch_data[6]),
    .empty           (ingress_empty[6])
  );

  // ====================================================================
  // Spine station S0
  // ====================================================================

  age_spine_station u_spine_s0 (
    .clk             (clk),
    .rst_n           (core_rst_n[15]),
    .scan_en         (scan_en),
    .candidate_valid (candidate_valid),
    .dispatch_valid  (dispatch_valid),
    .dispatch_slice  (dispatch_slice),
    .dispatch_line   (dispatch_line),
    .dispatch_data   (dispatch_data),
    .bc_valid        (bc_valid),
    .bc_line         (bc_line),
    .bc_data         (bc_data),
    .busy            (spine_busy)
  );

  // ====================================================================
  // Slices
  // ====================================================================

  age_slice u_slice_0 (
    .clk             (clk),
    .rst_n           (core_rst_n[0]),
    .bc_valid        (bc_valid[0]),
    .bc_line         (bc_line),
    .bc_data         (bc_data),
    .cfg_base        (cfg_base),
    .cfg_mask        (cfg_mask),
    .cfg_chunk_mask  (cfg_chunk_mask),
    .cfg_load        (cfg_load),
    .credit_return   (slice_credit_return[0]),
    .err_duplicate   (slice_err_duplicate[0]),
    .idle            (slice_idle[0]),
    .drain_valid     (slice_drain_valid[0]),
    .drain_src       (slice_drain_src[0]),
    .drain_line      (slice_drain_line[0]),
    .drain_data      (slice_drain_data[0]),
    .drain_chunk_end (slice_drain_chunk_end[0]),
    .drain_ready     (slice_drain_ready[0]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[11:4]),
    .scan_out        (scan_out[11:4])
  );

  age_slice u_slice_1 (
    .clk             (clk),
    .rst_n           (core_rst_n[1]),
    .bc_valid        (bc_valid[1]),
    .bc_line         (bc_line),
    .bc_data         (bc_data),
    .cfg_base        (cfg_base),
    .cfg_mask        (cfg_mask),
    .cfg_chunk_mask  (cfg_chunk_mask),
    .cfg_load        (cfg_load),
    .credit_return   (slice_credit_return[1]),
    .err_duplicate   (slice_err_duplicate[1]),
    .idle            (slice_idle[1]),
    .drain_valid     (slice_drain_valid[1]),
    .drain_src       (slice_drain_src[1]),
    .drain_line      (slice_drain_line[1]),
    .drain_data      (slice_drain_data[1]),
    .drain_chunk_end (slice_drain_chunk_end[1]),
    .drain_ready     (slice_drain_ready[1]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[19:12]),
    .scan_out        (scan_out[19:12])
  );

  age_slice u_slice_2 (
    .clk             (clk),
    .rst_n           (core_rst_n[2]),
    .bc_valid        (bc_valid[2]),
    .bc_line         (bc_line),
    .bc_data         (bc_data),
    .cfg_base        (cfg_base),
    .cfg_mask        (cfg_mask),
    .cfg_chunk_mask  (cfg_chunk_mask),
    .cfg_load        (cfg_load),
    .credit_return   (slice_credit_return[2]),
    .err_duplicate   (slice_err_duplicate[2]),
    .idle            (slice_idle[2]),
    .drain_valid     (slice_drain_valid[2]),
    .drain_src       (slice_drain_src[2]),
    .drain_line      (slice_drain_line[2]),
    .drain_data      (slice_drain_data[2]),
    .drain_chunk_end (slice_drain_chunk_end[2]),
    .drain_ready     (slice_drain_ready[2]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[27:20]),
    .scan_out        (scan_out[27:20])
  );

  age_slice u_slice_3 (
    .clk             (clk),
    .rst_n           (core_rst_n[3]),
    .bc_valid        (bc_valid[3]),
    .bc_line         (bc_line),
    .bc_data         (bc_data),
    .cfg_base        (cfg_base),
    .cfg_mask        (cfg_mask),
    .cfg_chunk_mask  (cfg_chunk_mask),
    .cfg_load        (cfg_load),
    .credit_return   (slice_credit_return[3]),
    .err_duplicate   (slice_err_duplicate[3]),
    .idle            (slice_idle[3]),
    .drain_valid     (slice_drain_valid[3]),
    .drain_src       (slice_drain_src[3]),
    .drain_line      (slice_drain_line[3]),
    .drain_data      (slice_drain_data[3]),
    .drain_chunk_end (slice_drain_chunk_end[3]),
    .drain_ready     (slice_drain_ready[3]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[35:28]),
    .scan_out        (scan_out[35:28])
  );

  age_slice u_slice_4 (
    .clk             (clk),
    .rst_n           (core_rst_n[4]),
    .bc_valid        (bc_valid[4]),
    .bc_line         (bc_line),
    .bc_data         (bc_data),
    .cfg_base        (cfg_base),
    .cfg_mask        (cfg_mask),
    .cfg_chunk_mask  (cfg_chunk_mask),
    .cfg_load        (cfg_load),
    .credit_return   (slice_credit_return[4]),
    .err_duplicate   (slice_err_duplicate[4]),
    .idle            (slice_idle[4]),
    .drain_valid     (slice_drain_valid[4]),
    .drain_src       (slice_drain_src[4]),
    .drain_line      (slice_drain_line[4]),
    .drain_data      (slice_drain_data[4]),
    .drain_chunk_end (slice_drain_chunk_end[4]),
    .drain_ready     (slice_drain_ready[4]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[43:36]),
    .scan_out        (scan_out[43:36])
  );

  age_slice u_slice_5 (
    .clk             (clk),
    .rst_n           (core_rst_n[5]),
    .bc_valid        (bc_valid[5]),
    .bc_line         (bc_line),
    .bc_data         (bc_data),
    .cfg_base        (cfg_base),
    .cfg_mask        (cfg_mask),
    .cfg_chunk_mask  (cfg_chunk_mask),
    .cfg_load        (cfg_load),
    .credit_return   (slice_credit_return[5]),
    .err_duplicate   (slice_err_duplicate[5]),
    .idle            (slice_idle[5]),
    .drain_valid     (slice_drain_valid[5]),
    .drain_src       (slice_drain_src[5]),
    .drain_line      (slice_drain_line[5]),
    .drain_data      (slice_drain_data[5]),
    .drain_chunk_end (slice_drain_chunk_end[5]),
    .drain_ready     (slice_drain_ready[5]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[51:44]),
    .scan_out        (scan_out[51:44])
  );

  age_slice u_slice_6 (
    .clk             (clk),
    .rst_n           (core_rst_n[6]),
    .bc_valid        (bc_valid[6]),
    .bc_line         (bc_line),
    .bc_data         (bc_data),
    .cfg_base        (cfg_base),
    .cfg_mask        (cfg_mask),
    .cfg_chunk_mask  (cfg_chunk_mask),
    .cfg_load        (cfg_load),
    .credit_return   (slice_credit_return[6]),
    .err_duplicate   (slice_err_duplicate[6]),
    .idle            (slice_idle[6]),
    .drain_valid     (slice_drain_valid[6]),
    .drain_src       (slice_drain_src[6]),
    .drain_line      (slice_drain_line[6]),
    .drain_data      (slice_drain_data[6]),
    .drain_chunk_end (slice_drain_chunk_end[6]),
    .drain_ready     (slice_drain_ready[6]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[59:52]),
    .scan_out        (scan_out[59:52])
  );

  age_slice u_slice_7 (
    .clk             (clk),
    .rst_n           (core_rst_n[7]),
    .bc_valid        (bc_valid[7]),
    .bc_line         (bc_line),
    .bc_data         (bc_data),
    .cfg_base        (cfg_base),
    .cfg_mask        (cfg_mask),
    .cfg_chunk_mask  (cfg_chunk_mask),
    .cfg_load        (cfg_load),
    .credit_return   (slice_credit_return[7]),
    .err_duplicate   (slice_err_duplicate[7]),
    .idle            (slice_idle[7]),
    .drain_valid     (slice_drain_valid[7]),
    .drain_src       (slice_drain_src[7]),
    .drain_line      (slice_drain_line[7]),
    .drain_data      (slice_drain_data[7]),
    .drain_chunk_end (slice_drain_chunk_end[7]),
    .drain_ready     (slice_drain_ready[7]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[67:60]),
    .scan_out        (scan_out[67:60])
  );

  // ====================================================================
  // Drain relays
  // ====================================================================

  // A set bit puts a relay in the row channel between slice k and its
  // station, which adds one edge to that drain. Drains 3 and 7 come from
  // the top row, three row channels away from the band.
  localparam logic [SLICES-1:0] DRAIN_RELAYS = 8'b1000_1000;

  if (DRAIN_RELAYS[0]) begin : g_relay_0
    age_drain_relay u_drain_relay_0 (
      .clk           (clk),
      .rst_n         (core_rst_n[16]),
      .scan_en       (scan_en),
      .in_valid      (slice_drain_valid[0]),
      .in_src        (slice_drain_src[0]),
      .in_line       (slice_drain_line[0]),
      .in_data       (slice_drain_data[0]),
      .in_chunk_end  (slice_drain_chunk_end[0]),
      .in_ready      (slice_drain_ready[0]),
      .out_valid     (station_valid[0]),
      .out_src       (station_src[0]),
      .out_line      (station_line[0]),
      .out_data      (station_data[0]),
      .out_chunk_end (station_chunk_end[0]),
      .out_ready     (station_ready[0]),
      .empty         (relay_empty[0])
    );
  end else begin : g_direct_0
    assign station_valid[0]     = slice_drain_valid[0];
    assign station_src[0]       = slice_drain_src[0];
    assign station_line[0]      = slice_drain_line[0];
    assign station_data[0]      = slice_drain_data[0];
    assign station_chunk_end[0] = slice_drain_chunk_end[0];
    assign slice_drain_ready[0] = station_ready[0];
    assign relay_empty[0]       = 1'b1;
  end

  if (DRAIN_RELAYS[1]) begin : g_relay_1
    age_drain_relay u_drain_relay_1 (
      .clk           (clk),
      .rst_n         (core_rst_n[17]),
      .scan_en       (scan_en),
      .in_valid      (slice_drain_valid[1]),
      .in_src        (slice_drain_src[1]),
      .in_line       (slice_drain_line[1]),
      .in_data       (slice_drain_data[1]),
      .in_chunk_end  (slice_drain_chunk_end[1]),
      .in_ready      (slice_drain_ready[1]),
      .out_valid     (station_valid[1]),
      .out_src       (station_src[1]),
      .out_line      (station_line[1]),
      .out_data      (station_data[1]),
      .out_chunk_end (station_chunk_end[1]),
      .out_ready     (station_ready[1]),
      .empty         (relay_empty[1])
    );
  end else begin : g_direct_1
    assign station_valid[1]     = slice_drain_valid[1];
    assign station_src[1]       = slice_drain_src[1];
    assign station_line[1]      = slice_drain_line[1];
    assign station_data[1]      = slice_drain_data[1];
    assign station_chunk_end[1] = slice_drain_chunk_end[1];
    assign slice_drain_ready[1] = station_ready[1];
    assign relay_empty[1]       = 1'b1;
  end

  if (DRAIN_RELAYS[2]) begin : g_relay_2
    age_drain_relay u_drain_relay_2 (
      .clk           (clk),
      .rst_n         (core_rst_n[18]),
      .scan_en       (scan_en),
      .in_valid      (slice_drain_valid[2]),
      .in_src        (slice_drain_src[2]),
      .in_line       (slice_drain_line[2]),
      .in_data       (slice_drain_data[2]),
      .in_chunk_end  (slice_drain_chunk_end[2]),
      .in_ready      (slice_drain_ready[2]),
      .out_valid     (station_valid[2]),
      .out_src       (station_src[2]),
      .out_line      (station_line[2]),
      .out_data      (station_data[2]),
      .out_chunk_end (station_chunk_end[2]),
      .out_ready     (station_ready[2]),
      .empty         (relay_empty[2])
    );
  end else begin : g_direct_2
    assign station_valid[2]     = slice_drain_valid[2];
    assign station_src[2]       = slice_drain_src[2];
    assign station_line[2]      = slice_drain_line[2];
    assign station_data[2]      = slice_drain_data[2];
    assign station_chunk_end[2] = slice_drain_chunk_end[2];
    assign slice_drain_ready[2] = station_ready[2];
    assign relay_empty[2]       = 1'b1;
  end

  if (DRAIN_RELAYS[3]) begin : g_relay_3
    age_drain_relay u_drain_relay_3 (
      .clk           (clk),
      .rst_n         (core_rst_n[19]),
      .scan_en       (scan_en),
      .in_valid      (slice_drain_valid[3]),
      .in_src        (slice_drain_src[3]),
      .in_line       (slice_drain_line[3]),
      .in_data       (slice_drain_data[3]),
      .in_chunk_end  (slice_drain_chunk_end[3]),
      .in_ready      (slice_drain_ready[3]),
      .out_valid     (station_valid[3]),
      .out_src       (station_src[3]),
      .out_line      (station_line[3]),
      .out_data      (station_data[3]),
      .out_chunk_end (station_chunk_end[3]),
      .out_ready     (station_ready[3]),
      .empty         (relay_empty[3])
    );
  end else begin : g_direct_3
    assign station_valid[3]     = slice_drain_valid[3];
    assign station_src[3]       = slice_drain_src[3];
    assign station_line[3]      = slice_drain_line[3];
    assign station_data[3]      = slice_drain_data[3];
    assign station_chunk_end[3] = slice_drain_chunk_end[3];
    assign slice_drain_ready[3] = station_ready[3];
    assign relay_empty[3]       = 1'b1;
  end

  if (DRAIN_RELAYS[4]) begin : g_relay_4
    age_drain_relay u_drain_relay_4 (
      .clk           (clk),
      .rst_n         (core_rst_n[20]),
      .scan_en       (scan_en),
      .in_valid      (slice_drain_valid[4]),
      .in_src        (slice_drain_src[4]),
      .in_line       (slice_drain_line[4]),
      .in_data       (slice_drain_data[4]),
      .in_chunk_end  (slice_drain_chunk_end[4]),
      .in_ready      (slice_drain_ready[4]),
      .out_valid     (station_valid[4]),
      .out_src       (station_src[4]),
      .out_line      (station_line[4]),
      .out_data      (station_data[4]),
      .out_chunk_end (station_chunk_end[4]),
      .out_ready     (station_ready[4]),
      .empty         (relay_empty[4])
    );
  end else begin : g_direct_4
    assign station_valid[4]     = slice_drain_valid[4];
    assign station_src[4]       = slice_drain_src[4];
    assign station_line[4]      = slice_drain_line[4];
    assign station_data[4]      = slice_drain_data[4];
    assign station_chunk_end[4] = slice_drain_chunk_end[4];
    assign slice_drain_ready[4] = station_ready[4];
    assign relay_empty[4]       = 1'b1;
  end

  if (DRAIN_RELAYS[5]) begin : g_relay_5
    age_drain_relay u_drain_relay_5 (
      .clk           (clk),
      .rst_n         (core_rst_n[21]),
      .scan_en       (scan_en),
      .in_valid      (slice_drain_valid[5]),
      .in_src        (slice_drain_src[5]),
      .in_line       (slice_drain_line[5]),
      .in_data       (slice_drain_data[5]),
      .in_chunk_end  (slice_drain_chunk_end[5]),
      .in_ready      (slice_drain_ready[5]),
      .out_valid     (station_valid[5]),
      .out_src       (station_src[5]),
      .out_line      (station_line[5]),
      .out_data      (station_data[5]),
      .out_chunk_end (station_chunk_end[5]),
      .out_ready     (station_ready[5]),
      .empty         (relay_empty[5])
    );
  end else begin : g_direct_5
    assign station_valid[5]     = slice_drain_valid[5];
    assign station_src[5]       = slice_drain_src[5];
    assign station_line[5]      = slice_drain_line[5];
    assign station_data[5]      = slice_drain_data[5];
    assign station_chunk_end[5] = slice_drain_chunk_end[5];
    assign slice_drain_ready[5] = station_ready[5];
    assign relay_empty[5]       = 1'b1;
  end

  if (DRAIN_RELAYS[6]) begin : g_relay_6
    age_drain_relay u_drain_relay_6 (
      .clk           (clk),
      .rst_n         (core_rst_n[22]),
      .scan_en       (scan_en),
      .in_valid      (slice_drain_valid[6]),
      .in_src        (slice_drain_src[6]),
      .in_line       (slice_drain_line[6]),
      .in_data       (slice_drain_data[6]),
      .in_chunk_end  (slice_drain_chunk_end[6]),
      .in_ready      (slice_drain_ready[6]),
      .out_valid     (station_valid[6]),
      .out_src       (station_src[6]),
      .out_line      (station_line[6]),
      .out_data      (station_data[6]),
      .out_chunk_end (station_chunk_end[6]),
      .out_ready     (station_ready[6]),
      .empty         (relay_empty[6])
    );
  end else begin : g_direct_6
    assign station_valid[6]     = slice_drain_valid[6];
    assign station_src[6]       = slice_drain_src[6];
    assign station_line[6]      = slice_drain_line[6];
    assign station_data[6]      = slice_drain_data[6];
    assign station_chunk_end[6] = slice_drain_chunk_end[6];
    assign slice_drain_ready[6] = station_ready[6];
    assign relay_empty[6]       = 1'b1;
  end

  if (DRAIN_RELAYS[7]) begin : g_relay_7
    age_drain_relay u_drain_relay_7 (
      .clk           (clk),
      .rst_n         (core_rst_n[23]),
      .scan_en       (scan_en),
      .in_valid      (slice_drain_valid[7]),
      .in_src        (slice_drain_src[7]),
      .in_line       (slice_drain_line[7]),
      .in_data       (slice_drain_data[7]),
      .in_chunk_end  (slice_drain_chunk_end[7]),
      .in_ready      (slice_drain_ready[7]),
      .out_valid     (station_valid[7]),
      .out_src       (station_src[7]),
      .out_line      (station_line[7]),
      .out_data      (station_data[7]),
      .out_chunk_end (station_chunk_end[7]),
      .out_ready     (station_ready[7]),
      .empty         (relay_empty[7])
    );
  end else begin : g_direct_7
    assign station_valid[7]     = slice_drain_valid[7];
    assign station_src[7]       = slice_drain_src[7];
    assign station_line[7]      = slice_drain_line[7];
    assign station_data[7]      = slice_drain_data[7];
    assign station_chunk_end[7] = slice_drain_chunk_end[7];
    assign slice_drain_ready[7] = station_ready[7];
    assign relay_empty[7]       = 1'b1;
  end

  // ====================================================================
  // Drain stations
  // ====================================================================

  age_drain_station u_drain_0 (
    .clk             (clk),
    .rst_n           (core_rst_n[16]),
    .scan_en         (scan_en),
    .slice_valid     (station_valid[0]),
    .slice_src       (station_src[0]),
    .slice_line      (station_line[0]),
    .slice_data      (station_data[0]),
    .slice_chunk_end (station_chunk_end[0]),
    .slice_ready     (station_ready[0]),
    .drain_valid     (drain0_valid),
    .drain_src       (drain0_src),
    .drain_line      (drain_line[0]),
    .drain_data      (drain0_data),
    .drain_ready     (drain0_ready),
    .chunk_valid     (chunk_valid[0]),
    .chunk_src       (chunk_src[0]),
    .empty           (station_empty[0])
  );

  age_drain_station u_drain_1 (
    .clk             (clk),
    .rst_n           (core_rst_n[17]),
    .scan_en         (scan_en),
    .slice_valid     (station_valid[1]),
    .slice_src       (station_src[1]),
    .slice_line      (station_line[1]),
    .slice_data      (station_data[1]),
    .slice_chunk_end (station_chunk_end[1]),
    .slice_ready     (station_ready[1]),
    .drain_valid     (drain1_valid),
    .drain_src       (drain1_src),
    .drain_line      (drain_line[1]),
    .drain_data      (drain1_data),
    .drain_ready     (drain1_ready),
    .chunk_valid     (chunk_valid[1]),
    .chunk_src       (chunk_src[1]),
    .empty           (station_empty[1])
  );

  age_drain_station u_drain_2 (
    .clk             (clk),
    .rst_n           (core_rst_n[18]),
    .scan_en         (scan_en),
    .slice_valid     (station_valid[2]),
    .slice_src       (station_src[2]),
    .slice_line      (station_line[2]),
    .slice_data      (station_data[2]),
    .slice_chunk_end (station_chunk_end[2]),
    .slice_ready     (station_ready[2]),
    .drain_valid     (drain2_valid),
    .drain_src       (drain2_src),
    .drain_line      (drain_line[2]),
    .drain_data      (drain2_data),
    .drain_ready     (drain2_ready),
    .chunk_valid     (chunk_valid[2]),
    .chunk_src       (chunk_src[2]),
    .empty           (station_empty[2])
  );

  age_drain_station u_drain_3 (
    .clk             (clk),
    .rst_n           (core_rst_n[19]),
    .scan_en         (scan_en),
    .slice_valid     (station_valid[3]),
    .slice_src       (station_src[3]),
    .slice_line      (station_line[3]),
    .slice_data      (station_data[3]),
    .slice_chunk_end (station_chunk_end[3]),
    .slice_ready     (station_ready[3]),
    .drain_valid     (drain3_valid),
    .drain_src       (drain3_src),
    .drain_line      (drain_line[3]),
    .drain_data      (drain3_data),
    .drain_ready     (drain3_ready),
    .chunk_valid     (chunk_valid[3]),
    .chunk_src       (chunk_src[3]),
    .empty           (station_empty[3])
  );

  age_drain_station u_drain_4 (
    .clk             (clk),
    .rst_n           (core_rst_n[20]),
    .scan_en         (scan_en),
    .slice_valid     (station_valid[4]),
    .slice_src       (station_src[4]),
    .slice_line      (station_line[4]),
    .slice_data      (station_data[4]),
    .slice_chunk_end (station_chunk_end[4]),
    .slice_ready     (station_ready[4]),
    .drain_valid     (drain4_valid),
    .drain_src       (drain4_src),
    .drain_line      (drain_line[4]),
    .drain_data      (drain4_data),
    .drain_ready     (drain4_ready),
    .chunk_valid     (chunk_valid[4]),
    .chunk_src       (chunk_src[4]),
    .empty           (station_empty[4])
  );

  age_drain_station u_drain_5 (
    .clk             (clk),
    .rst_n           (core_rst_n[21]),
    .scan_en         (scan_en),
    .slice_valid     (station_valid[5]),
    .slice_src       (station_src[5]),
    .slice_line      (station_line[5]),
    .slice_data      (station_data[5]),
    .slice_chunk_end (station_chunk_end[5]),
    .slice_ready     (station_ready[5]),
    .drain_valid     (drain5_valid),
    .drain_src       (drain5_src),
    .drain_line      (drain_line[5]),
    .drain_data      (drain5_data),
    .drain_ready     (drain5_ready),
    .chunk_valid     (chunk_valid[5]),
    .chunk_src       (chunk_src[5]),
    .empty           (station_empty[5])
  );

  age_drain_station u_drain_6 (
    .clk             (clk),
    .rst_n           (core_rst_n[22]),
    .scan_en         (scan_en),
    .slice_valid     (station_valid[6]),
    .slice_src       (station_src[6]),
    .slice_line      (station_line[6]),
    .slice_data      (station_data[6]),
    .slice_chunk_end (station_chunk_end[6]),
    .slice_ready     (station_ready[6]),
    .drain_valid     (drain6_valid),
    .drain_src       (drain6_src),
    .drain_line      (drain_line[6]),
    .drain_data      (drain6_data),
    .drain_ready     (drain6_ready),
    .chunk_valid     (chunk_valid[6]),
    .chunk_src       (chunk_src[6]),
    .empty           (station_empty[6])
  );

  age_drain_station u_drain_7 (
    .clk             (clk),
    .rst_n           (core_rst_n[23]),
    .scan_en         (scan_en),
    .slice_valid     (station_valid[7]),
    .slice_src       (station_src[7]),
    .slice_line      (station_line[7]),
    .slice_data      (station_data[7]),
    .slice_chunk_end (station_chunk_end[7]),
    .slice_ready     (station_ready[7]),
    .drain_valid     (drain7_valid),
    .drain_src       (drain7_src),
    .drain_line      (drain_line[7]),
    .drain_data      (drain7_data),
    .drain_ready     (drain7_ready),
    .chunk_valid     (chunk_valid[7]),
    .chunk_src       (chunk_src[7]),
    .empty           (station_empty[7])
  );

  // A load must wait for a line held in a relay as well.
  assign drain_empty = station_empty & relay_empty;

  // the offset of a drain line carries its slice in bits [2:0]
  assign drain0_line = {drain_line[0], 3'd0};
  assign drain1_line = {drain_line[1], 3'd1};
  assign drain2_line = {drain_line[2], 3'd2};
  assign drain3_line = {drain_line[3], 3'd3};
  assign drain4_line = {drain_line[4], 3'd4};
  assign drain5_line = {drain_line[5], 3'd5};
  assign drain6_line = {drain_line[6], 3'd6};
  assign drain7_line = {drain_line[7], 3'd7};

  // ====================================================================
  // Chunk and duplicate counts
  // ====================================================================

  age_chunk_tracker u_chunk_tracker (
    .clk          (clk),
    .rst_n        (core_rst_n[24]),
    .clear        (cfg_load),
    .report_valid (chunk_valid),
    .report_src   (chunk_src),
    .chunk_count  (chunk_count)
  );

  age_dup_counter u_dup_counter (
    .clk           (clk),
    .rst_n         (core_rst_n[24]),
    .clear         (cfg_load),
    .err_duplicate (slice_err_duplicate),
    .dup_count     (dup_count)
  );

  // ====================================================================
  // Configuration and status crossing
  // ====================================================================

  logic                                request;
  logic                                request_load;
  logic [3:0]                          request_index;
  logic [3:0]                          stage_chunk_log2;
  logic [SOURCES-1:0][OFFSET_BITS-1:0] stage_base;
  logic [SOURCES-1:0][2:0]             stage_size;
  logic                                acknowledge;
  logic                                load_accepted;
  logic [31:0]                         snapshot;
  logic                                core_running;

  age_config_sync u_config_sync (
    .clk              (clk),
    .rst_n            (core_rst_n[24]),
    .request          (request),
    .request_load     (request_load),
    .request_index    (request_index),
    .stage_chunk_log2 (stage_chunk_log2),
    .stage_base       (stage_base),
    .stage_size       (stage_size),
    .acknowledge      (acknowledge),
    .load_accepted    (load_accepted),
    .snapshot         (snapshot),
    .running          (core_running),
    .ingress_empty    (ingress_empty),
    .spine_busy       (spine_busy),
    .slice_idle       (slice_idle),
    .drain_empty      (drain_empty),
    .chunk_count      (chunk_count),
    .dup_count        (dup_count),
    .cfg_base         (cfg_base),
    .cfg_mask         (cfg_mask),
    .cfg_chunk_mask   (cfg_chunk_mask),
    .cfg_load         (cfg_load)
  );

  // ====================================================================
  // AHB-Lite slave
  // ====================================================================

  age_ahb_slave u_ahb_slave (
    .hclk             (hclk),
    .hresetn          (hresetn),
    .hsel             (hsel),
    .haddr            (haddr),
    .htrans           (htrans),
    .hwrite           (hwrite),
    .hsize            (hsize),
    .hwdata           (hwdata),
    .hready           (hready),
    .hrdata           (hrdata),
    .hreadyout        (hreadyout),
    .hresp            (hresp),
    .core_rst_n       (rst_n),
    .core_running     (core_running),
    .acknowledge      (acknowledge),
    .load_accepted    (load_accepted),
    .snapshot         (snapshot),
    .request          (request),
    .request_load     (request_load),
    .request_index    (request_index),
    .stage_chunk_log2 (stage_chunk_log2),
    .stage_base       (stage_base),
    .stage_size       (stage_size)
  );

  // ====================================================================
  // Scan and unused inputs
  // ====================================================================

  // the top's own chains are stitched after synthesis
  assign scan_out[3:0] = '0;

  logic unused_inputs;

  assign unused_inputs = ^{hburst, hprot, hmastlock, scan_in[3:0]};

endmodule
