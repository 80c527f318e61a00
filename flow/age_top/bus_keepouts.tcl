# ----------------------------------------------------------------------
# bus_keepouts.tcl   Routing keep-outs over the slices for the drain buses
# ----------------------------------------------------------------------

# Sourced ahead of every global route of the top. With drain_route_row
# set, the route is that of the drain buses of one row alone, after the
# whole route: each keeps to its own corridor and turn strip, and the spine
# is closed to it. Row 0 routes again the other nets that the whole route
# led over a slice, with every slice closed (see drain_guides.tcl). Over a
# slice the top
# routes only on M6 and M7, and those layers are kept for the drain buses
# of the rows above: each bus runs south on M7 in a corridor of its own,
# and turns on M6 over its own slice's drain pins. Global routing gets no
# capacity anywhere else over the slices.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc um {value} {
  expr {double($value) / $::dbu}
}

# y span of a slice's drain pins, as placed
proc drain_strip {inst} {
  set low  1e9
  set high -1e9
  foreach iterm [$inst getITerms] {
    if {![string match drain_* [[$iterm getMTerm] getName]]} continue
    set box [$iterm getBBox]
    set low  [expr {min($low, [um [$box yMin]])}]
    set high [expr {max($high, [um [$box yMax]])}]
  }
  list $low $high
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

set keepouts {}
set corridor_report [open $report_dir/bus_corridors[expr {[info exists drain_route_row] ? "_row$drain_route_row" : ""}].txt w]
puts $corridor_report [format "%-10s %-8s %9s %9s %9s" slice drain x0 x1 turn_y]

foreach column {{0 1 2 3} {4 5 6 7}} {
  set west [expr {[lindex $column 0] < $column_rows}]

  # Corridors step outward from the spine edge in row order, row 1 nearest.
  # A bus turning out of the spine then meets its own corridor first, and
  # the gap at the spine edge keeps the spine's vertical nets out of them.
  set corridors {}
  for {set row 1} {$row < $column_rows} {incr row} {
    set k [lindex $column $row]
    set inst [$block findInst u_slice_$k]
    set box [$inst getBBox]
    set offset [expr {$corridor_gap + ($row - 1) * $corridor_width}]
    if {$west} {
      set x1 [expr {[um [$box xMax]] - $offset}]
      set x0 [expr {$x1 - $corridor_width}]
    } else {
      set x0 [expr {[um [$box xMin]] + $offset}]
      set x1 [expr {$x0 + $corridor_width}]
    }
    lassign [drain_strip $inst] strip_y0 strip_y1
    lappend corridors [list $row $x0 $x1 $strip_y1]
    puts $corridor_report [format "%-10s %-8s %9.3f %9.3f %9.3f" u_slice_$k drain$k $x0 $x1 $strip_y1]
  }

  for {set row 0} {$row < $column_rows} {incr row} {
    set inst [$block findInst u_slice_[lindex $column $row]]
    set box [$inst getBBox]
    set sx0 [um [$box xMin]]
    set sy0 [um [$box yMin]]
    set sx1 [um [$box xMax]]
    set sy1 [um [$box yMax]]

    # M7: corridors of the rows above run the full height, the row's own
    # corridor up to the top of its drain strip
    set open {}
    foreach corridor $corridors {
      lassign $corridor corridor_row x0 x1 turn_y
      if {[info exists drain_route_row] && $corridor_row != $drain_route_row} continue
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
      keep_out M7 $x $sy0 $x0 $sy1
      keep_out M7 $x0 $top $x1 $sy1
      set x $x1
    }
    keep_out M7 $x $sy0 $sx1 $sy1

    # M6: only the turn from the drain pins at the spine edge out to the
    # row's own corridor
    set turn {}
    foreach corridor $corridors {
      if {[info exists drain_route_row] && [lindex $corridor 0] != $drain_route_row} continue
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
    } else {
      keep_out M6 $x1 $sy0 $sx1 $turn_y
    }
  }
}
close $corridor_report

# A drain bus routed alone does not descend in the spine: between the band
# and the top of the slices the spine's vertical layers are closed, and its
# horizontal ones too except for a strip at each edge, through which the
# bus leaves its slice pins for its turn strip.
if {[info exists drain_route_row] && $drain_route_row > 0} {
  set spine_x0 0.0
  set spine_x1 [um [[$block getDieArea] xMax]]
  set spine_y0 [um [[$block getDieArea] yMax]]
  set spine_y1 0.0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$inst getOrient] eq "MY"} {
      set spine_x0 [expr {max($spine_x0, [um [$box xMax]])}]
    } else {
      set spine_x1 [expr {min($spine_x1, [um [$box xMin]])}]
    }
    set spine_y0 [expr {min($spine_y0, [um [$box yMin]])}]
    set spine_y1 [expr {max($spine_y1, [um [$box yMax]])}]
  }
  # The global router closes only the cells that a keep-out covers whole,
  # so the vertical one reaches over the spine edge into the slices.
  foreach layer {M3 M5 M7} {
    keep_out $layer [expr {$spine_x0 - $spine_edge_reach}] $spine_y0 \
      [expr {$spine_x1 + $spine_edge_reach}] $spine_y1
  }
  foreach layer {M2 M4 M6} {
    keep_out $layer [expr {$spine_x0 + $spine_pin_strip}] $spine_y0 \
      [expr {$spine_x1 - $spine_pin_strip}] $spine_y1
  }
}
puts "routing keep-outs over the slices: [llength $keepouts]"
