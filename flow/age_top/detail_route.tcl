# ----------------------------------------------------------------------
# detail_route.tcl   Detailed route of the top on M2 to M7
# ----------------------------------------------------------------------

source flow/lib/stage.tcl
source flow/lib/checks.tcl
source flow/age_top/setup.tcl
source flow/age_top/corners.tcl

open_top_stage 5_1_global_route $timing_corners
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
if {[info exists ::env(LAYOUT_SETTINGS)]} {
  source $::env(LAYOUT_SETTINGS)
}
# With the drain corridors, the guides of the drain rows' own routes
if {[info exists ::env(DRAIN_CORRIDORS)] && $::env(DRAIN_CORRIDORS)} {
  read_guides $build_dir/5_1_drain_route.guide
} else {
  read_guides $build_dir/5_1_route.guide
}

lassign [split $signal_layers -] bottom_layer top_layer
detailed_route \
  -bottom_routing_layer $bottom_layer \
  -top_routing_layer    $top_layer \
  -output_drc           $report_dir/detail_route_drc.rpt \
  -droute_end_iter      $route_iterations \
  -verbose 1

set channel [open $report_dir/detail_route_drc.rpt]
set markers [regexp -all -line {^\s*violation type:} [read $channel]]
close $channel
puts "router markers left: $markers"

save_stage 5_2_detail_route
