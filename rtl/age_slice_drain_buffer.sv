// ----------------------------------------------------------------------
// age_slice_drain_buffer.sv  Read data capture and drain skid buffer
// ----------------------------------------------------------------------
module age_slice_drain_buffer
  import age_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,

  input  logic [6:0]                 chunk_mask,

  // read command, at the SRAM pins this cycle
  input  logic                       issue,
  input  logic                       read_valid,
  input  logic [2:0]                 read_src,
  input  logic [1:0]                 read_bank,
  input  logic [LINE_BITS-1:0]       read_line,
  output logic                       space,

  // SRAM outputs
  input  logic [BANKS*DATA_BITS-1:0] bank_data,

  // drain port
  output logic                       drain_valid,
  output logic [2:0]                 drain_src,
  output logic [LINE_BITS-1:0]       drain_line,
  output logic [DATA_BITS-1:0]       drain_data,
  output logic                       drain_chunk_end,
  input  logic                       drain_ready,

  output logic                       empty
);

  typedef struct packed {
    logic [DATA_BITS-1:0] data;
    logic [2:0]           src;
    logic [LINE_BITS-1:0] line;
    logic                 chunk_end;
  } line_t;

  localparam int LINE_WIDTH = DATA_BITS + LINE_BITS + 4;

  // The output register and three hold entries cover the four cycles
  // from a read issue to the return of its credit, so the drain can
  // run at one line per cycle.
  localparam int         LINES = 4;
  localparam logic [1:0] LAST  = 2'd2;

  // ------------------------------------------------------------------
  // Read in flight
  // ------------------------------------------------------------------
  logic                 fetch_valid;
  logic [2:0]           fetch_src;
  logic [1:0]           fetch_bank;
  logic [LINE_BITS-1:0] fetch_line;
  logic                 fetch_chunk_end;
  line_t                fetched;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_valid <= 1'b0;
    end else begin
      fetch_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid) begin
      fetch_src       <= read_src;
      fetch_bank      <= read_bank;
      fetch_line      <= read_line;
      fetch_chunk_end <= (read_line[6:0] & chunk_mask) == chunk_mask;
    end
  end

  // macro output is valid only in the cycle after the read
  always_comb begin
    fetched.data = '0;
    for (int b = 0; b < BANKS; b++) begin
      fetched.data = fetched.data | ({DATA_BITS{fetch_bank == 2'(b)}} & bank_data[DATA_BITS*b +: DATA_BITS]);
    end
  end

  assign fetched.src       = fetch_src;
  assign fetched.line      = fetch_line;
  assign fetched.chunk_end = fetch_chunk_end;

  // ------------------------------------------------------------------
  // Credits for buffer room
  // ------------------------------------------------------------------
  logic [2:0] credits;
  logic [2:0] credits_kept;
  logic [2:0] credits_returned;
  logic       taken;

  assign taken = drain_valid && drain_ready;

  // drain_ready arrives late from the spine, so it only picks the sum
  assign credits_kept     = credits - {2'b00, issue};
  assign credits_returned = credits_kept + 3'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= 3'(LINES);
    end else if (taken) begin
      credits <= credits_returned;
    end else begin
      credits <= credits_kept;
    end
  end

  assign space = credits != 3'd0;

  // ------------------------------------------------------------------
  // Hold entries
  // ------------------------------------------------------------------
  logic [1:0] hold_write;
  logic [1:0] hold_read;
  logic [1:0] hold_count;
  logic       hold_any;
  logic       out_free;
  logic       hold_push;
  logic       hold_pop;
  line_t      hold [3];
  line_t      hold_head;

  assign hold_any  = hold_count != 2'd0;
  assign out_free  = !drain_valid || drain_ready;
  assign hold_pop  = out_free && hold_any;
  assign hold_push = fetch_valid && !(out_free && !hold_any);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_write <= 2'd0;
      hold_read  <= 2'd0;
      hold_count <= 2'd0;
    end else begin
      if (hold_push) begin
        hold_write <= (hold_write == LAST) ? 2'd0 : hold_write + 2'd1;
      end
      if (hold_pop) begin
        hold_read <= (hold_read == LAST) ? 2'd0 : hold_read + 2'd1;
      end
      hold_count <= hold_count + {1'b0, hold_push} - {1'b0, hold_pop};
    end
  end

  // Every fetched line is written into the entry at hold_write, which
  // is always free when a read returns, and the pointer moves only if
  // the line stays. drain_ready then reaches no clock gate enable here.
  for (genvar i = 0; i < 3; i++) begin : gen_hold
    logic hold_clk;

    age_clock_gate u_hold_gate (
      .clk         (clk),
      .enable      (fetch_valid && hold_write == 2'(i)),
      .test_enable (scan_en),
      .gated_clk   (hold_clk)
    );

    line_t stored;

    always_ff @(posedge hold_clk) begin
      stored <= fetched;
    end

    assign hold[i] = stored;
  end

  always_comb begin
    hold_head = '0;
    for (int i = 0; i < 3; i++) begin
      hold_head = hold_head | ({LINE_WIDTH{hold_read == 2'(i)}} & hold[i]);
    end
  end

  // ------------------------------------------------------------------
  // Output register
  // ------------------------------------------------------------------
  logic  out_load;
  logic  out_clk;
  line_t out_next;
  line_t out_line;

  assign out_load = out_free && (hold_any || fetch_valid);
  assign out_next = hold_any ? hold_head : fetched;

  age_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_load),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_valid <= 1'b0;
    end else if (out_free) begin
      drain_valid <= hold_any || fetch_valid;
    end
  end

  always_ff @(posedge out_clk) begin
    out_line <= out_next;
  end

  assign drain_data      = out_line.data;
  assign drain_src       = out_line.src;
  assign drain_line      = out_line.line;
  assign drain_chunk_end = out_line.chunk_end;

  assign empty = !fetch_valid && !drain_valid && !hold_any;

  // The checks start after eight edges in reset. A random start state in
  // the reset synchronizers can hold the reset low for a few edges before
  // the real reset arrives, and the state is not yet cleared after those.
  logic [3:0] reset_edges  = '0;
  logic       checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (rst_n) begin
      reset_edges <= '0;
    end else if (!reset_edges[3]) begin
      reset_edges <= reset_edges + 4'd1;
    end
    if (reset_edges[3]) begin
      checks_armed <= 1'b1;
    end
  end

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed) !(hold_push && !hold_pop && hold_count == 2'd3));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed) !(issue && credits == 3'd0));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed) !(fetch_valid && hold_count == 2'd3));

endmodule
