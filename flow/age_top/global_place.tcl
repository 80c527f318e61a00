# ----------------------------------------------------------------------
# global_place.tcl   Timing-driven global placement of the top
# ----------------------------------------------------------------------

source flow/lib/stage.tcl
source flow/lib/checks.tcl
source flow/age_top/checks.tcl
source flow/age_top/setup.tcl

open_stage 2_3_scan_swap
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers
check_top_constraints global_place
check_macros {MY R0}

# ---- spine station ------------------------------------------------------

# The registers of S0 are held to the foot of the spine, from where the
# broadcast rises straight up. Left free, the placer pulls them west
# towards the receive ports, and the broadcast then crosses slice 0.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set spine_x0 0
set spine_x1 [[$block getDieArea] xMax]
set band_y1  [[$block getDieArea] yMax]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MY"} {
    set spine_x0 [expr {max($spine_x0, [$box xMax])}]
  } else {
    set spine_x1 [expr {min($spine_x1, [$box xMin])}]
  }
  set band_y1 [expr {min($band_y1, [$box yMin])}]
}
set station_y0 [expr {$band_y1 - round($station_height * $dbu)}]

set region [odb::dbRegion_create $block spine_station]
odb::dbBox_create $region $spine_x0 $station_y0 $spine_x1 $band_y1
set group [odb::dbGroup_create $region spine_station]
set members 0
foreach inst [$block getInsts] {
  if {[string match $station_cells [$inst getName]]} {
    $group addInst $inst
    incr members
  }
}
puts [format "spine station: %d registers in %.3f %.3f %.3f %.3f" $members \
  [expr {double($spine_x0) / $dbu}] [expr {double($station_y0) / $dbu}] \
  [expr {double($spine_x1) / $dbu}] [expr {double($band_y1) / $dbu}]]

# ---- placement ------------------------------------------------------------

# The placer's route estimate sees the drain corridors. It leaves the
# netlist alone, so that the broadcast is buffered only after placement,
# along its own path up the spine, and not from wherever its drivers
# stood in the early iterations.
source flow/age_top/bus_keepouts.tcl
global_placement -timing_driven -density $place_density -keep_resize_below_overflow 0

estimate_parasitics -placement
report_worst_slack -max > $report_dir/global_place_slack.txt
report_tns            >> $report_dir/global_place_slack.txt
check_top_constraints global_place
save_stage 3_1_global_place
