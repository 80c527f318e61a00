# ----------------------------------------------------------------------
# global_route.tcl   Global route in the corridors, repair on routes
# ----------------------------------------------------------------------

source flow/lib/stage.tcl
source flow/lib/checks.tcl
source flow/lib/reports.tcl
source flow/age_top/checks.tcl
source flow/age_top/setup.tcl
source flow/age_top/corners.tcl
source flow/age_top/relay_groups.tcl

open_top_stage 4_1_clock_tree $timing_corners
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
if {[info exists ::env(LAYOUT_SETTINGS)]} {
  source $::env(LAYOUT_SETTINGS)
}

# The platform gives M8 and M9 no resistance, which stops the power
# analysis of later reports. They carry the mesh only.
foreach {layer resistance} $mesh_layer_rc {
  set_layer_rc -layer $layer -resistance $resistance -capacitance $mesh_capacitance
}

# ---- route -------------------------------------------------------------------

set bus_obstructions 1
source flow/age_top/bus_keepouts.tcl
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route \
  -congestion_report_file $report_dir/congestion.rpt \
  -verbose
write_guides $build_dir/5_1_route.guide

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# ---- repair on the routes ------------------------------------------------------

global_route -start_incremental
release_hold_buffers $release_setup_limit $release_hold_margin
repair_design
repair_timing -setup -setup_margin $route_setup_margin

# On the routes hold is mended without margin and with few cells, because
# every cell added now crowds the south band.
repair_hold $route_hold_margin $route_hold_buffer_percent
join_relay_groups
detailed_placement

# Decap cells take the empty rows ahead of detailed routing, so that the
# router keeps clear of their M1 shapes. Plain fillers close the gaps that
# no decap fits.
filler_placement [concat $decap_cells $fill_cells]
global_connect
global_route -end_incremental
write_guides $build_dir/5_1_route.guide

check_placement -verbose
check_supplies {VDD VSS}

# ---- results --------------------------------------------------------------------

estimate_parasitics -global_routing
check_top_constraints global_route
report_placed_timing global_route
report_port_clocks $report_dir/global_route_ports.txt $timing_corners

save_stage 5_1_global_route
