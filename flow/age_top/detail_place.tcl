# ----------------------------------------------------------------------
# detail_place.tcl   Electrical repair, legal placement, timing report
# ----------------------------------------------------------------------

source flow/lib/stage.tcl
source flow/lib/checks.tcl
source flow/lib/reports.tcl
source flow/age_top/checks.tcl
source flow/age_top/setup.tcl
source flow/age_top/relay_groups.tcl

open_stage 3_2_scan_chains
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers

# ---- repair --------------------------------------------------------------

# Setup is repaired ahead of the tree too, because global placement
# leaves the netlist alone and the long drain handshakes arrive short.
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin
join_relay_groups

# ---- legal placement ----------------------------------------------------

# Repair puts some buffers over the slices, and legalization then moves
# them by up to 330 um. A second repair from the legal placement mends the
# paths that this stretched.
detailed_placement
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin
join_relay_groups
detailed_placement
optimize_mirroring
check_placement -verbose
check_supplies {VDD VSS}

# ---- results --------------------------------------------------------------

estimate_parasitics -placement
check_top_constraints detail_place
report_placed_timing detail_place

save_stage 3_3_detail_place
write_def $build_dir/3_place.def
write_verilog -remove_cells [list $tap_cell] $build_dir/3_place.v
