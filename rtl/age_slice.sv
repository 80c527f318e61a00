// ----------------------------------------------------------------------
// age_slice.sv       Landing slice: queues, banks, scoreboard, drain
// ----------------------------------------------------------------------
module age_slice
  import age_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // broadcast from the spine
  input  logic [6:0]   bc_valid,
  input  logic [69:0]  bc_line,
  input  logic [895:0] bc_data,

  // configuration, quasi-static
  input  logic [69:0]  cfg_base,
  input  logic [48:0]  cfg_mask,
  input  logic [6:0]   cfg_chunk_mask,
  input  logic         cfg_load,

  // credits and events
  output logic [6:0]   credit_return,
  output logic [6:0]   err_duplicate,
  output logic         idle,

  // drain
  output logic         drain_valid,
  output logic [2:0]   drain_src,
  output logic [9:0]   drain_line,
  output logic [127:0] drain_data,
  output logic         drain_chunk_end,
  input  logic         drain_ready,

  // scan
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

endmodule
