// ----------------------------------------------------------------------
// age_chunk_tracker.sv  Chunk completion across the eight slices
// ----------------------------------------------------------------------
module age_chunk_tracker
  import age_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           clear,

  // chunk ends accepted at the drain pins
  input  logic [SLICES-1:0]              report_valid,
  input  logic [SLICES-1:0][2:0]         report_src,

  output logic [SOURCES-1:0][15:0]       chunk_count
);

  // A stalled slice can fall 263 lines, 33 chunk ends of 64 lines,
  // behind the others before the link stops, so counts reach 34.
  localparam int PENDING_BITS = 6;

  logic [SOURCES-1:0][SLICES-1:0][PENDING_BITS-1:0] pending_q;
  logic [SOURCES-1:0][15:0]                         count_q;
  logic [SOURCES-1:0]                               complete;
  logic [SOURCES-1:0]                               complete_q;

  for (genvar s = 0; s < SOURCES; s++) begin : g_source
    logic [SLICES-1:0] reported;
    logic [SLICES-1:0] held;

    for (genvar k = 0; k < SLICES; k++) begin : g_slice
      assign reported[k] = report_valid[k] & (report_src[k] == 3'(s));
      assign held[k]     = pending_q[s][k] != '0;

      always_ff @(posedge clk) begin
        if (!rst_n || clear) begin
          pending_q[s][k] <= '0;
        end else begin
          pending_q[s][k] <= pending_q[s][k] + PENDING_BITS'(reported[k]) - PENDING_BITS'(complete[s]);
        end
      end
    end

    // complete once every slice holds a report
    assign complete[s] = &held;

    // counted a cycle later, off the completion path
    always_ff @(posedge clk) begin
      if (!rst_n || clear) begin
        complete_q[s] <= 1'b0;
        count_q[s]    <= '0;
      end else begin
        complete_q[s] <= complete[s];
        if (complete_q[s]) begin
          count_q[s] <= count_q[s] + 1'b1;
        end
      end
    end
  end

  assign chunk_count = count_q;

endmodule
