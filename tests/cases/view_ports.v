// ----------------------------------------------------------------------
// view_ports.v       Port list of the view check's case
// ----------------------------------------------------------------------
module view_case (clk,
    data_in,
    data_out);
 input clk;
 input [1:0] data_in;
 output data_out;
endmodule
