// ----------------------------------------------------------------------
// age_slice_scoreboard.sv  Arrival marks by source and ring slot
// ----------------------------------------------------------------------
module age_slice_scoreboard
  import age_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // set at the SRAM write, cleared at the drain read
  input  logic [SOURCES-1:0]     mark,
  input  logic [SOURCES*7-1:0]   mark_slot,
  input  logic [SOURCES-1:0]     clear,
  input  logic [SOURCES*7-1:0]   clear_slot,

  // lookups
  input  logic [SOURCES*7-1:0]   lane_slot,
  output logic [SOURCES-1:0]     lane_marked,
  input  logic [SOURCES*7-1:0]   ahead_slot,
  output logic [SOURCES-1:0]     ahead_marked,

  output logic                   any_marked
);

  localparam int SLOTS = 128;

  logic [SLOTS-1:0] marks [SOURCES];

  for (genvar s = 0; s < SOURCES; s++) begin : gen_source
    logic [SLOTS-1:0] set_bits;
    logic [SLOTS-1:0] clear_bits;
    logic [SLOTS-1:0] lane_select;
    logic [SLOTS-1:0] ahead_select;

    // Lookups are AND-OR trees rather than indexed reads, so that an
    // unknown ring mask before the first LOAD reads as unmarked.
    for (genvar i = 0; i < SLOTS; i++) begin : gen_slot
      assign set_bits[i]     = mark[s] && mark_slot[7*s +: 7] == 7'(i);
      assign clear_bits[i]   = clear[s] && clear_slot[7*s +: 7] == 7'(i);
      assign lane_select[i]  = lane_slot[7*s +: 7] == 7'(i);
      assign ahead_select[i] = ahead_slot[7*s +: 7] == 7'(i);
    end

    // clocked only on a set or a clear
    logic             row_clk;
    logic [SLOTS-1:0] row;

    age_clock_gate u_row_gate (
      .clk         (clk),
      .enable      (!rst_n || mark[s] || clear[s]),
      .test_enable (scan_en),
      .gated_clk   (row_clk)
    );

    always_ff @(posedge row_clk) begin
      if (!rst_n) begin
        row <= '0;
      end else begin
        row <= (row & ~clear_bits) | set_bits;
      end
    end

    assign marks[s] = row;

    assign lane_marked[s]  = |(marks[s] & lane_select);
    assign ahead_marked[s] = |(marks[s] & ahead_select);
  end

  // any line landed and not drained
  always_comb begin
    any_marked = 1'b0;
    for (int s = 0; s < SOURCES; s++) begin
      any_marked = any_marked | (|marks[s]);
    end
  end

endmodule
