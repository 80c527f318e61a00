// ----------------------------------------------------------------------
// age_ingress.sv     Receive port capture, FIFO and credits
// ----------------------------------------------------------------------
module age_ingress
  import age_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // receive port
  input  logic                   rx_valid,
  input  logic [OFFSET_BITS-1:0] rx_line,
  input  logic [DATA_BITS-1:0]   rx_data,
  output logic                   rx_credit,

  // configuration load pulse
  input  logic                   cfg_load,

  // freed queue entries of this source, one bit per slice
  input  logic [SLICES-1:0]      credit_return,

  // dispatch into the spine station
  output logic                   candidate_valid,
  output logic                   dispatch_valid,
  output logic [SLICES-1:0]      dispatch_slice,
  output logic [LINE_BITS-1:0]   dispatch_line,
  output logic [DATA_BITS-1:0]   dispatch_data,

  output logic                   empty
);

  localparam int FIFO_DEPTH = LINK_CREDITS - 1;
  localparam int COUNT_BITS = 2;

  // ====================================================================
  // Link enable
  // ====================================================================

  logic link_enabled_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_enabled_q <= 1'b0;
    end else if (cfg_load) begin
      link_enabled_q <= 1'b1;
    end
  end

  // ====================================================================
  // Capture register, edge 1
  // ====================================================================

  logic                 capture_valid_q;
  logic [SLICES-1:0]    capture_slice_q;
  logic [LINE_BITS-1:0] capture_line_q;
  logic [DATA_BITS-1:0] capture_data_q;
  logic [SLICES-1:0]    rx_slice;
  logic                 capture_held;
  logic                 capture_clk;

  // slice decoded ahead of the capture flops, off the dispatch path
  always_comb begin
    rx_slice = '0;
    rx_slice[rx_line[2:0]] = 1'b1;
  end

  // The capture register is the fourth ingress entry and keeps its flit
  // while the FIFO is full. The link has no credit left then, so no new
  // flit can arrive in that cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_valid_q <= 1'b0;
    end else begin
      capture_valid_q <= (rx_valid & link_enabled_q) | capture_held;
    end
  end

  age_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (rx_valid),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    capture_slice_q <= rx_slice;
    capture_line_q  <= rx_line[OFFSET_BITS-1:3];
    capture_data_q  <= rx_data;
  end

  // ====================================================================
  // FIFO behind the capture register
  // ====================================================================

  logic [FIFO_DEPTH-1:0]                read_select_q;
  logic [FIFO_DEPTH-1:0]                write_select_q;
  logic [COUNT_BITS-1:0]                fifo_count_q;
  logic [FIFO_DEPTH-1:0][SLICES-1:0]    fifo_slice;
  logic [FIFO_DEPTH-1:0][LINE_BITS-1:0] fifo_line;
  logic [FIFO_DEPTH-1:0][DATA_BITS-1:0] fifo_data;
  logic                                 fifo_empty;
  logic                                 fifo_full;
  logic                                 entry_load;
  logic                                 push;
  logic                                 pop;

  assign fifo_empty = fifo_count_q == '0;
  assign fifo_full  = fifo_count_q == COUNT_BITS'(FIFO_DEPTH);

  // A free entry also loads when its flit bypasses the FIFO, which keeps
  // the credit check off the gate enable.
  assign entry_load = capture_valid_q & ~fifo_full;

  for (genvar i = 0; i < FIFO_DEPTH; i++) begin : g_entry
    logic                 entry_clk;
    logic [SLICES-1:0]    slice_q;
    logic [LINE_BITS-1:0] line_q;
    logic [DATA_BITS-1:0] data_q;

    age_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (entry_load & write_select_q[i]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      slice_q <= capture_slice_q;
      line_q  <= capture_line_q;
      data_q  <= capture_data_q;
    end

    assign fifo_slice[i] = slice_q;
    assign fifo_line[i]  = line_q;
    assign fifo_data[i]  = data_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_select_q  <= FIFO_DEPTH'(1);
      write_select_q <= FIFO_DEPTH'(1);
      fifo_count_q   <= '0;
    end else begin
      if (pop) begin
        read_select_q <= {read_select_q[FIFO_DEPTH-2:0], read_select_q[FIFO_DEPTH-1]};
      end
      if (push) begin
        write_select_q <= {write_select_q[FIFO_DEPTH-2:0], write_select_q[FIFO_DEPTH-1]};
      end
      fifo_count_q <= fifo_count_q + COUNT_BITS'(push) - COUNT_BITS'(pop);
    end
  end

  // ====================================================================
  // Dispatch candidate
  // ====================================================================

  logic [SLICES-1:0]    fifo_head_slice;
  logic [LINE_BITS-1:0] fifo_head_line;
  logic [DATA_BITS-1:0] fifo_head_data;
  logic                 head_valid;
  logic [SLICES-1:0]    head_slice;

  always_comb begin
    fifo_head_slice = '0;
    fifo_head_line  = '0;
    fifo_head_data  = '0;
    for (int i = 0; i < FIFO_DEPTH; i++) begin
      fifo_head_slice = fifo_head_slice | (fifo_slice[i] & {SLICES{read_select_q[i]}});
      fifo_head_line  = fifo_head_line | (fifo_line[i] & {LINE_BITS{read_select_q[i]}});
      fifo_head_data  = fifo_head_data | (fifo_data[i] & {DATA_BITS{read_select_q[i]}});
    end
  end

  // the FIFO is bypassed only when it is empty, to keep order
  assign head_valid = fifo_empty ? capture_valid_q : 1'b1;
  assign head_slice = fifo_empty ? capture_slice_q : fifo_head_slice;

  // ====================================================================
  // Per-slice credit counters
  // ====================================================================

  logic [SLICES-1:0]                 credit_returned_q;
  logic [SLICES-1:0][COUNT_BITS-1:0] credit_count_q;
  logic [SLICES-1:0]                 credit_free;
  logic [SLICES-1:0]                 credit_home;
  logic [SLICES-1:0]                 credit_taken;

  // The returned pulse is counted from its own flop, so the slice pin
  // reaches a register through wire alone and the loop keeps its length.
  for (genvar k = 0; k < SLICES; k++) begin : g_credit
    assign credit_taken[k] = dispatch_valid & head_slice[k];
    assign credit_free[k]  = (credit_count_q[k] != '0) | credit_returned_q[k];
    assign credit_home[k]  = credit_count_q[k] + COUNT_BITS'(credit_returned_q[k]) == COUNT_BITS'(QUEUE_DEPTH);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credit_returned_q[k] <= 1'b0;
        credit_count_q[k]    <= COUNT_BITS'(QUEUE_DEPTH);
      end else begin
        credit_returned_q[k] <= credit_return[k];
        credit_count_q[k]    <= credit_count_q[k] + COUNT_BITS'(credit_returned_q[k]) - COUNT_BITS'(credit_taken[k]);
      end
    end
  end

  // ====================================================================
  // Dispatch, edge 2
  // ====================================================================

  assign candidate_valid = head_valid;
  assign dispatch_valid  = head_valid & |(credit_free & head_slice);
  assign dispatch_slice  = head_slice;
  assign dispatch_line   = fifo_empty ? capture_line_q : fifo_head_line;
  assign dispatch_data   = fifo_empty ? capture_data_q : fifo_head_data;

  assign pop          = dispatch_valid & ~fifo_empty;
  assign push         = entry_load & ~(dispatch_valid & fifo_empty);
  assign capture_held = capture_valid_q & fifo_full;

  // ====================================================================
  // Link credit return
  // ====================================================================

  logic                  credit_q;
  logic [COUNT_BITS-1:0] credit_owed_q;

  // The fourth initial pulse can meet the credit of the first flit, so
  // a pulse that finds the output busy is owed and sent a cycle later.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_q      <= 1'b0;
      credit_owed_q <= '0;
    end else if (cfg_load & ~link_enabled_q) begin
      credit_q      <= 1'b1;
      credit_owed_q <= COUNT_BITS'(LINK_CREDITS - 1);
    end else begin
      credit_q <= dispatch_valid | (credit_owed_q != '0);
      if (~dispatch_valid & (credit_owed_q != '0)) begin
        credit_owed_q <= credit_owed_q - 1'b1;
      end
    end
  end

  assign rx_credit = credit_q;

  // ====================================================================
  // Idle
  // ====================================================================

  logic empty_q;

  // every slice credit home also covers S0 and the slice queues
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      empty_q <= 1'b0;
    end else begin
      empty_q <= ~capture_valid_q & fifo_empty & (&credit_home);
    end
  end

  assign empty = empty_q;

endmodule
