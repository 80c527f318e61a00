// ----------------------------------------------------------------------
// age_reset_sync.sv  Core reset synchronizer and distribution
// ----------------------------------------------------------------------
module age_reset_sync #(
  parameter int COPIES = 1
) (
  input  logic              clk,
  input  logic              rst_n_async,
  output logic [COPIES-1:0] rst_n
);

  logic              rst_n_sync;
  logic [COPIES-1:0] rst_n_q;

  // ASAP7 has no scan flop with an asynchronous reset, so rst_n is
  // synchronized as data and asserts two edges late.
  age_sync u_sync (
    .clk (clk),
    .d   (rst_n_async),
    .q   (rst_n_sync)
  );

  // one flop per consumer group
  always_ff @(posedge clk) begin
    rst_n_q <= {COPIES{rst_n_sync}};
  end

  assign rst_n = rst_n_q;

endmodule
