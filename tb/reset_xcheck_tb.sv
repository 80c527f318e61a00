// ----------------------------------------------------------------------
// reset_xcheck_tb.sv Four-state reset check of age_top
// ----------------------------------------------------------------------
`timescale 1ns/1ps

module reset_xcheck_tb;

  localparam real CLK_NS  = 0.943;
  localparam real HCLK_NS = 2.0;

  localparam logic [11:0] CHUNK_ADDR   = 12'h004;
  localparam logic [11:0] REGION0_ADDR = 12'h010;
  localparam logic [11:0] REGION6_ADDR = 12'h028;
  localparam logic [11:0] STATUS_ADDR  = 12'h100;
  localparam logic [11:0] CHUNK_COUNT0 = 12'h110;
  localparam logic [11:0] DUP_COUNT0   = 12'h130;

  // ====================================================================
  // Clocks and ports
  // ====================================================================

  logic clk  = 1'b0;
  logic hclk = 1'b0;

  always #(CLK_NS / 2.0)  clk  = ~clk;
  always #(HCLK_NS / 2.0) hclk = ~hclk;

  logic           rst_n;
  logic           hresetn;
  logic [6:0]     rx_valid;
  logic [6:0]     rx_credit;
  logic [7:0]     drain_valid;
  logic [7:0]     drain_ready;

  logic           hsel;
  logic [11:0]    haddr;
  logic [1:0]     htrans;
  logic           hwrite;
  logic [2:0]     hsize;
  logic [31:0]    hwdata;
  logic [31:0]    hrdata;
  logic           hreadyout;
  logic           hresp;

  // Receive data, offsets and scan inputs stay unknown, because the
  // engine must not let them reach a control output while idle.
  logic [12:0]    rx_line  = 'x;
  logic [127:0]   rx_data  = 'x;
  logic [67:0]    scan_in  = 'x;
  wire  [67:0]    scan_out;

  age_top dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .rx0_valid    (rx_valid[0]), .rx0_line(rx_line), .rx0_data(rx_data), .rx0_credit(rx_credit[0]),
    .rx1_valid    (rx_valid[1]), .rx1_line(rx_line), .rx1_data(rx_data), .rx1_credit(rx_credit[1]),
    .rx2_valid    (rx_valid[2]), .rx2_line(rx_line), .rx2_data(rx_data), .rx2_credit(rx_credit[2]),
    .rx3_valid    (rx_valid[3]), .rx3_line(rx_line), .rx3_data(rx_data), .rx3_credit(rx_credit[3]),
    .rx4_valid    (rx_valid[4]), .rx4_line(rx_line), .rx4_data(rx_data), .rx4_credit(rx_credit[4]),
    .rx5_valid    (rx_valid[5]), .rx5_line(rx_line), .rx5_data(rx_data), .rx5_credit(rx_credit[5]),
    .rx6_valid    (rx_valid[6]), .rx6_line(rx_line), .rx6_data(rx_data), .rx6_credit(rx_credit[6]),
    .drain0_valid (drain_valid[0]), .drain0_src(), .drain0_line(), .drain0_data(), .drain0_ready(drain_ready[0]),
    .drain1_valid (drain_valid[1]), .drain1_src(), .drain1_line(), .drain1_data(), .drain1_ready(drain_ready[1]),
    .drain2_valid (drain_valid[2]), .drain2_src(), .drain2_line(), .drain2_data(), .drain2_ready(drain_ready[2]),
    .drain3_valid (drain_valid[3]), .drain3_src(), .drain3_line(), .drain3_data(), .drain3_ready(drain_ready[3]),
    .drain4_valid (drain_valid[4]), .drain4_src(), .drain4_line(), .drain4_data(), .drain4_ready(drain_ready[4]),
    .drain5_valid (drain_valid[5]), .drain5_src(), .drain5_line(), .drain5_data(), .drain5_ready(drain_ready[5]),
    .drain6_valid (drain_valid[6]), .drain6_src(), .drain6_line(), .drain6_data(), .drain6_ready(drain_ready[6]),
    .drain7_valid (drain_valid[7]), .drain7_src(), .drain7_line(), .drain7_data(), .drain7_ready(drain_ready[7]),
    .hclk         (hclk),
    .hresetn      (hresetn),
    .hsel         (hsel),
    .haddr        (haddr),
    .htrans       (htrans),
    .hwrite       (hwrite),
    .hsize        (hsize),
    .hburst       (3'b000),
    .hprot        (4'b0011),
    .hmastlock    (1'b0),
    .hwdata       (hwdata),
    .hready       (hreadyout),
    .hrdata       (hrdata),
    .hreadyout    (hreadyout),
    .hresp        (hresp),
    .scan_en      (1'b0),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // ====================================================================
  // Unknown control outputs
  // ====================================================================

  bit    core_checked   = 0;
  bit    fabric_checked = 0;
  int    failures       = 0;
  string first_signal   = "";

  function automatic void report(string signal, real at_ns);
    if (failures == 0) begin
      first_signal = signal;
      $display("unknown %s at %0.3f ns", signal, at_ns);
    end
    failures++;
  endfunction

  // Outputs change after the rising edge, so they are judged just before
  // the next one, on the falling edge of their own clock.
  always @(negedge clk) begin
    if (core_checked) begin
      for (int port = 0; port < 7; port++) begin
        if ($isunknown(rx_credit[port])) report($sformatf("rx%0d_credit", port), $realtime);
      end
      for (int port = 0; port < 8; port++) begin
        if ($isunknown(drain_valid[port])) report($sformatf("drain%0d_valid", port), $realtime);
      end
    end
  end

  always @(negedge hclk) begin
    if (fabric_checked) begin
      if ($isunknown(hreadyout)) report("hreadyout", $realtime);
      if ($isunknown(hresp))     report("hresp", $realtime);
      if ($isunknown(hrdata))    report("hrdata", $realtime);
    end
  end

  // ====================================================================
  // AHB-Lite transfers
  // ====================================================================

  task automatic ahb_idle();
    hsel   <= 1'b0;
    htrans <= 2'b00;
    hwrite <= 1'b0;
    haddr  <= 'x;
    hsize  <= 3'd2;
  endtask

  task automatic ahb_write(logic [11:0] address, logic [31:0] data);
    @(posedge hclk);
    hsel   <= 1'b1;
    htrans <= 2'b10;
    hwrite <= 1'b1;
    haddr  <= address;
    hsize  <= 3'd2;
    @(posedge hclk);
    ahb_idle();
    hwdata <= data;
    @(negedge hclk);
    while (hreadyout !== 1'b1) @(negedge hclk);
    @(posedge hclk);
    hwdata <= 'x;
  endtask

  task automatic ahb_read(logic [11:0] address, output logic [31:0] data, output logic response);
    @(posedge hclk);
    hsel   <= 1'b1;
    htrans <= 2'b10;
    hwrite <= 1'b0;
    haddr  <= address;
    hsize  <= 3'd2;
    @(posedge hclk);
    ahb_idle();
    @(negedge hclk);
    while (hreadyout !== 1'b1) @(negedge hclk);
    data     = hrdata;
    response = hresp;
  endtask

  // ====================================================================
  // Sequence
  // ====================================================================

  task automatic read_back(string name, logic [11:0] address, logic [31:0] expected);
    logic [31:0] data;
    logic        response;
    ahb_read(address, data, response);
    $display("%s read 0x%08h, response %b", name, data, response);
    if ($isunknown({data, response}) || response !== 1'b0 || data !== expected) begin
      report($sformatf("hrdata of %s", name), $realtime);
    end
  endtask

  initial begin
    rx_valid    = '0;
    drain_ready = '1;
    hwdata      = 'x;
    rst_n       = 1'b0;
    hresetn     = 1'b0;
    ahb_idle();

    // both resets low, then checks from the edge where each takes effect
    repeat (2) @(posedge hclk);
    #0.1 fabric_checked = 1;
    repeat (4) @(posedge hclk);
    repeat (4) @(posedge clk);
    #0.1 core_checked = 1;
    repeat (4) @(posedge clk);

    // release, hresetn on an hclk edge and rst_n between edges
    @(posedge hclk);
    hresetn <= 1'b1;
    #(CLK_NS / 3.0) rst_n = 1'b1;
    repeat (32) @(posedge clk);

    // staging registers written and read back
    ahb_write(CHUNK_ADDR, 32'h0000_0007);
    ahb_write(REGION0_ADDR, 32'h0003_0040);
    ahb_write(REGION6_ADDR, 32'h0005_1c00);
    read_back("CHUNK", CHUNK_ADDR, 32'h0000_0007);
    read_back("REGION0", REGION0_ADDR, 32'h0003_0040);
    read_back("REGION6", REGION6_ADDR, 32'h0005_1c00);

    // status registers, which the core reset clears, before any LOAD
    read_back("STATUS", STATUS_ADDR, 32'h0000_0001);
    for (int s = 0; s < 7; s++) begin
      read_back($sformatf("CHUNK_COUNT%0d", s), CHUNK_COUNT0 + 12'(4 * s), 32'h0);
      read_back($sformatf("DUP_COUNT%0d", s), DUP_COUNT0 + 12'(4 * s), 32'h0);
    end
    repeat (16) @(posedge clk);

    if (failures == 0) begin
      $display("checked rx0-6_credit, drain0-7_valid, hreadyout, hresp, hrdata, status registers");
      $display("PASS xcheck");
    end else begin
      $display("FAIL xcheck: %s", first_signal);
      $error("%0d unknown control output samples", failures);
    end
    $finish;
  end

endmodule
