# ----------------------------------------------------------------------
# drain_guides.tcl   Route guides of one row's drain buses, routed alone
# ----------------------------------------------------------------------

# The whole global route lets a drain bus share the corridors over the
# slices with the buses of the other rows, and where its own corridor was
# busy it sent part of its wires down the next one outward, or down the
# spine. Once repair on the routes is done, the wires of the drain buses
# of one row (those on the repeaters in its corridors) are routed again by
# themselves, with only their own corridors and turn strips open over the
# slices and the spine closed, and their guides replace those of the whole
# route (merge_guides.tcl). Row 0 stands for the other nets: those that the
# whole route led over a slice, through a corridor that was open to all,
# are routed again with every slice closed. Each row is routed in a session
# of its own, since the keep-outs of a session cannot be taken back.

source flow/lib/stage.tcl
source flow/age_top/setup.tcl

read_db $build_dir/5_1_global_route.odb
set_routing_layers -signal $signal_layers -clock $clock_layers

set drain_route_row $::env(DRAIN_ROUTE_ROW)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# nets on the repeaters in the corridors of one row, or of every row
proc corridor_nets {row} {
  set nets [dict create]
  foreach group [$::block getGroups] {
    if {![regexp {^corridor_(\d+)$} [$group getName] -> k]} continue
    if {$row > 0 && $k % $::column_rows != $row} continue
    foreach inst [$group getInsts] {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
          dict set nets [$net getName] 1
        }
      }
    }
  }
  return $nets
}

if {$drain_route_row > 0} {
  set nets [corridor_nets $drain_route_row]
} else {
  # Nets of the drain buses keep their routes: those on corridor
  # repeaters, on relay cells and on the upper slices' drain pins. A relay's
  # scan links are routed again like the other nets.
  set drain_nets [corridor_nets 0]
  foreach group [$block getGroups] {
    if {![string match drain_relay_* [$group getName]]} continue
    foreach inst [$group getInsts] {
      foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI"} continue
        if {[string match relay_scan_* [$inst getName]] && [$iterm isOutputSignal]} continue
        if {[$iterm getNet] ne "NULL"} {
          dict set drain_nets [[$iterm getNet] getName] 1
        }
      }
    }
  }
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set reach [expr {round(0.6 * $dbu)}]
    # the pin edge eased as in the bus plan check
    if {[$inst getOrient] eq "MY"} {
      lappend boxes [list [$box xMin] [$box yMin] [expr {[$box xMax] - $reach}] [$box yMax]]
    } else {
      lappend boxes [list [expr {[$box xMin] + $reach}] [$box yMin] [$box xMax] [$box yMax]]
    }
    if {[regexp {_(\d+)$} [$inst getName] -> k] && $k % $column_rows} {
      foreach iterm [$inst getITerms] {
        if {[string match drain_* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
          dict set drain_nets [[$iterm getNet] getName] 1
        }
      }
    }
  }
  # Other nets whose guide of the whole route lies over a slice
  set nets [dict create]
  set channel [open $build_dir/5_1_route.guide]
  set name ""
  while {[gets $channel line] >= 0} {
    set line [string trim $line]
    if {$line eq "(" || $line eq ""} continue
    if {$line eq ")"} {
      set name ""
      continue
    }
    if {$name eq ""} {
      set name $line
      continue
    }
    if {[dict exists $nets $name] || [dict exists $drain_nets $name]} continue
    lassign $line x0 y0 x1 y1 layer
    if {$layer eq "M1"} continue
    set x [expr {($x0 + $x1) / 2}]
    set y [expr {($y0 + $y1) / 2}]
    foreach box $boxes {
      lassign $box bx0 by0 bx1 by1
      if {$x > $bx0 && $x < $bx1 && $y > $by0 && $y < $by1} {
        dict set nets $name 1
        break
      }
    }
  }
  close $channel
}
if {$drain_route_row > 0 && ![dict size $nets]} {
  error "no drain net of row $drain_route_row on a corridor repeater"
}
puts "nets routed again for row $drain_route_row: [dict size $nets]"
if {![dict size $nets]} {
  close [open $build_dir/5_1_drain_row$drain_route_row.guide w]
  puts [format "stage %-20s %6d s" drain_guides_row$drain_route_row [expr {[clock seconds] - $stage_start}]]
  exit
}

source flow/age_top/bus_keepouts.tcl
set_global_routing_layer_adjustment $signal_layers $route_adjustment
set_nets_to_route [dict keys $nets]
global_route \
  -congestion_report_file $report_dir/drain_congestion_row$drain_route_row.rpt \
  -allow_congestion \
  -verbose

# The guides written hold every net of the design, so only those of the
# nets routed here are kept.
write_guides $build_dir/5_1_drain_row$drain_route_row.all.guide
set source [open $build_dir/5_1_drain_row$drain_route_row.all.guide]
set target [open $build_dir/5_1_drain_row$drain_route_row.guide w]
set name ""
set kept 0
while {[gets $source line] >= 0} {
  set text [string trim $line]
  if {$name eq "" && $text ne "" && $text ne "(" && $text ne ")"} {
    set name $text
    set keep [dict exists $nets $name]
    incr kept $keep
  }
  if {$keep} {
    puts $target $line
  }
  if {$text eq ")"} {
    set name ""
  }
}
close $source
close $target
file delete $build_dir/5_1_drain_row$drain_route_row.all.guide
if {$kept != [dict size $nets]} {
  error "guides of [dict size $nets] drain nets expected, $kept written"
}
puts [format "stage %-20s %6d s" drain_guides_row$drain_route_row [expr {[clock seconds] - $stage_start}]]
