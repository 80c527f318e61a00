// ----------------------------------------------------------------------
// age_spine_station.sv  Spine station S0, broadcast register stage
// ----------------------------------------------------------------------
module age_spine_station
  import age_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 scan_en,

  // dispatch from the ingress units, one lane per source
  input  logic [SOURCES-1:0]                   candidate_valid,
  input  logic [SOURCES-1:0]                   dispatch_valid,
  input  logic [SOURCES-1:0][SLICES-1:0]       dispatch_slice,
  input  logic [SOURCES-1:0][LINE_BITS-1:0]    dispatch_line,
  input  logic [SOURCES-1:0][DATA_BITS-1:0]    dispatch_data,

  // broadcast up the spine
  output logic [SLICES-1:0][SOURCES-1:0]       bc_valid,
  output logic [SOURCES*LINE_BITS-1:0]         bc_line,
  output logic [SOURCES*DATA_BITS-1:0]         bc_data,

  output logic                                 busy
);

  // ====================================================================
  // Valids, one per lane and slice
  // ====================================================================

  logic [SLICES-1:0][SOURCES-1:0] valid_q;
  logic                           valid_last_q;

  for (genvar k = 0; k < SLICES; k++) begin : g_slice
    for (genvar l = 0; l < SOURCES; l++) begin : g_lane
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          valid_q[k][l] <= 1'b0;
        end else begin
          valid_q[k][l] <= dispatch_valid[l] & dispatch_slice[l][k];
        end
      end
    end
  end

  assign bc_valid = valid_q;

  // ====================================================================
  // Line and data lanes
  // ====================================================================

  // A lane loads whenever a flit waits at its ingress head, dispatched or
  // not, because the slices read it only under bc_valid. This keeps the
  // credit check off the gate enable.
  for (genvar l = 0; l < SOURCES; l++) begin : g_lane
    logic                 lane_clk;
    logic [LINE_BITS-1:0] line_q;
    logic [DATA_BITS-1:0] data_q;

    age_clock_gate u_lane_gate (
      .clk         (clk),
      .enable      (candidate_valid[l]),
      .test_enable (scan_en),
      .gated_clk   (lane_clk)
    );

    always_ff @(posedge lane_clk) begin
      line_q <= dispatch_line[l];
      data_q <= dispatch_data[l];
    end

    assign bc_line[LINE_BITS*l +: LINE_BITS] = line_q;
    assign bc_data[DATA_BITS*l +: DATA_BITS] = data_q;
  end

  // ====================================================================
  // Occupancy
  // ====================================================================

  // A flit that left S0 last cycle sits in a slice input register whose
  // registered idle does not show it yet, so S0 stays busy one more cycle.
  logic busy_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_last_q <= 1'b0;
      busy_q       <= 1'b1;
    end else begin
      valid_last_q <= |valid_q;
      busy_q       <= (|valid_q) | valid_last_q;
    end
  end

  assign busy = busy_q;

endmodule
