// ----------------------------------------------------------------------
// age_slice_pointers.sv  Drain pointers and next-line marks
// ----------------------------------------------------------------------
module age_slice_pointers
  import age_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         cfg_load,

  // region of each source
  input  logic [SOURCES*LINE_BITS-1:0] base,
  input  logic [SOURCES*7-1:0]         mask,

  // marks set by the writes of this cycle
  input  logic [SOURCES-1:0]           mark,
  input  logic [SOURCES*7-1:0]         mark_slot,

  // scoreboard lookup one line ahead
  output logic [SOURCES*7-1:0]         ahead_slot,
  input  logic [SOURCES-1:0]           ahead_marked,

  // next line to drain
  input  logic [SOURCES-1:0]           advance,
  output logic [SOURCES*LINE_BITS-1:0] drain_line,
  output logic [SOURCES*7-1:0]         drain_slot,
  output logic [SOURCES*2-1:0]         drain_bank,
  output logic [SOURCES*8-1:0]         drain_row,
  output logic [SOURCES-1:0]           drain_marked
);

  for (genvar s = 0; s < SOURCES; s++) begin : gen_source
    logic [LINE_BITS-1:0] pointer;
    logic [LINE_BITS-1:0] pointer_ahead;
    logic [6:0]           source_mask;
    logic [6:0]           slot;
    logic [6:0]           slot_ahead;
    logic [LINE_BITS-1:0] place;
    logic                 marked;

    assign source_mask   = mask[7*s +: 7];
    assign pointer_ahead = pointer + LINE_BITS'(1);
    assign slot          = pointer[6:0] & source_mask;
    assign slot_ahead    = pointer_ahead[6:0] & source_mask;

    // drain pointer
    always_ff @(posedge clk) begin
      if (!rst_n || cfg_load) begin
        pointer <= '0;
      end else if (advance[s]) begin
        pointer <= pointer_ahead;
      end
    end

    // Mark of the line under the pointer, kept in a flop so that the
    // drain choice starts from a register. The scoreboard is empty at
    // a LOAD.
    always_ff @(posedge clk) begin
      if (!rst_n || cfg_load) begin
        marked <= 1'b0;
      end else if (advance[s]) begin
        marked <= ahead_marked[s] || (mark[s] && mark_slot[7*s +: 7] == slot_ahead);
      end else begin
        marked <= marked || (mark[s] && mark_slot[7*s +: 7] == slot);
      end
    end

    // Place of the next line to drain. The top clears the base bits
    // under the mask, so OR gives the sum without a carry chain.
    assign place = base[LINE_BITS*s +: LINE_BITS] | {3'b000, slot};

    assign drain_line[LINE_BITS*s +: LINE_BITS] = pointer;
    assign drain_slot[7*s +: 7]                 = slot;
    assign drain_bank[2*s +: 2]                 = place[1:0] + 2'(s);
    assign drain_row[8*s +: 8]                  = place[9:2];
    assign drain_marked[s]                      = marked;
    assign ahead_slot[7*s +: 7]                 = slot_ahead;
  end

endmodule
