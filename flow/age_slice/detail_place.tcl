# ----------------------------------------------------------------------
# detail_place.tcl   Electrical repair, legal placement, timing report
# ----------------------------------------------------------------------

source flow/lib/stage.tcl
source flow/lib/checks.tcl
source flow/lib/reports.tcl
source flow/lib/scan.tcl
source flow/age_slice/setup.tcl

open_stage 3_2_scan_chains
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers

# ---- repair --------------------------------------------------------------

# Setup is repaired here already, ahead of the tree, because the write data
# paths into the far banks come out of global placement well short.
estimate_parasitics -placement
buffer_ports

# The nets between ports and their buffers are held, so that no later
# repair hangs a late clock gate enable straight on a port.
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] eq "SIGNAL" && [$bterm getName] ne "clk"} {
    [$bterm getNet] setDoNotTouch 1
  }
}

repair_design
repair_timing -setup -setup_margin $setup_margin

# ---- legal placement ----------------------------------------------------

detailed_placement
optimize_mirroring
check_placement -verbose
check_supplies {VDD VSS}
check_scan_chains $build_dir/scan_chains.txt $scan_in_bus $scan_out_bus \
  $buffer_masters $inverter_masters

# ---- results --------------------------------------------------------------

estimate_parasitics -placement
check_constraints detail_place
report_placed_timing detail_place

save_stage 3_3_detail_place
write_def $build_dir/3_place.def
write_verilog -remove_cells [list $tap_cell] $build_dir/3_place.v
