# ----------------------------------------------------------------------
# detail_route.tcl   Detailed route and routed timing
# ----------------------------------------------------------------------

source flow/lib/stage.tcl
source flow/lib/reports.tcl
source flow/age_slice/setup.tcl

open_stage 5_1_global_route $timing_corners
set ::clock_tree_built 1
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers

# ---- route -------------------------------------------------------------------

lassign [split $signal_layers -] bottom_layer top_layer
detailed_route \
  -bottom_routing_layer $bottom_layer \
  -top_routing_layer    $top_layer \
  -droute_end_iter      $route_iterations \
  -output_drc           $report_dir/detail_route_drc.rpt \
  -verbose              1

check_antennas -report_file $report_dir/detail_route_antennas.rpt

# The database is written before extraction, which drops the router's
# patches.
save_stage 5_2_detail_route

# ---- routed timing -------------------------------------------------------------

read_routed_parasitics $build_dir/5_2_detail_route.spef
report_placed_timing detail_route
report_clock_arrivals detail_route clk
