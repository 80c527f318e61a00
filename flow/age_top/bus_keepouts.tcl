# ----------------------------------------------------------------------
# bus_keepouts.tcl   Routing keep-outs over the slices for the drain buses
# ----------------------------------------------------------------------

# Sourced ahead of every global route of the top. Over a slice the top
# routes only on M6 and M7, and those layers are kept for the drain buses
# of the rows above: each bus runs south on M7 in a corridor of its own,
# and turns on M6 over its own slice's drain pins. Global routing gets no
# capacity anywhere else over the slices.
#
# corridor_use chooses who may take the corridors. With "drains" only the
# drain buses are routed, and the spine above the band is closed to them
# as well. With "others" the drain buses are routed already, and the
# corridors and turn strips keep only a small share of their capacity, so
# that the routes there fill them and every other net stays out. Unset,
# the corridors are open to all.

source flow/age_top/drain_buses.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
if {![info exists corridor_use]} {
  set corridor_use all
}

# Capacity alone leaves a few wires over the slices at the edges of the
# keep-outs, so the routed stages also lay obstructions, once, which the
# detailed router keeps to as well. They spare the supply vias that drop
# to the slices.
set obstruct [expr {[info exists bus_obstructions] && $bus_obstructions}]
foreach obstruction [$block getObstructions] {
  if {[[$obstruction getBBox] getTechLayer] ne "NULL"} {
    set obstruct 0
  }
}

proc keep_out {layer x0 y0 x1 y1} {
  if {$x1 - $x0 < 0.5 || $y1 - $y0 < 0.5} return
  set_global_routing_region_adjustment [list $x0 $y0 $x1 $y1] -layer $layer -adjustment 1.0
  if {$::obstruct} {
    set obstruction [odb::dbObstruction_create $::block [[ord::get_db_tech] findLayer $layer] \
      [expr {round($x0 * $::dbu)}] [expr {round($y0 * $::dbu)}] \
      [expr {round($x1 * $::dbu)}] [expr {round($y1 * $::dbu)}]]
    $obstruction setExceptPGNetsObstruction
  }
  lappend ::keepouts [list $layer $x0 $y0 $x1 $y1]
}

# the parts left open to the drain buses
proc corridor_part {layer x0 y0 x1 y1} {
  if {$::corridor_use ne "others" || $x1 - $x0 < 0.5 || $y1 - $y0 < 0.5} return
  set_global_routing_region_adjustment [list $x0 $y0 $x1 $y1] -layer $layer \
    -adjustment $::corridor_closure
}

set keepouts {}
set corridor_report [open $report_dir/bus_corridors.txt w]
puts $corridor_report [format "%-10s %-8s %9s %9s %9s" slice drain x0 x1 turn_y]

