# ----------------------------------------------------------------------
# finish.tcl         Fill, routed views, extraction and timing
# ----------------------------------------------------------------------

source flow/lib/stage.tcl
source flow/lib/checks.tcl
source flow/lib/reports.tcl
source flow/age_top/checks.tcl
source flow/age_top/setup.tcl
source flow/age_top/corners.tcl

open_top_stage 5_2_detail_route $timing_corners
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
foreach {layer resistance} $mesh_layer_rc {
  set_layer_rc -layer $layer -resistance $resistance -capacitance $mesh_capacitance
}

# ---- fill -------------------------------------------------------------------------

filler_placement $fill_cells
global_connect
check_placement -verbose
check_supplies {VDD VSS}

# ---- views --------------------------------------------------------------------------

# The database and DEF are written ahead of extraction, which drops the
# router's patches.
save_stage 6_1_fill
write_def $build_dir/6_route.def
write_verilog -remove_cells [concat [list $tap_cell] $decap_cells $fill_cells] $build_dir/6_route.v

# ---- extraction and timing ----------------------------------------------------------

read_routed_parasitics $build_dir/6_route.spef

check_top_constraints finish
report_corner_timing $report_dir/finish_corners.txt $timing_corners
report_placed_timing finish
report_port_clocks $report_dir/finish_ports.txt $timing_corners
