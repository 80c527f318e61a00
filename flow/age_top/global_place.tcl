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

# ---- drain stations ---------------------------------------------------------

# The cells on the drain pins of rows 1 to 3 are held to the band, each
# bus's over its own drain ports. Left free, the placer pulls them up the
# spine towards their slices, and their buses then never cross the slices
# below. A region excludes all other cells, so each is kept narrow, and
# neighbours meet halfway between their ports.
source flow/age_top/drain_buses.tcl
set core_y0 [[$block getCoreArea] yMin]
set margin [expr {round($station_margin * $dbu)}]
set spans {}
foreach pin [upper_drain_pins] {
  lassign $pin inst
  dict lappend station_pins [$inst getName] $pin
}
dict for {slice pins} $station_pins {
  set index [string range $slice [string length u_slice_] end]
  set x0 [[$block getDieArea] xMax]
  set x1 0
  foreach term [$block getBTerms] {
    if {![string match drain${index}_* [$term getName]]} continue
    set x0 [expr {min($x0, [[$term getBBox] xMin])}]
    set x1 [expr {max($x1, [[$term getBBox] xMax])}]
  }
  lappend spans [list $slice [expr {$x0 - $margin}] [expr {$x1 + $margin}] $x0 $x1]
}
set spans [lsort -integer -index 1 $spans]
for {set i 1} {$i < [llength $spans]} {incr i} {
  set west [lindex $spans [expr {$i - 1}]]
  set east [lindex $spans $i]
  if {[lindex $west 2] > [lindex $east 1]} {
    set middle [expr {([lindex $west 4] + [lindex $east 3]) / 2}]
    lset spans [expr {$i - 1}] 2 $middle
    lset spans $i 1 $middle
  }
}

set held 0
foreach span $spans {
  lassign $span slice x0 x1
  set index [string range $slice [string length u_slice_] end]
  set region [odb::dbRegion_create $block drain_station_$index]
  odb::dbBox_create $region $x0 $core_y0 $x1 $band_y1
  set group [odb::dbGroup_create $region drain_station_$index]
  set cells {}
  foreach pin [dict get $station_pins $slice] {
    lassign [drain_trace [lindex $pin 3]] nets repeaters ends
    foreach end $ends {
      set term [lindex $end 0]
      if {[string match *dbITerm $term]} {
        lappend cells [$term getInst]
      }
    }
  }
  foreach inst [lsort -unique $cells] {
    if {[$inst getGroup] eq "NULL"} {
      $group addInst $inst
      incr held
    }
  }
  puts [format "drain station %s: x %.3f to %.3f" $index [expr {double($x0) / $dbu}] [expr {double($x1) / $dbu}]]
}
puts "drain station cells held to the band: $held"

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
