// ----------------------------------------------------------------------
// age_pkg.sv         Shared sizes of the landing engine
// ----------------------------------------------------------------------
package age_pkg;

  // sources, slices, banks
  localparam int SOURCES      = 7;
  localparam int SLICES       = 8;
  localparam int BANKS        = 4;

  // flit and line fields
  localparam int DATA_BITS    = 128;
  localparam int OFFSET_BITS  = 13;
  localparam int LINE_BITS    = 10;

  // queue entries per source in each slice
  localparam int QUEUE_DEPTH  = 3;

  // ingress entries per receive port
  localparam int LINK_CREDITS = 4;

endpackage
