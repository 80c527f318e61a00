// ----------------------------------------------------------------------
// age_dup_counter.sv  Dropped duplicate count per source
// ----------------------------------------------------------------------
module age_dup_counter
  import age_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           clear,

  input  logic [SLICES-1:0][SOURCES-1:0] err_duplicate,

  output logic [SOURCES-1:0][15:0]       dup_count
);

  // slice pins straight into flops
  logic [SLICES-1:0][SOURCES-1:0] err_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      err_q <= '0;
    end else begin
      err_q <= err_duplicate;
    end
  end

  logic [SOURCES-1:0][15:0] count_q;

  for (genvar s = 0; s < SOURCES; s++) begin : g_source
    logic [3:0] increment;
    logic [3:0] increment_q;

    always_comb begin
      increment = '0;
      for (int k = 0; k < SLICES; k++) begin
        increment = increment + 4'(err_q[k][s]);
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n || clear) begin
        increment_q <= '0;
        count_q[s]  <= '0;
      end else begin
        increment_q <= increment;
        count_q[s]  <= count_q[s] + 16'(increment_q);
      end
    end
  end

  assign dup_count = count_q;

endmodule
