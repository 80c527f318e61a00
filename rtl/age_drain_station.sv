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
  logic                  head_valid_next;
  logic                  skid_valid_next;

  assign accept = slice_valid & ready_q;
  assign leave  = head_valid_q & drain_ready;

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

  logic                  write_q;
  logic                  read_q;
  logic [ENTRY_BITS-1:0] slice_entry;
  logic [ENTRY_BITS-1:0] head_entry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_q <= 1'b0;
      read_q  <= 1'b0;
    end else begin
      write_q <= write_q ^ accept;
      read_q  <= read_q ^ leave;
    end
  end

  assign slice_entry = {slice_chunk_end, slice_src, slice_line, slice_data};

  // While ready_q is high the entry at write_q is free, so it takes the
  // slice's lines every cycle and write_q moves only on an accepted one.
  // slice_valid and drain_ready then reach no clock gate enable. Each entry
  // is a register of its own, since an array written on two gated clocks
  // reads as a memory that the equivalence and mutant provers cannot map.
  for (genvar i = 0; i < 2; i++) begin : gen_entry
    logic                  entry_clk;
    logic [ENTRY_BITS-1:0] entry_q;

    age_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (ready_q & (write_q == 1'(i))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= slice_entry;
    end
  end

  assign head_entry  = read_q ? gen_entry[1].entry_q : gen_entry[0].entry_q;
  assign drain_valid = head_valid_q;
  assign {drain_src, drain_line, drain_data} = head_entry[ENTRY_BITS-2:0];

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

  // write entry free, pointers in step with the count
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed) !(ready_q && skid_valid_q));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed) (write_q ^ read_q) == (head_valid_q ^ skid_valid_q));

  // ====================================================================
  // Chunk end report
  // ====================================================================

  logic       chunk_valid_q;
  logic [2:0] chunk_src_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chunk_valid_q <= 1'b0;
    end else begin
      chunk_valid_q <= leave & head_entry[ENTRY_BITS-1];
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
