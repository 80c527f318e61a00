// ----------------------------------------------------------------------
// age_latency_tb.sv  Write, credit and drain latency of age_top
// ----------------------------------------------------------------------
`timescale 1ns/1ps

module age_latency_tb;
  import age_ref_pkg::*;

  localparam real HCLK_NS       = 2.0;
  localparam real HCLK_START_NS = 0.377;
  localparam int  BANKS         = 4;
  localparam int  TIMEOUT       = 40;

  real clk_ns;
  int  failures;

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
  logic [2:0]         hburst    = 3'd0;
  logic [3:0]         hprot     = 4'd0;
  logic               hmastlock = 1'b0;
  logic [31:0]        hwdata;
  wire                hready;
  wire  [31:0]        hrdata;
  wire                hreadyout;
  wire                hresp;

  logic               scan_en = 1'b0;
  logic [67:0]        scan_in = '0;
  wire  [67:0]        scan_out;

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
  // Watched points inside the design
  // ------------------------------------------------------------------
  // SRAM writes, by slice and bank
  wire [BANKS-1:0] bank_write [SLICES];
  assign bank_write[0][0] = dut.u_slice_0.u_bank_0.u_ram.ce_in & dut.u_slice_0.u_bank_0.u_ram.we_in;
  assign bank_write[0][1] = dut.u_slice_0.u_bank_1.u_ram.ce_in & dut.u_slice_0.u_bank_1.u_ram.we_in;
  assign bank_write[0][2] = dut.u_slice_0.u_bank_2.u_ram.ce_in & dut.u_slice_0.u_bank_2.u_ram.we_in;
  assign bank_write[0][3] = dut.u_slice_0.u_bank_3.u_ram.ce_in & dut.u_slice_0.u_bank_3.u_ram.we_in;
  assign bank_write[1][0] = dut.u_slice_1.u_bank_0.u_ram.ce_in & dut.u_slice_1.u_bank_0.u_ram.we_in;
  assign bank_write[1][1] = dut.u_slice_1.u_bank_1.u_ram.ce_in & dut.u_slice_1.u_bank_1.u_ram.we_in;
  assign bank_write[1][2] = dut.u_slice_1.u_bank_2.u_ram.ce_in & dut.u_slice_1.u_bank_2.u_ram.we_in;
  assign bank_write[1][3] = dut.u_slice_1.u_bank_3.u_ram.ce_in & dut.u_slice_1.u_bank_3.u_ram.we_in;
  assign bank_write[2][0] = dut.u_slice_2.u_bank_0.u_ram.ce_in & dut.u_slice_2.u_bank_0.u_ram.we_in;
  assign bank_write[2][1] = dut.u_slice_2.u_bank_1.u_ram.ce_in & dut.u_slice_2.u_bank_1.u_ram.we_in;
  assign bank_write[2][2] = dut.u_slice_2.u_bank_2.u_ram.ce_in & dut.u_slice_2.u_bank_2.u_ram.we_in;
  assign bank_write[2][3] = dut.u_slice_2.u_bank_3.u_ram.ce_in & dut.u_slice_2.u_bank_3.u_ram.we_in;
  assign bank_write[3][0] = dut.u_slice_3.u_bank_0.u_ram.ce_in & dut.u_slice_3.u_bank_0.u_ram.we_in;
  assign bank_write[3][1] = dut.u_slice_3.u_bank_1.u_ram.ce_in & dut.u_slice_3.u_bank_1.u_ram.we_in;
  assign bank_write[3][2] = dut.u_slice_3.u_bank_2.u_ram.ce_in & dut.u_slice_3.u_bank_2.u_ram.we_in;
  assign bank_write[3][3] = dut.u_slice_3.u_bank_3.u_ram.ce_in & dut.u_slice_3.u_bank_3.u_ram.we_in;
  assign bank_write[4][0] = dut.u_slice_4.u_bank_0.u_ram.ce_in & dut.u_slice_4.u_bank_0.u_ram.we_in;
  assign bank_write[4][1] = dut.u_slice_4.u_bank_1.u_ram.ce_in & dut.u_slice_4.u_bank_1.u_ram.we_in;
  assign bank_write[4][2] = dut.u_slice_4.u_bank_2.u_ram.ce_in & dut.u_slice_4.u_bank_2.u_ram.we_in;
  assign bank_write[4][3] = dut.u_slice_4.u_bank_3.u_ram.ce_in & dut.u_slice_4.u_bank_3.u_ram.we_in;
  assign bank_write[5][0] = dut.u_slice_5.u_bank_0.u_ram.ce_in & dut.u_slice_5.u_bank_0.u_ram.we_in;
  assign bank_write[5][1] = dut.u_slice_5.u_bank_1.u_ram.ce_in & dut.u_slice_5.u_bank_1.u_ram.we_in;
  assign bank_write[5][2] = dut.u_slice_5.u_bank_2.u_ram.ce_in & dut.u_slice_5.u_bank_2.u_ram.we_in;
  assign bank_write[5][3] = dut.u_slice_5.u_bank_3.u_ram.ce_in & dut.u_slice_5.u_bank_3.u_ram.we_in;
  assign bank_write[6][0] = dut.u_slice_6.u_bank_0.u_ram.ce_in & dut.u_slice_6.u_bank_0.u_ram.we_in;
  assign bank_write[6][1] = dut.u_slice_6.u_bank_1.u_ram.ce_in & dut.u_slice_6.u_bank_1.u_ram.we_in;
  assign bank_write[6][2] = dut.u_slice_6.u_bank_2.u_ram.ce_in & dut.u_slice_6.u_bank_2.u_ram.we_in;
  assign bank_write[6][3] = dut.u_slice_6.u_bank_3.u_ram.ce_in & dut.u_slice_6.u_bank_3.u_ram.we_in;
  assign bank_write[7][0] = dut.u_slice_7.u_bank_0.u_ram.ce_in & dut.u_slice_7.u_bank_0.u_ram.we_in;
  assign bank_write[7][1] = dut.u_slice_7.u_bank_1.u_ram.ce_in & dut.u_slice_7.u_bank_1.u_ram.we_in;
  assign bank_write[7][2] = dut.u_slice_7.u_bank_2.u_ram.ce_in & dut.u_slice_7.u_bank_2.u_ram.we_in;
  assign bank_write[7][3] = dut.u_slice_7.u_bank_3.u_ram.ce_in & dut.u_slice_7.u_bank_3.u_ram.we_in;

  // SRAM reads, by slice and bank
  wire [BANKS-1:0] bank_read [SLICES];
  assign bank_read[0][0] = dut.u_slice_0.u_bank_0.u_ram.ce_in & ~dut.u_slice_0.u_bank_0.u_ram.we_in;
  assign bank_read[0][1] = dut.u_slice_0.u_bank_1.u_ram.ce_in & ~dut.u_slice_0.u_bank_1.u_ram.we_in;
  assign bank_read[0][2] = dut.u_slice_0.u_bank_2.u_ram.ce_in & ~dut.u_slice_0.u_bank_2.u_ram.we_in;
  assign bank_read[0][3] = dut.u_slice_0.u_bank_3.u_ram.ce_in & ~dut.u_slice_0.u_bank_3.u_ram.we_in;
  assign bank_read[1][0] = dut.u_slice_1.u_bank_0.u_ram.ce_in & ~dut.u_slice_1.u_bank_0.u_ram.we_in;
  assign bank_read[1][1] = dut.u_slice_1.u_bank_1.u_ram.ce_in & ~dut.u_slice_1.u_bank_1.u_ram.we_in;
  assign bank_read[1][2] = dut.u_slice_1.u_bank_2.u_ram.ce_in & ~dut.u_slice_1.u_bank_2.u_ram.we_in;
  assign bank_read[1][3] = dut.u_slice_1.u_bank_3.u_ram.ce_in & ~dut.u_slice_1.u_bank_3.u_ram.we_in;
  assign bank_read[2][0] = dut.u_slice_2.u_bank_0.u_ram.ce_in & ~dut.u_slice_2.u_bank_0.u_ram.we_in;
  assign bank_read[2][1] = dut.u_slice_2.u_bank_1.u_ram.ce_in & ~dut.u_slice_2.u_bank_1.u_ram.we_in;
  assign bank_read[2][2] = dut.u_slice_2.u_bank_2.u_ram.ce_in & ~dut.u_slice_2.u_bank_2.u_ram.we_in;
  assign bank_read[2][3] = dut.u_slice_2.u_bank_3.u_ram.ce_in & ~dut.u_slice_2.u_bank_3.u_ram.we_in;
  assign bank_read[3][0] = dut.u_slice_3.u_bank_0.u_ram.ce_in & ~dut.u_slice_3.u_bank_0.u_ram.we_in;
  assign bank_read[3][1] = dut.u_slice_3.u_bank_1.u_ram.ce_in & ~dut.u_slice_3.u_bank_1.u_ram.we_in;
  assign bank_read[3][2] = dut.u_slice_3.u_bank_2.u_ram.ce_in & ~dut.u_slice_3.u_bank_2.u_ram.we_in;
  assign bank_read[3][3] = dut.u_slice_3.u_bank_3.u_ram.ce_in & ~dut.u_slice_3.u_bank_3.u_ram.we_in;
  assign bank_read[4][0] = dut.u_slice_4.u_bank_0.u_ram.ce_in & ~dut.u_slice_4.u_bank_0.u_ram.we_in;
  assign bank_read[4][1] = dut.u_slice_4.u_bank_1.u_ram.ce_in & ~dut.u_slice_4.u_bank_1.u_ram.we_in;
  assign bank_read[4][2] = dut.u_slice_4.u_bank_2.u_ram.ce_in & ~dut.u_slice_4.u_bank_2.u_ram.we_in;
  assign bank_read[4][3] = dut.u_slice_4.u_bank_3.u_ram.ce_in & ~dut.u_slice_4.u_bank_3.u_ram.we_in;
  assign bank_read[5][0] = dut.u_slice_5.u_bank_0.u_ram.ce_in & ~dut.u_slice_5.u_bank_0.u_ram.we_in;
  assign bank_read[5][1] = dut.u_slice_5.u_bank_1.u_ram.ce_in & ~dut.u_slice_5.u_bank_1.u_ram.we_in;
  assign bank_read[5][2] = dut.u_slice_5.u_bank_2.u_ram.ce_in & ~dut.u_slice_5.u_bank_2.u_ram.we_in;
  assign bank_read[5][3] = dut.u_slice_5.u_bank_3.u_ram.ce_in & ~dut.u_slice_5.u_bank_3.u_ram.we_in;
  assign bank_read[6][0] = dut.u_slice_6.u_bank_0.u_ram.ce_in & ~dut.u_slice_6.u_bank_0.u_ram.we_in;
  assign bank_read[6][1] = dut.u_slice_6.u_bank_1.u_ram.ce_in & ~dut.u_slice_6.u_bank_1.u_ram.we_in;
  assign bank_read[6][2] = dut.u_slice_6.u_bank_2.u_ram.ce_in & ~dut.u_slice_6.u_bank_2.u_ram.we_in;
  assign bank_read[6][3] = dut.u_slice_6.u_bank_3.u_ram.ce_in & ~dut.u_slice_6.u_bank_3.u_ram.we_in;
  assign bank_read[7][0] = dut.u_slice_7.u_bank_0.u_ram.ce_in & ~dut.u_slice_7.u_bank_0.u_ram.we_in;
  assign bank_read[7][1] = dut.u_slice_7.u_bank_1.u_ram.ce_in & ~dut.u_slice_7.u_bank_1.u_ram.we_in;
  assign bank_read[7][2] = dut.u_slice_7.u_bank_2.u_ram.ce_in & ~dut.u_slice_7.u_bank_2.u_ram.we_in;
  assign bank_read[7][3] = dut.u_slice_7.u_bank_3.u_ram.ce_in & ~dut.u_slice_7.u_bank_3.u_ram.we_in;

  // per-slice credit counters of each ingress unit
  wire [63:0] credit_state [SOURCES];
  assign credit_state[0] = 64'(dut.u_ingress_0.credit_count_q);
  assign credit_state[1] = 64'(dut.u_ingress_1.credit_count_q);
  assign credit_state[2] = 64'(dut.u_ingress_2.credit_count_q);
  assign credit_state[3] = 64'(dut.u_ingress_3.credit_count_q);
  assign credit_state[4] = 64'(dut.u_ingress_4.credit_count_q);
  assign credit_state[5] = 64'(dut.u_ingress_5.credit_count_q);
  assign credit_state[6] = 64'(dut.u_ingress_6.credit_count_q);

  // ------------------------------------------------------------------
  // Edge count and counter samples
  // ------------------------------------------------------------------
  // Both are read at the falling edge, so a change is dated by the rising
  // edge that made it, and enables seen there are taken at the next one.
  int        edge_count;
  bit [63:0] credit_seen [SOURCES];
  int        credit_edge [SOURCES];
  int        read_edge   [SLICES];
  int        valid_edge  [SLICES];

  always @(posedge clk)
    edge_count++;

  always @(negedge clk) begin
    for (int s = 0; s < SOURCES; s++) begin
      if (credit_state[s] !== credit_seen[s])
        credit_edge[s] = edge_count;
      credit_seen[s] = credit_state[s];
    end
  end

  // First SRAM read and first drain valid of each slice since cleared.
  // A read is issued at the edge that drives its enables onto the SRAM
  // pins, one edge before the macro samples them, which is where the
  // specification counts the drain latency from.
  always @(negedge clk) begin
    for (int k = 0; k < SLICES; k++) begin
      if (read_edge[k] < 0 && bank_read[k] != '0)
        read_edge[k] = edge_count;
      if (valid_edge[k] < 0 && drain_valid[k] === 1'b1)
        valid_edge[k] = edge_count;
    end
  end

  // ------------------------------------------------------------------
  // AHB-Lite write, one transfer at a time
  // ------------------------------------------------------------------
  task automatic ahb_write(bit [11:0] addr, bit [31:0] data);
    int waits;
    @(posedge hclk);
    hsel   <= 1'b1;
    htrans <= 2'b10;
    haddr  <= addr;
    hwrite <= 1'b1;
    hsize  <= 3'd2;
    @(posedge hclk);
    while (hreadyout !== 1'b1)
      @(posedge hclk);
    hsel   <= 1'b0;
    htrans <= 2'b00;
    hwdata <= data;
    waits = 0;
    @(posedge hclk);
    while (hreadyout !== 1'b1 && waits < 100) begin
      waits++;
      @(posedge hclk);
    end
    if (hresp !== 1'b0) begin
      failures++;
      $display("BENCH FAIL write 0x%03h ended with hresp %b", addr, hresp);
    end
  endtask

  // ------------------------------------------------------------------
  // One flit, alone in the engine
  // ------------------------------------------------------------------
  task automatic measure(int source, int offset, output int write_edges, output int credit_edges,
                         output int drain_edges, output int pin_edges);
    int slice;
    int start;
    int written;
    slice        = offset % SLICES;
    write_edges  = -1;
    credit_edges = -1;
    drain_edges  = -1;
    pin_edges    = -1;

    // flit at the pin from this falling edge, taken at edge 1
    @(negedge clk);
    start = edge_count;
    rx_valid[source] = 1'b1;
    rx_line[source]  = 13'(offset);
    rx_data[source]  = {4{32'(offset) ^ 32'h5a5a_0000}};
    @(negedge clk);
    rx_valid[source] = 1'b0;

    // SRAM write at the edge that samples the enables
    while (bank_write[slice] == '0 && edge_count - start < TIMEOUT)
      @(negedge clk);
    if (bank_write[slice] == '0)
      return;
    written     = edge_count + 1;
    write_edges = written - start;
    read_edge[slice]  = -1;
    valid_edge[slice] = -1;

    // first counter change after the write
    while (credit_edge[source] <= written && edge_count - written < TIMEOUT)
      @(posedge clk);
    if (credit_edge[source] > written)
      credit_edges = credit_edge[source] - written;

    // The line is alone and the drain ready, so the first read after the
    // write is its own and it is valid at the port for one cycle.
    while (valid_edge[slice] < 0 && edge_count - written < TIMEOUT)
      @(posedge clk);
    if (read_edge[slice] >= 0 && valid_edge[slice] > read_edge[slice]) begin
      drain_edges = valid_edge[slice] - read_edge[slice];
      pin_edges   = valid_edge[slice] - start;
    end
    repeat (12) @(posedge clk);
  endtask

  // ------------------------------------------------------------------
  // Start
  // ------------------------------------------------------------------
  initial begin : main
    int write_worst;
    int credit_worst;
    int slice_worst [SLICES];
    int drain_low   [SLICES];
    int drain_high  [SLICES];
    int pin_low     [SLICES];
    int pin_high    [SLICES];
    if (!$value$plusargs("period_ns=%f", clk_ns))
      clk_ns = 0.943;
    rx_valid    = '0;
    drain_ready = '1;
    hsel        = 1'b0;
    htrans      = 2'b00;
    haddr       = 12'h0;
    hwrite      = 1'b0;
    hsize       = 3'd2;
    hwdata      = 32'h0;
    for (int s = 0; s < SOURCES; s++) begin
      rx_line[s]     = 13'h0;
      rx_data[s]     = '0;
      credit_seen[s] = '0;
      credit_edge[s] = -1;
    end
    for (int k = 0; k < SLICES; k++) begin
      read_edge[k]  = -1;
      valid_edge[k] = -1;
    end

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

    // resets, regions of 1,024 lines, LOAD
    repeat (5) @(posedge hclk);
    hresetn <= 1'b1;
    repeat (6) @(posedge clk);
    #(clk_ns * 0.43 * 1ns);
    rst_n = 1'b1;
    repeat (CORE_TAIL_CYCLES + 4) @(posedge clk);
    for (int s = 0; s < SOURCES; s++)
      ahb_write(ADDR_REGION + 12'(4 * s), (32'd5 << 16) | 32'(1024 * s));
    ahb_write(ADDR_CHUNK, 32'd6);
    ahb_write(ADDR_CTRL, 32'h1);
    repeat (20) @(posedge clk);

    // every source into every slice
    write_worst  = 0;
    credit_worst = 0;
    for (int k = 0; k < SLICES; k++) begin
      slice_worst[k] = 0;
      drain_low[k]   = TIMEOUT;
      drain_high[k]  = 0;
      pin_low[k]     = TIMEOUT;
      pin_high[k]    = 0;
    end
    for (int s = 0; s < SOURCES; s++) begin
      for (int o = 0; o < SLICES; o++) begin
        int write_edges;
        int credit_edges;
        int drain_edges;
        int pin_edges;
        measure(s, o, write_edges, credit_edges, drain_edges, pin_edges);
        if (write_edges < 0 || credit_edges < 0 || drain_edges < 0) begin
          failures++;
          $display("BENCH FAIL source %0d offset %0d: write after %0d edges, credit after %0d, drain after %0d",
                   s, o, write_edges, credit_edges, drain_edges);
        end
        if (drain_edges >= 0) begin
          drain_low[o]  = drain_edges < drain_low[o] ? drain_edges : drain_low[o];
          drain_high[o] = drain_edges > drain_high[o] ? drain_edges : drain_high[o];
          pin_low[o]    = pin_edges < pin_low[o] ? pin_edges : pin_low[o];
          pin_high[o]   = pin_edges > pin_high[o] ? pin_edges : pin_high[o];
        end
        if (write_edges > slice_worst[o])
          slice_worst[o] = write_edges;
        if (write_edges > write_worst)
          write_worst = write_edges;
        if (credit_edges > credit_worst)
          credit_worst = credit_edges;
      end
    end

    // report
    for (int k = 0; k < SLICES; k++) begin
      $display("slice %0d (row %0d): write %0d edges after the pin, drain valid %0d to %0d edges after the read issue and %0d to %0d after the pin",
               k, k % 4, slice_worst[k], drain_low[k], drain_high[k], pin_low[k], pin_high[k]);
    end
    if (failures == 0) begin
      $display("FIGURE write_latency_cycles %0d", write_worst);
      $display("FIGURE credit_latency_cycles %0d", credit_worst);

      // a drain figure only where every source gave the same
      for (int k = 0; k < SLICES; k++)
        if (drain_low[k] == drain_high[k])
          $display("FIGURE drain_latency_slice%0d %0d", k, drain_high[k]);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d measurements missing", failures);
    end
    $finish;
  end

endmodule
