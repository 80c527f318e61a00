# ----------------------------------------------------------------------
# global_route.tcl   Global route in the corridors, repair on routes
# ----------------------------------------------------------------------

source flow/lib/stage.tcl
source flow/lib/checks.tcl
source flow/lib/reports.tcl
source flow/age_top/checks.tcl
source flow/age_top/setup.tcl
source flow/age_top/corners.tcl
source flow/age_top/drain_buses.tcl

open_top_stage 4_2_drain_route $timing_corners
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

# The drain buses of rows 1 to 3 keep the routes of their own stage, and
# every other net is routed around them with the corridors closed.
set block [ord::get_db_block]
set drain_nets [dict create]
foreach name [upper_drain_nets] {
  dict set drain_nets $name 1
}
set other_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [dict exists $drain_nets [$net getName]]} continue
  lappend other_nets [$net getName]
}
set_nets_to_route $other_nets
puts "nets routed around [dict size $drain_nets] drain nets: [llength $other_nets]"

# The corridors keep less capacity than the drain routes there take, so
# the adjusted capacity overflows by design and the route is let through.
# Whether any edge is really short of tracks shows at the end of the
# incremental route below.
set bus_obstructions 1
set corridor_use others
source flow/age_top/bus_keepouts.tcl
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route \
  -congestion_report_file $report_dir/congestion.rpt \
  -allow_congestion \
  -verbose

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# ---- repair on the routes ------------------------------------------------------

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $route_setup_margin

# On the routes hold is mended without margin and with few cells, because
# every cell added now crowds the south band.
repair_hold $route_hold_margin $route_hold_buffer_percent
detailed_placement

# Decap cells take the empty rows ahead of detailed routing, so that the
# router keeps clear of their M1 shapes. Plain fillers close the gaps that
# no decap fits.
filler_placement [concat $decap_cells $fill_cells]
global_connect
global_route -end_incremental

# Repair may have led routes of drain nets elsewhere, so their guides are
# taken again from the drain stage.
write_guides $build_dir/5_1_others.guide
merge_guides $build_dir/4_2_drain.guide $build_dir/5_1_others.guide $build_dir/5_1_route.guide $drain_nets

check_placement -verbose
check_supplies {VDD VSS}

# ---- results --------------------------------------------------------------------

estimate_parasitics -global_routing
check_top_constraints global_route
report_placed_timing global_route
report_port_clocks $report_dir/global_route_ports.txt $timing_corners

save_stage 5_1_global_route
