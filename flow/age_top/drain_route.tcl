# ----------------------------------------------------------------------
# drain_route.tcl    Upper-row drain buses placed and routed first
# ----------------------------------------------------------------------

source flow/lib/stage.tcl
source flow/lib/checks.tcl
source flow/lib/reports.tcl
source flow/age_top/checks.tcl
source flow/age_top/setup.tcl
source flow/age_top/corners.tcl
source flow/age_top/drain_buses.tcl

open_top_stage 4_1_clock_tree $timing_corners
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
if {[info exists ::env(LAYOUT_SETTINGS)]} {
  source $::env(LAYOUT_SETTINGS)
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ======================================================================
# Repeaters in the corridors
# ======================================================================

# Repair left the drain repeaters wherever the placer found room, mostly
# in the spine. Each drain wire of rows 1 to 3 gets a chain of its own
# instead: one repeater in every row channel below its slice and one in
# the band, each below the bus's corridor, so that every stretch of the
# wire over a slice runs straight down that corridor. The band repeaters
# are spread over the height of the band, because the buses cross there
# on their way to the stations, and all at the top of the band they put
# 25 to 32 wires a gcell on 19 to 22 tracks. A band repeater that falls in
# a station's region joins it.

set repeater_count 0
set new_repeaters {}

proc add_repeater {master input x y {group NULL}} {
  set name drain_repeater_$::repeater_count
  set output [odb::dbNet_create $::block drain_wire_$::repeater_count]
  incr ::repeater_count
  set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  $inst setPlacementStatus PLACED
  if {$group ne "NULL"} {
    $group addInst $inst
  }
  lappend ::new_repeaters $inst
  return $output
}

# the region whose box holds a place in the band, if any
proc region_at {x y} {
  foreach group [$::block getGroups] {
    set region [$group getRegion]
    if {$region eq "NULL"} continue
    foreach box [$region getBoundaries] {
      if {$x * $::dbu >= [$box xMin] && $x * $::dbu < [$box xMax] &&
          $y * $::dbu >= [$box yMin] && $y * $::dbu < [$box yMax]} {
        return $group
      }
    }
  }
  return NULL
}

proc move_end {end net} {
  set term [lindex $end 0]
  $term disconnect
  $term connect $net
}

proc has_loads {net} {
  if {[llength [$net getBTerms]]} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      return 1
    }
  }
  return 0
}

# Old repeaters whose output now drives nothing are removed, from the
# far end back, with the nets that this empties.
proc prune_repeaters {names} {
  set removed 0
  set changed 1
  while {$changed} {
    set changed 0
    foreach name $names {
      set inst [$::block findInst $name]
      if {$inst eq "NULL"} continue
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL" && [has_loads $output]} continue
      set input [[$inst findITerm A] getNet]
      foreach iterm [$inst getITerms] {
        $iterm disconnect
      }
      odb::dbInst_destroy $inst
      foreach net [list $input $output] {
        if {$net ne "NULL" && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
          odb::dbNet_destroy $net
        }
      }
      incr removed
      set changed 1
    }
  }
  return $removed
}

set chains 0
set removed 0
set buses [dict create]
foreach pin [upper_drain_pins] {
  lassign $pin inst row column iterm
  dict lappend buses [$inst getName] $pin
}

