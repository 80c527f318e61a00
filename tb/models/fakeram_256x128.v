// ----------------------------------------------------------------------
// fakeram_256x128.v  Simulation model of the 256 x 128 SRAM macro
// ----------------------------------------------------------------------
module fakeram_256x128 (
  output reg  [127:0] rd_out,
  input  wire [7:0]   addr_in,
  input  wire         we_in,
  input  wire [127:0] wd_in,
  input  wire         clk,
  input  wire         ce_in
);

  reg [127:0] mem [0:255];
  integer     i;

  // A write replaces the word. An access with an unknown address or
  // write enable spoils the whole array, as on the macro.
  always @(posedge clk) begin
    if (ce_in) begin
      if (^{we_in, addr_in} === 1'bx) begin
        for (i = 0; i < 256; i = i + 1) begin
          mem[i] <= 128'bx;
        end
      end else if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= 128'bx;
    end
  end

endmodule
