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

# ---- drain relays ---------------------------------------------------------

# Each relay is held to its channel over its bus's corridor and the relay
# extension outward of it. The region is inclusive, so repair and the
# sign-off ECO may still put their buffers there.
set relay_groups [dict create]
set relay_boxes  [dict create]
foreach inst [$block getInsts] {
  if {[regexp $relay_pattern [$inst getName] -> relay_slice]} {
    dict lappend relay_groups $relay_slice $inst
  }
}
# Synthesis names only a relay's registers and clock gates, so its
# selects and inverters are found by connection: a cell that drives a
# relay register's data input, or one fed by a relay cell whose every load
# is a relay cell, joins the relay.
proc relay_logic {members} {
  set inside [dict create]
  foreach inst $members {
    dict set inside [$inst getName] 1
  }
  set changed 1
  while {$changed} {
    set changed 0
    foreach inst [dict keys $inside] {
      foreach iterm [[$::block findInst $inst] getITerms] {
        if {![$iterm isInputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        set cell [$driver getInst]
        set master [$cell getMaster]
        if {[dict exists $inside [$cell getName]] || [$master isBlock] ||
            [regexp {^(S?DFF|SDF|DHL|DLL|ICG)} [$master getName]]} continue
        set direct [expr {[[$iterm getMTerm] getName] eq "D"}]
        set fed 0
        foreach input [$cell getITerms] {
          if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
          set source [[$input getNet] getFirstOutput]
          if {$source ne "NULL" && [dict exists $inside [[$source getInst] getName]]} {
            set fed 1
          }
        }
        set enclosed 1
        foreach load [$net getITerms] {
          if {[$load isInputSignal] && ![dict exists $inside [[$load getInst] getName]]} {
            set enclosed 0
          }
        }
        if {$direct || ($fed && $enclosed)} {
          dict set inside [$cell getName] 1
          set changed 1
        }
      }
    }
  }
  lmap name [dict keys $inside] {$::block findInst $name}
}

dict for {relay_slice members} $relay_groups {
  set members [relay_logic $members]
  dict set relay_groups $relay_slice $members
  set row       [expr {$relay_slice % $column_rows}]
  set west      [expr {$relay_slice < $column_rows}]
  set column    [expr {$west ? 0 : $column_rows}]
  set below     [[$block findInst u_slice_[expr {$column + $row - $relay_rows_below}]] getBBox]
  set above     [[$block findInst u_slice_[expr {$column + $row - $relay_rows_below + 1}]] getBBox]
  set offset    [expr {round(($corridor_gap + ($row - 1) * $corridor_width) * $dbu)}]
  set reach     [expr {round($relay_extension * $dbu)}]
  set width     [expr {round($corridor_width * $dbu)}]
  if {$west} {
    set x1 [expr {[$below xMax] - $offset}]
    set x0 [expr {$x1 - $width - $reach}]
  } else {
    set x0 [expr {[$below xMin] + $offset}]
    set x1 [expr {$x0 + $width + $reach}]
  }
  set halo [expr {round($macro_halo * $dbu)}]
  set y0 [expr {[$below yMax] + $halo}]
  set y1 [expr {[$above yMin] - $halo}]
  set region [odb::dbRegion_create $block drain_relay_$relay_slice]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  set group [odb::dbGroup_create $region drain_relay_$relay_slice]
  foreach inst $members {
    $group addInst $inst
  }
  dict set relay_boxes $relay_slice [list $x0 $y0 $x1 $y1]
  puts [format "drain relay %d: %d cells in %.3f %.3f %.3f %.3f" $relay_slice [llength $members] \
    [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}] \
    [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}]]
}

# ---- relayed drain stations ---------------------------------------------------