dict for {slice pins} $buses {
  lassign [lindex $pins 0] inst row column
  lassign [drain_corridor $inst $row] x0 x1
  set channels [drain_channels $column $row]
  set band_top [um [[[lindex $column 0] getBBox] yMin]]
  set core_y0 [um [[$block getCoreArea] yMin]]

  # Wires are spread across the corridor in the order of their pins, one
  # cell row after the other, and legalization settles them.
  set pins [lsort -command {apply {{a b} {
    expr {[lindex [[lindex $a 3] getAvgXY] 2] - [lindex [[lindex $b 3] getAvgXY] 2]}
  }}} $pins]
  set x0 [expr {$x0 + $corridor_inset}]
  set x1 [expr {$x1 - $corridor_inset}]
  set spacing [expr {($x1 - $x0) / [llength $pins]}]
  set index 0
  foreach pin $pins {
    set iterm [lindex $pin 3]
    set x [expr {$x0 + ($index + 0.5) * $spacing}]
    lassign [drain_trace $iterm] nets old ends
    set old_names [lmap repeater $old {$repeater getName}]
    set net_names [lmap net $nets {$net getName}]
    set even {}
    set odd {}
    foreach end $ends {
      if {[lindex $end 1]} {
        lappend odd $end
      } else {
        lappend even $end
      }
    }
    set places {}
    foreach channel $channels {
      lassign $channel y0 y1
      set rows [expr {max(1, int(($y1 - $y0) / $row_height) - 1)}]
      lappend places [list $x [expr {$y0 + (($index % $rows) + 0.5) * $row_height}]]
    }
    set band_y [expr {$core_y0 + ($index + 0.5) * ($band_top - $core_y0) / [llength $pins]}]
    lappend places [list $x $band_y]
    set group [region_at $x $band_y]

    if {[$iterm isOutputSignal]} {
      # slice output: the chain runs south, and ends that saw an odd
      # count of inverters hang behind one inverter in the band
      $iterm disconnect
      set net [odb::dbNet_create $block drain_wire_$repeater_count]
      incr repeater_count
      $iterm connect $net
      foreach place [lrange $places 0 end-1] {
        set net [add_repeater $drain_repeater $net {*}$place]
      }
      set net [add_repeater $drain_repeater $net {*}[lindex $places end] $group]
      foreach end $even {
        move_end $end $net
      }
      if {[llength $odd]} {
        set inverted [add_repeater $drain_inverter $net {*}[lindex $places end] $group]
        foreach end $odd {
          move_end $end $inverted
        }
      }
    } else {
      # slice input: the chain runs north from the driver in the band
      if {[llength $ends] != 1} {
        error "$slice/[[$iterm getMTerm] getName] has [llength $ends] drivers"
      }
      set driver [lindex $ends 0 0]
      set net [$driver getNet]
      $iterm disconnect
      set places [lreverse $places]
      if {[lindex $ends 0 1]} {
        set net [add_repeater $drain_inverter $net {*}[lindex $places 0] $group]
      }
      set net [add_repeater $drain_repeater $net {*}[lindex $places 0] $group]
      foreach place [lrange $places 1 end] {
        set net [add_repeater $drain_repeater $net {*}$place]
      }
      $iterm connect $net
    }
    incr removed [prune_repeaters $old_names]
    foreach name $net_names {
      set net [$block findNet $name]
      if {$net ne "NULL" && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
        odb::dbNet_destroy $net
      }
    }
    incr chains
    incr index
  }
}
puts "drain chains rebuilt: $chains, repeaters added: [llength $new_repeaters], removed: $removed"

detailed_placement
check_placement -verbose

# The repeaters stay where they stand and as they are. So do the far ends,
# so that the routes below still reach them after later repairs.
set drain_nets [upper_drain_nets]
set held_cells {}
foreach pin [upper_drain_pins] {
  lassign [drain_trace [lindex $pin 3]] nets repeaters ends
  foreach inst $repeaters {
    lappend held_cells [$inst getName]
  }
  foreach end $ends {
    set term [lindex $end 0]
    if {[string match *dbITerm $term]} {
      lappend held_cells [[$term getInst] getName]
    }
  }
}
set held_cells [lsort -unique $held_cells]
foreach name $held_cells {
  [$block findInst $name] setPlacementStatus FIRM
}
set_dont_touch [get_nets $drain_nets]
set_dont_touch [get_cells [lsort -unique [lmap inst $new_repeaters {$inst getName}]]]
puts "drain nets held: [llength $drain_nets], cells fixed: [llength $held_cells]"

# ======================================================================
# Route
# ======================================================================

set corridor_use drains
source flow/age_top/bus_keepouts.tcl
set_global_routing_layer_adjustment $signal_layers $route_adjustment
set_nets_to_route $drain_nets
global_route \
  -congestion_report_file $report_dir/drain_congestion.rpt \
  -verbose
write_guides $build_dir/4_2_drain.guide

# ======================================================================
# Results
# ======================================================================

estimate_parasitics -placement
check_top_constraints drain_route
report_placed_timing drain_route

save_stage 4_2_drain_route
