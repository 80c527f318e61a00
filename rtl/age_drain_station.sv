// ----------------------------------------------------------------------
// age_drain_station.sv  Drain skid buffer beside the drain pins
// ----------------------------------------------------------------------
module age_drain_station
  import age_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // from the slice
  input  logic                 slice_valid,
  input  logic [2:0]           slice_src,
  input  logic [LINE_BITS-1:0] slice_line,
  input  logic [DATA_BITS-1:0] slice_data,
  input  logic                 slice_chunk_end,
  output logic                 slice_ready,

  // drain port
  output logic                 drain_valid,
  output logic [2:0]           drain_src,
  output logic [LINE_BITS-1:0] drain_line,
  output logic [DATA_BITS-1:0] drain_data,
  input  logic                 drain_ready,

  // completed chunk end, to the chunk tracker
  output logic                 chunk_valid,
  output logic [2:0]           chunk_src,

  output logic                 empty
);

  localparam int ENTRY_BITS = 3 + LINE_BITS + DATA_BITS + 1;

  // ====================================================================
  // Handshake
  // ====================================================================

  logic                  head_valid_q;
  logic                  skid_valid_q;
  logic                  ready_q;
  logic                  accept;
  logic                  leave;
  logic                  head_load;
  logic                  skid_load;
  logic                  head_valid_next;
  logic                  skid_valid_next;

  assign accept    = slice_valid & ready_q;
  assign leave     = head_valid_q & drain_ready;
  assign head_load = (~head_valid_q | drain_ready) & (skid_valid_q | accept);
  assign skid_load = accept & head_valid_q & (~drain_ready | skid_valid_q);

  always_comb begin
    head_valid_next = head_valid_q;
    skid_valid_next = skid_valid_q;
    if (~head_valid_q | drain_ready) begin
      head_valid_next = skid_valid_q | accept;
      skid_valid_next = skid_valid_q & accept;
    end else if (accept) begin
      skid_valid_next = 1'b1;
    end
  end

  // Ready is registered toward the slice, so it must leave room for the
  // line that may arrive in the same cycle as the one just accepted.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid_q <= 1'b0;
      skid_valid_q <= 1'b0;
      ready_q      <= 1'b0;
    end else begin
      head_valid_q <= head_valid_next;
      skid_valid_q <= skid_valid_next;
      ready_q      <= ~(head_valid_next & skid_valid_next);
    end
  end

  assign slice_ready = ready_q;

  // ====================================================================
  // Entries
  // ====================================================================

  logic                  head_clk;
  logic                  skid_clk;
  logic [ENTRY_BITS-1:0] slice_entry;
  logic [ENTRY_BITS-1:0] head_q;
  logic [ENTRY_BITS-1:0] skid_q;

  assign slice_entry = {slice_chunk_end, slice_src, slice_line, slice_data};

  age_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  age_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge head_clk) begin
    head_q <= skid_valid_q ? skid_q : slice_entry;
  end

  always_ff @(posedge skid_clk) begin
    skid_q <= slice_entry;
  end

  assign drain_valid = head_valid_q;
  assign {drain_src, drain_line, drain_data} = head_q[ENTRY_BITS-2:0];

  // ====================================================================
  // Chunk end report
  // ====================================================================

  logic       chunk_valid_q;
  logic [2:0] chunk_src_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chunk_valid_q <= 1'b0;
    end else begin
      chunk_valid_q <= leave & head_q[ENTRY_BITS-1];
    end
  end

  always_ff @(posedge clk) begin
    chunk_src_q <= drain_src;
  end

  assign chunk_valid = chunk_valid_q;
  assign chunk_src   = chunk_src_q;

  logic empty_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      empty_q <= 1'b0;
    end else begin
      empty_q <= ~head_valid_q & ~skid_valid_q;
    end
  end

  assign empty = empty_q;

endmodule