foreach column [slice_columns] {
  set west [expr {[[lindex $column 0] getOrient] eq "MY"}]

  set corridors {}
  for {set row 1} {$row < [llength $column]} {incr row} {
    set inst [lindex $column $row]
    lassign [drain_corridor $inst $row] x0 x1 strip_y1
    lappend corridors [list $row $x0 $x1 $strip_y1]
    puts $corridor_report [format "%-10s %-8s %9.3f %9.3f %9.3f" [$inst getName] \
      drain[string range [$inst getName] [string length u_slice_] end] $x0 $x1 $strip_y1]
  }

  for {set row 0} {$row < [llength $column]} {incr row} {
    set box [[lindex $column $row] getBBox]
    set sx0 [um [$box xMin]]
    set sy0 [um [$box yMin]]
    set sx1 [um [$box xMax]]
    set sy1 [um [$box yMax]]

    # M7: corridors of the rows above run the full height, the row's own
    # corridor up to the top of its drain strip
    set open {}
    foreach corridor $corridors {
      lassign $corridor corridor_row x0 x1 turn_y
      if {$corridor_row > $row} {
        lappend open [list $x0 $x1 $sy1]
      } elseif {$corridor_row == $row} {
        lappend open [list $x0 $x1 $turn_y]
      }
    }
    set open [lsort -real -index 0 $open]
    set x $sx0
    foreach interval $open {
      lassign $interval x0 x1 top
      # The drain buses route inside their corridors by a margin, because
      # the detailed router strays up to about 1.4 um from the guides.
      if {$corridor_use eq "drains"} {
        set x0 [expr {$x0 + $corridor_inset}]
        set x1 [expr {$x1 - $corridor_inset}]
      }
      keep_out M7 $x $sy0 $x0 $sy1
      keep_out M7 $x0 $top $x1 $sy1
      corridor_part M7 $x0 $sy0 $x1 $top
      set x $x1
    }
    keep_out M7 $x $sy0 $sx1 $sy1

    # M6: only the turn from the drain pins at the spine edge out to the
    # row's own corridor
    set turn {}
    foreach corridor $corridors {
      if {[lindex $corridor 0] == $row} {
        set turn $corridor
      }
    }
    if {$turn eq ""} {
      keep_out M6 $sx0 $sy0 $sx1 $sy1
      continue
    }
    lassign $turn corridor_row x0 x1 turn_y
    keep_out M6 $sx0 $turn_y $sx1 $sy1
    if {$west} {
      keep_out M6 $sx0 $sy0 $x0 $turn_y
      corridor_part M6 $x0 $sy0 $sx1 $turn_y
    } else {
      keep_out M6 $x1 $sy0 $sx1 $turn_y
      corridor_part M6 $sx0 $sy0 $x1 $turn_y
    }
  }
}
close $corridor_report

# The drain buses alone get no spine above the band, so that each one
# crosses the slices below its own in its corridor. Beside its own drain
# pins a strip at the spine edge stays open for the way out to the turn
# strip, and so does the foot of the spine, where the buses of the inner
# stations cross. With the strips open all the way, the buses dropped to
# the row channel and ran along it instead of over the turn strip.
proc close_spine {x0 y0 x1 y1} {
  if {$x1 - $x0 < 0.01 || $y1 - $y0 < 0.01} return
  lassign [split $::signal_layers -] bottom_layer top_layer
  set inside 0
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    if {[$layer getName] eq $bottom_layer} {
      set inside 1
    }
    if {$inside} {
      set_global_routing_region_adjustment [list $x0 $y0 $x1 $y1] -layer [$layer getName] -adjustment 1.0
    }
    if {[$layer getName] eq $top_layer} {
      set inside 0
    }
  }
}

if {$corridor_use eq "drains"} {
  lassign [spine_edges] spine_x0 spine_x1
  set foot [expr {1e9}]
  set die_top [um [[$block getDieArea] yMax]]
  foreach column [slice_columns] {
    set foot [expr {min($foot, [um [[[lindex $column 0] getBBox] yMin]] + $spine_foot_margin)}]
  }
  close_spine [expr {$spine_x0 + $spine_pin_margin}] $foot [expr {$spine_x1 - $spine_pin_margin}] $die_top
  foreach column [slice_columns] {
    if {[[lindex $column 0] getOrient] eq "MY"} {
      set x0 $spine_x0
      set x1 [expr {$spine_x0 + $spine_pin_margin}]
    } else {
      set x0 [expr {$spine_x1 - $spine_pin_margin}]
      set x1 $spine_x1
    }
    set y $foot
    for {set row 1} {$row < [llength $column]} {incr row} {
      set inst [lindex $column $row]
      set strip_y0 [um [[$inst getBBox] yMin]]
      set strip_y1 [lindex [drain_corridor $inst $row] 2]
      close_spine $x0 $y $x1 $strip_y0
      set y $strip_y1
    }
    close_spine $x0 $y $x1 $die_top
  }
}
puts "routing keep-outs over the slices: [llength $keepouts], corridors for $corridor_use"
