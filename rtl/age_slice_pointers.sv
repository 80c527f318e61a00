// ----------------------------------------------------------------------
// age_slice_pointers.sv  Drain pointers and head distance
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

  // queue heads
  input  logic [SOURCES*LINE_BITS-1:0] head_line,
  output logic [SOURCES-1:0]           head_in_ring,
  output logic [SOURCES-1:0]           head_drained,

  // next line to drain
  input  logic [SOURCES-1:0]           advance,
  output logic [SOURCES*LINE_BITS-1:0] drain_line,
  output logic [SOURCES*7-1:0]         drain_slot,
  output logic [SOURCES*2-1:0]         drain_bank,
  output logic [SOURCES*8-1:0]         drain_row
);

  for (genvar s = 0; s < SOURCES; s++) begin : gen_source
    logic [LINE_BITS-1:0] pointer;
    logic [LINE_BITS-1:0] distance;
    logic [6:0]           source_mask;
    logic [6:0]           slot;
    logic [LINE_BITS-1:0] place;

    assign source_mask = mask[7*s +: 7];

    // drain pointer
    always_ff @(posedge clk) begin
      if (!rst_n || cfg_load) begin
        pointer <= '0;
      end else if (advance[s]) begin
        pointer <= pointer + LINE_BITS'(1);
      end
    end

    // head distance D = (n - d) mod 1024
    assign distance        = head_line[LINE_BITS*s +: LINE_BITS] - pointer;
    assign head_in_ring[s] = distance[9:7] == 3'b000 && (distance[6:0] & ~source_mask) == 7'd0;
    assign head_drained[s] = distance[9];

    // place of the next line to drain
    assign slot  = pointer[6:0] & source_mask;
    assign place = base[LINE_BITS*s +: LINE_BITS] + {3'b000, slot};

    assign drain_line[LINE_BITS*s +: LINE_BITS] = pointer;
    assign drain_slot[7*s +: 7]                 = slot;
    assign drain_bank[2*s +: 2]                 = place[1:0] + 2'(s);
    assign drain_row[8*s +: 8]                  = place[9:2];
  end

endmodule