# A station behind a relay has registers at both ends of the long hop
# from the relay, so the placer drew up to a third of its cells up the
# spine toward the relay, and drain_ready then missed at them by up to
# 530 ps. Such a station is held to a box in the band above its own pins,
# below the spine station.
dict for {relay_slice members} $relay_groups {
  set members {}
  foreach inst [$block getInsts] {
    if {[string match "u_drain_$relay_slice.*" [$inst getName]]} {
      lappend members $inst
    }
  }
  set members [relay_logic $members]
  set pin_x0 [[$block getDieArea] xMax]
  set pin_x1 0
  foreach term [$block getBTerms] {
    if {![string match "drain${relay_slice}_*" [$term getName]]} continue
    set box [$term getBBox]
    set pin_x0 [expr {min($pin_x0, [$box xMin])}]
    set pin_x1 [expr {max($pin_x1, [$box xMax])}]
  }
  set half [expr {round($drain_station_width * $dbu / 2)}]
  set centre [expr {($pin_x0 + $pin_x1) / 2}]
  set x0 [expr {$centre - $half}]
  set x1 [expr {$centre + $half}]
  set y0 [[$block getCoreArea] yMin]
  set y1 [expr {$y0 + round($drain_station_height * $dbu)}]
  set region [odb::dbRegion_create $block drain_station_$relay_slice]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  set group [odb::dbGroup_create $region drain_station_$relay_slice]
  foreach inst $members {
    $group addInst $inst
  }
  puts [format "drain station %d: %d cells in %.3f %.3f %.3f %.3f" $relay_slice [llength $members] \
    [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}] \
    [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}]]
}

# ---- drain corridors ---------------------------------------------------------

# With the drain corridors, each upper drain bus gets a region over its
# corridor in the row channels, which its repeaters join once repair has
# made them.
source flow/age_top/drain_corridors.tcl
if {[drain_corridors_on]} {
  create_drain_corridors
}

# ---- placement ------------------------------------------------------------

# The placer's route estimate sees the drain corridors. It leaves the
# netlist alone, so that the broadcast is buffered only after placement,
# along its own path up the spine, and not from wherever its drivers
# stood in the early iterations.
source flow/age_top/bus_keepouts.tcl
global_placement -timing_driven -density $place_density -keep_resize_below_overflow 0

# ---- relay bit slices ---------------------------------------------------------

# The placer sees every bit of a relay alike, since each runs from the
# same slice edge to the same station, so it scatters a bit's skid
# register, select and output register along the channel. Their wires then
# run lengthwise in a channel only 24 rows high, which global routing
# cannot hold. Each bit gets a column slot of three rows instead: skid
# register, select, output register, eight bits to a column. Detailed
# placement legalizes the slots, and the relay's control cells stay where
# the placer put them.
set row_step [expr {round($row_height * $dbu)}]
dict for {relay_slice box} $relay_boxes {
  lassign $box x0 y0 x1 y1
  set prefix [lindex [dict get $relay_groups $relay_slice] 0]
  regexp {^(.*u_drain_relay_\d+\.)} [$prefix getName] -> prefix
  set bits {}
  for {set bit 0} {[$block findInst "${prefix}head_q\[$bit\]\$_DFF_P_"] ne "NULL"} {incr bit} {
    lappend bits $bit
  }
  set rows      [expr {($y1 - $y0) / $row_step}]
  set per_column [expr {$rows / 3}]
  set columns   [expr {int(ceil(double([llength $bits]) / $per_column))}]
  set pitch     [expr {($x1 - $x0) / $columns}]
  set placed 0
  foreach bit $bits {
    set column [expr {$bit / $per_column}]
    set slot   [expr {$bit % $per_column}]
    set x      [expr {$x0 + $column * $pitch}]
    set head   [$block findInst "${prefix}head_q\[$bit\]\$_DFF_P_"]
    set skid   [$block findInst "${prefix}skid_q\[$bit\]\$_DFF_P_"]
    set select [[[[$head findITerm D] getNet] getFirstOutput] getInst]
    set stack [list $skid $select $head]
    for {set level 0} {$level < 3} {incr level} {
      set inst [lindex $stack $level]
      if {$inst eq "NULL" || [[$inst getMaster] isBlock]} continue
      $inst setLocation $x [expr {$y0 + (3 * $slot + $level) * $row_step}]
      incr placed
    }
  }
  puts [format "drain relay %d: %d bits in %d columns of %d, %d cells placed" $relay_slice \
    [llength $bits] $columns $per_column $placed]
}

estimate_parasitics -placement
report_worst_slack -max > $report_dir/global_place_slack.txt
report_tns            >> $report_dir/global_place_slack.txt
check_top_constraints global_place
save_stage 3_1_global_place
