// ----------------------------------------------------------------------
// age_top.sv         Landing engine top: ingress, spine, drain, AHB
// ----------------------------------------------------------------------
module age_top (
  input  logic         clk,
  input  logic         rst_n,

  // receive port 0
  input  logic         rx0_valid,
  input  logic [12:0]  rx0_line,
  input  logic [127:0] rx0_data,
  output logic         rx0_credit,

  // drain port 0
  output logic         drain0_valid,
  output logic [2:0]   drain0_src,
  output logic [12:0]  drain0_line,
  output logic [127:0] drain0_data,
  input  logic         drain0_ready,

  // receive port 1
  input  logic         rx1_valid,
  input  logic [12:0]  rx1_line,
  input  logic [127:0] rx1_data,
  output logic         rx1_credit,

  // drain port 1
  output logic         drain1_valid,
  output logic [2:0]   drain1_src,
  output logic [12:0]  drain1_line,
  output logic [127:0] drain1_data,
  input  logic         drain1_ready,

  // receive port 2
  input  logic         rx2_valid,
  input  logic [12:0]  rx2_line,
  input  logic [127:0] rx2_data,
  output logic         rx2_credit,

  // drain port 2
  output logic         drain2_valid,
  output logic [2:0]   drain2_src,
  output logic [12:0]  drain2_line,
  output logic [127:0] drain2_data,
  input  logic         drain2_ready,

  // receive port 3
  input  logic         rx3_valid,
  input  logic [12:0]  rx3_line,
  input  logic [127:0] rx3_data,
  output logic         rx3_credit,

  // drain port 3
  output logic         drain3_valid,
  output logic [2:0]   drain3_src,
  output logic [12:0]  drain3_line,
  output logic [127:0] drain3_data,
  input  logic         drain3_ready,

  // receive port 4
  input  logic         rx4_valid,
  input  logic [12:0]  rx4_line,
  input  logic [127:0] rx4_data,
  output logic         rx4_credit,

  // drain port 4
  output logic         drain4_valid,
  output logic [2:0]   drain4_src,
  output logic [12:0]  drain4_line,
  output logic [127:0] drain4_data,
  input  logic         drain4_ready,

  // receive port 5
  input  logic         rx5_valid,
  input  logic [12:0]  rx5_line,
  input  logic [127:0] rx5_data,
  output logic         rx5_credit,

  // drain port 5
  output logic         drain5_valid,
  output logic [2:0]   drain5_src,
  output logic [12:0]  drain5_line,
  output logic [127:0] drain5_data,
  input  logic         drain5_ready,

  // receive port 6
  input  logic         rx6_valid,
  input  logic [12:0]  rx6_line,
  input  logic [127:0] rx6_data,
  output logic         rx6_credit,

  // drain port 6
  output logic         drain6_valid,
  output logic [2:0]   drain6_src,
  output logic [12:0]  drain6_line,
  output logic [127:0] drain6_data,
  input  logic         drain6_ready,

  // drain port 7
  output logic         drain7_valid,
  output logic [2:0]   drain7_src,
  output logic [12:0]  drain7_line,
  output logic [127:0] drain7_data,
  input  logic         drain7_ready,

  // AHB-Lite slave
  input  logic         hclk,
  input  logic         hresetn,
  input  logic         hsel,
  input  logic [11:0]  haddr,
  input  logic [1:0]   htrans,
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  input  logic [2:0]   hburst,
  input  logic [3:0]   hprot,
  input  logic         hmastlock,
  input  logic [31:0]  hwdata,
  input  logic         hready,
  output logic [31:0]  hrdata,
  output logic         hreadyout,
  output logic         hresp,

  // scan
  input  logic         scan_en,
  input  logic [67:0]  scan_in,
  output logic [67:0]  scan_out
);

endmodule
