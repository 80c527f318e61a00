# ----------------------------------------------------------------------
# global_route.tcl   Global route on M2 to M5 and timing repair
# ----------------------------------------------------------------------

source flow/lib/stage.tcl
source flow/lib/checks.tcl
source flow/lib/reports.tcl
source flow/age_slice/setup.tcl

open_stage 4_1_clock_tree $timing_corners
set ::clock_tree_built 1
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers

# ---- route -------------------------------------------------------------------

set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route \
  -congestion_report_file $report_dir/congestion.rpt \
  -verbose

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# ---- repair on the routes ------------------------------------------------------

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $route_setup_margin
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
detailed_placement
global_route -end_incremental

check_placement -verbose
check_supplies {VDD VSS}

# ---- results --------------------------------------------------------------------

estimate_parasitics -global_routing
check_constraints global_route
report_placed_timing global_route
report_clock_arrivals global_route clk

save_stage 5_1_global_route
