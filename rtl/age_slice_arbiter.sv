// ----------------------------------------------------------------------
// age_slice_arbiter.sv  Round-robin arbiter
// ----------------------------------------------------------------------
module age_slice_arbiter #(
  parameter int WIDTH = 7
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] request,
  output logic [WIDTH-1:0] grant
);

  logic [WIDTH-1:0] above_last;
  logic [WIDTH-1:1] after_grant;
  logic [WIDTH-1:0] upper_request;
  logic [WIDTH-1:0] upper_grant;
  logic [WIDTH-1:0] lower_grant;
  logic             upper_any;

  // lowest requester above the last grant, else lowest overall
  assign above_last    = {after_grant, 1'b0};
  assign upper_request = request & above_last;
  assign upper_any     = |upper_request;
  assign upper_grant   = upper_request & (~upper_request + WIDTH'(1));
  assign lower_grant   = request & (~request + WIDTH'(1));
  assign grant         = upper_any ? upper_grant : lower_grant;

  // priority moves past the winner
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      after_grant <= '0;
    end else if (|request) begin
      after_grant <= ~(grant[WIDTH-2:0] - (WIDTH-1)'(1));
    end
  end

endmodule
