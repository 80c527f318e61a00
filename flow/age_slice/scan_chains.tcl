# ----------------------------------------------------------------------
# scan_chains.tcl    Eight slice chains stitched by location
# ----------------------------------------------------------------------

source flow/lib/stage.tcl
source flow/lib/scan.tcl
source flow/age_slice/setup.tcl

open_stage 3_1_global_place

stitch_scan_chains $scan_chains $scan_row $scan_in_bus $scan_out_bus \
  $buffer_cell $first_sync_stages $build_dir/scan_chains.txt
global_connect

save_stage 3_2_scan_chains
