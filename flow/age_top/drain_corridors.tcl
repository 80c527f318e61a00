# ----------------------------------------------------------------------
# drain_corridors.tcl  Repeaters of the upper drain buses in their corridors
# ----------------------------------------------------------------------

# A drain bus of rows 1 to 3 runs south over the slices below it, in its
# own corridor, and the only rows on its way are those of the row channels
# and of the south band. Left free, repair put its repeaters in the spine,
# whose rows lie along the straight line to the band: the drains of rows 1
# and 2 then descended the spine for all or part of their way, and those
# behind a relay turned out of the spine on M6 over a lower slice. The
# spine buses' own repeaters stood in the open channel stretches, and their
# wires climbed back to the spine through a corridor.
#
# Each upper drain bus therefore gets a region of its own: its corridor's
# stretch of every row channel between its slice (or its relay) and the
# band. Before each legalization, every buffer and inverter on a wire of
# the bus between two ends that lie on opposite sides of one of these
# boxes joins the bus's group and is set into a box, in the order of the
# wire, and repair can still size it. Cells outside the groups stay out of
# the regions, and so the spine buses' repeaters stay in the spine. A wire
# whose ends lie between the same two boxes, such as a slice's short hop to
# its relay in the channel below, keeps its repeaters where repair put
# them. The routes follow the boxes in drain_guides.tcl.

# The corridors are built with the layout switch DRAIN_CORRIDORS=1 alone.
proc drain_corridors_on {} {
  expr {[info exists ::env(DRAIN_CORRIDORS)] && $::env(DRAIN_CORRIDORS)}
}

proc corridor_um {value} {
  expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

# A buffer or inverter that is free, in this corridor's group or in a
# relay's group: the trace passes through it, and only a free one joins.
proc corridor_repeater {inst group} {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return 0
  }
  set owner [$inst getGroup]
  if {$owner ne "NULL" && $owner ne $group && ![string match drain_relay_* [$owner getName]]} {
    return 0
  }
  if {[string match relay_scan_* [$inst getName]]} {
    return 0
  }
  regexp {^(BUF|INV|HB|CKINV|CKBUF)} [$master getName]
}

proc corridor_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc corridor_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc corridor_y {inst} {
  set box [$inst getBBox]
  expr {([$box yMin] + [$box yMax]) / 2}
}

# Creates the region and group of each upper drain bus. Called once, in
# global placement, after the relays and stations have their regions.
proc create_drain_corridors {} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set halo  [expr {round($::macro_halo * $dbu)}]
  set width [expr {round($::corridor_width * $dbu)}]
  set relays {}
  foreach inst [$block getInsts] {
    if {[regexp $::relay_pattern [$inst getName] -> relay_slice]} {
      lappend relays $relay_slice
    }
  }
  set relays [lsort -unique -integer $relays]
  set ::drain_corridor_boxes [dict create]
  for {set first 0} {$first < $::slice_count} {incr first $::column_rows} {
    set west [expr {$first < $::column_rows}]
    for {set row 1} {$row < $::column_rows} {incr row} {
      set k [expr {$first + $row}]
      set slice [[$block findInst u_slice_$k] getBBox]
      set offset [expr {round(($::corridor_gap + ($row - 1) * $::corridor_width) * $dbu)}]
      if {$west} {
        set x1 [expr {[$slice xMax] - $offset}]
        set x0 [expr {$x1 - $width}]
      } else {
        set x0 [expr {[$slice xMin] + $offset}]
        set x1 [expr {$x0 + $width}]
      }
      set boxes {}
      for {set channel 0} {$channel < $row} {incr channel} {
        if {$k in $relays && $channel == $row - $::relay_rows_below} continue
        set below [[$block findInst u_slice_[expr {$first + $channel}]] getBBox]
        set above [[$block findInst u_slice_[expr {$first + $channel + 1}]] getBBox]
        lappend boxes [list $x0 [expr {[$below yMax] + $halo}] $x1 [expr {[$above yMin] - $halo}]]
      }
      set region [odb::dbRegion_create $block corridor_$k]
      $region setRegionType INCLUSIVE
      foreach box $boxes {
        odb::dbBox_create $region {*}$box
      }
      odb::dbGroup_create $region corridor_$k
      dict set ::drain_corridor_boxes $k $boxes
      puts [format "drain corridor %d: x %.3f to %.3f, %d boxes" $k \
        [corridor_um $x0] [corridor_um $x1] [llength $boxes]]
    }
  }
}

# The repeaters on one wire from a start pin, in the order of the wire,
# with the y of its far ends.
proc corridor_trace {iterm group} {
  set chain {}
  set ends {}
  set ::corridor_driver ""
  set start [$iterm getInst]
  set ::corridor_parent [dict create]
  if {[$iterm isOutputSignal]} {
    set nets [list [$iterm getNet]]
    set drivers [list $start]
    while {[llength $nets]} {
      set nets [lassign $nets net]
      set drivers [lassign $drivers parent]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      foreach bterm [$net getBTerms] {
        lappend ends [[$bterm getBBox] yMin]
      }
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        set inst [$load getInst]
        if {$inst eq $start} continue
        if {[corridor_repeater $inst $group] && [llength $chain] < 64} {
          if {$inst ni $chain} {
            lappend chain $inst
            dict set ::corridor_parent $inst $parent
            lappend nets [corridor_output $inst]
            lappend drivers $inst
          }
        } else {
          lappend ends [corridor_y $inst]
        }
      }
    }
  } else {
    set net [$iterm getNet]
    set previous $start
    while {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        foreach bterm [$net getBTerms] {
          lappend ends [[$bterm getBBox] yMin]
        }
        break
      }
      set inst [$driver getInst]
      set alone 1
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && [$load getInst] ne $previous} {
          set alone 0
        }
      }
      if {[llength [$net getBTerms]]} {
        set alone 0
      }
      if {!$alone || ![corridor_repeater $inst $group] || [llength $chain] >= 64} {
        lappend ends [corridor_y $inst]
        set ::corridor_driver [$inst getName]
        break
      }
      lappend chain $inst
      dict set ::corridor_parent $inst $previous
      set previous $inst
      set net [corridor_input $inst]
    }
  }
  list $chain $ends
}

# Sets the repeaters of one wire into the boxes that it spans, in the
# order of the wire from its start: legalization alone would take each to
# the nearest box, and a chain that repair had made in the spine then ran
# up and down between two channels. A repeater that already stands in a
# box at or past the previous one's stays where it is. Returns the count
# of cells that joined the group.
proc corridor_order {chain spanned group} {
  set joined 0
  set box_of [dict create]
  foreach inst $chain {
    # The box of the cell before it on the wire, -1 before the first box.
    set parent [dict get $::corridor_parent $inst]
    set base [expr {[dict exists $box_of $parent] ? [dict get $box_of $parent] : -1}]
    # A relay's own buffers stay with it up to the first box; one that
    # stands past a box, which repair had left beside the relay, leaves
    # the relay, or the wire runs back up to it.
    set owner [$inst getGroup]
    if {$owner ne "NULL" && $owner ne $group} {
      if {$base < 0} {
        dict set box_of $inst -1
        continue
      }
      $owner removeInst $inst
    }
    set current [expr {max($base, 0)}]
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set inside -1
    set index 0
    foreach spot $spanned {
      lassign $spot x0 y0 x1 y1
      if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
        set inside $index
      }
      incr index
    }
    # Past the last box, a repeater in the south band keeps its place and
    # stays free: it splits the hop from the last channel to the station,
    # and its wires run in the band alone.
    if {$inside < 0 && $base >= [llength $spanned] - 1 && $y < $::corridor_band_top} {
      if {[$inst getGroup] eq $group} {
        $group removeInst $inst
      }
      dict set box_of $inst [llength $spanned]
      continue
    }
    if {$inside < $current} {
      set best $current
      set distance 1e18
      for {set index $current} {$index < [llength $spanned]} {incr index} {
        lassign [lindex $spanned $index] x0 y0 x1 y1
        set gap [expr {abs(($y0 + $y1) / 2 - $y)}]
        if {$gap < $distance} {
          set distance $gap
          set best $index
        }
      }
      lassign [lindex $spanned $best] x0 y0 x1 y1
      set width [expr {[$box xMax] - [$box xMin]}]
      set new_x [expr {min(max([$box xMin], $x0), $x1 - $width)}]
      set new_y [expr {($y0 + $y1) / 2}]
      $inst setLocation $new_x $new_y
      $inst setPlacementStatus PLACED
      set inside $best
    }
    dict set box_of $inst $inside
    if {[$inst getGroup] eq "NULL"} {
      $group addInst $inst
      incr joined
    }
  }
  return $joined
}

# A repeater in the corridors drives a hop of a slice's height or more,
# with no row on its way to buffer it: repair, which read such a hop within
# the slew limit, had left BUFx2 cells on them, and sign-off's extraction
# then read up to 0.51 ns at the far end. Each buffer or inverter of a
# group that drives a load more than corridor_hop um away is given the
# strong cell of its kind and threshold voltage.
proc size_corridor_hops {group} {
  set dbu   [[ord::get_db_block] getDbUnitsPerMicron]
  set reach [expr {round($::corridor_hop * $dbu)}]
  set sized 0
  foreach inst [$group getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^(BUF|INV)x[0-9a-z]+_(ASAP7_75t_[LRS]+)$} $name -> kind suffix]} continue
    set strong [expr {$kind eq "BUF" ? "BUFx12f_$suffix" : "INVx11_$suffix"}]
    if {$name eq $strong || [$inst isDoNotTouch]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set far 0
    set net [corridor_output $inst]
    if {$net eq "NULL"} continue
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} continue
      set other [[$load getInst] getBBox]
      set distance [expr {abs(([$other xMin] + [$other xMax]) / 2 - $x) + abs(([$other yMin] + [$other yMax]) / 2 - $y)}]
      if {$distance > $reach} {
        set far 1
      }
    }
    foreach bterm [$net getBTerms] {
      set far 1
    }
    if {!$far} continue
    set master [[ord::get_db] findMaster $strong]
    if {$master eq "NULL"} continue
    $inst swapMaster $master
    incr sized
  }
  return $sized
}

# A relay register's output feeds its line to the station and the next
# scan input. Repair buffered the whole net as one tree, so a scan input,
# in the relay or in the next relay across the spine, could hang on a
# repeater that then joined the corridor, and its wire came back from the
# channel below. A scan input of the same relay behind a repeater outside
# the relay is therefore moved onto the register's own net, and one of
# another cell onto a feed buffer that stands at the register in the
# relay's group, so that the scan link leaves the line's net. Behind an
# odd count of inverters the feed is an inverter. Repeaters left without
# loads are removed. Returns the count of scan inputs moved.
proc feed_relay_scan {relay} {
  set block [ord::get_db_block]
  set moved 0
  set removed [dict create]
  foreach register [$relay getInsts] {
    if {[dict exists $removed $register]} continue
    set qn [$register findITerm QN]
    if {[[$register getMaster] findMTerm SI] eq "NULL" || $qn eq "NULL" || [$qn getNet] eq "NULL"} continue
    set root [$qn getNet]
    set loads {}
    set repeaters {}
    set nets [list [list $root 0]]
    while {[llength $nets]} {
      set nets [lassign $nets item]
      lassign $item net parity
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        set inst [$load getInst]
        if {[[$inst getMaster] isBlock] || [string match relay_scan_* [$inst getName]]} continue
        set name [[$inst getMaster] getName]
        if {[[$load getMTerm] getName] eq "SI" || [string match ${::scan_out_bus}_buffer_* [$inst getName]]} {
          set driver [[$net getFirstOutput] getInst]
          if {[$inst getGroup] ne $relay} {
            lappend loads [list $load $parity 1]
          } elseif {$driver ne $register && [$driver getGroup] ne $relay} {
            lappend loads [list $load $parity 0]
          }
          continue
        }
        if {![regexp {^(BUF|INV|HB|CKINV|CKBUF)} $name] || $inst in $repeaters || [llength $repeaters] > 64} continue
        set output [corridor_output $inst]
        if {$output eq "NULL"} continue
        lappend repeaters $inst
        lappend nets [list $output [expr {$parity ^ [regexp {^(INV|CKINV)} $name]}]]
      }
    }
    if {![llength $loads]} continue

    foreach parity {0 1} {
      set feed ""
      foreach iterm [$root getITerms] {
        set inst [$iterm getInst]
        if {[string match relay_scan_* [$inst getName]] &&
            [string match [expr {$parity ? "INV*" : "BUF*"}] [[$inst getMaster] getName]]} {
          set feed [corridor_output $inst]
        }
      }
      foreach item $loads {
        lassign $item load load_parity away
        if {$load_parity != $parity} continue
        if {!$away && !$parity} {
          $load disconnect
          $load connect $root
          incr moved
          continue
        }
        if {$feed eq ""} {
          set cell [expr {$parity ? $::relay_scan_inverter : $::relay_scan_buffer}]
          set name relay_scan_[incr ::relay_scan_count]
          while {[$block findInst $name] ne "NULL" || [$block findNet ${name}_net] ne "NULL"} {
            set name relay_scan_[incr ::relay_scan_count]
          }
          set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
          set feed [odb::dbNet_create $block ${name}_net]
          [$inst findITerm A] connect $root
          [$inst findITerm Y] connect $feed
          $inst setLocation {*}[$register getLocation]
          $inst setPlacementStatus PLACED
          $relay addInst $inst
        }
        $load disconnect
        $load connect $feed
        incr moved
      }
    }

    # repeaters that fed only the moved inputs
    foreach inst [lreverse $repeaters] {
      set output [corridor_output $inst]
      if {$output ne "NULL" && ([llength [$output getBTerms]] || [llength [net_loads $output]])} continue
      dict set removed $inst 1
      odb::dbInst_destroy $inst
      if {$output ne "NULL"} {
        odb::dbNet_destroy $output
      }
    }
  }
  if {$moved} {
    global_connect
  }
  return $moved
}

# From the channel above row 0 a corridor's last hop runs over slice 0 to
# the band, and then along the band to its station. Sign-off read up to
# 396 ps of slew at the end of such hops of over corridor_foot_reach um,
# and at most 289 ps on shorter ones, so the loads in the band at the end
# of a longer hop are moved to a foot buffer set in the band right below
# the repeater, which keeps its place there. Returns the count of feet.
proc place_corridor_feet {group} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set reach [expr {round($::corridor_foot_reach * $dbu)}]
  set feet 0
  foreach inst [$group getInsts] {
    set net [corridor_output $inst]
    if {$net eq "NULL" || [llength [$net getBTerms]]} continue
    lassign [$inst getLocation] x y
    set far {}
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} continue
      lassign [[$load getInst] getLocation] load_x load_y
      if {$load_y < $::corridor_band_top && abs($load_x - $x) + abs($load_y - $y) > $reach} {
        lappend far $load
      }
    }
    if {![llength $far]} continue
    set name corridor_foot_[incr ::corridor_foot_count]
    while {[$block findInst $name] ne "NULL" || [$block findNet ${name}_net] ne "NULL"} {
      set name corridor_foot_[incr ::corridor_foot_count]
    }
    set foot [odb::dbInst_create $block [[ord::get_db] findMaster $::corridor_foot_buffer] $name]
    set foot_net [odb::dbNet_create $block ${name}_net]
    [$foot findITerm A] connect $net
    [$foot findITerm Y] connect $foot_net
    foreach load $far {
      $load disconnect
      $load connect $foot_net
    }
    $foot setLocation $x [expr {round($::corridor_band_top - 2.0 * $dbu)}]
    $foot setPlacementStatus PLACED
    incr feet
  }
  if {$feet} {
    global_connect
  }
  return $feet
}

# Joins the repeaters of each upper drain bus to its group; returns the
# count of cells that joined.
proc join_drain_corridors {} {
  set block [ord::get_db_block]
  if {![info exists ::drain_corridor_boxes]} {
    set ::drain_corridor_boxes [dict create]
    foreach group [$block getGroups] {
      if {![regexp {^corridor_(\d+)$} [$group getName] -> k]} continue
      set boxes {}
      foreach box [[$group getRegion] getBoundaries] {
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
      dict set ::drain_corridor_boxes $k $boxes
    }
  }
  set ::corridor_band_top 1e18
  foreach inst [$block getInsts] {
    if {[string match u_slice_* [$inst getName]] && [[$inst getMaster] isBlock]} {
      set ::corridor_band_top [expr {min($::corridor_band_top, [[$inst getBBox] yMin])}]
    }
  }
  set joined 0
  dict for {k boxes} $::drain_corridor_boxes {
    set group [$block findGroup corridor_$k]
    set starts {}
    foreach iterm [[$block findInst u_slice_$k] getITerms] {
      if {[string match drain_* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
        lappend starts $iterm
      }
    }
    set relay [$block findGroup drain_relay_$k]
    if {$relay ne "NULL"} {
      puts [format "drain relay %d: %d scan inputs moved to feeds at the registers" $k [feed_relay_scan $relay]]
      foreach inst [$relay getInsts] {
        if {[corridor_repeater $inst $relay]} continue
        foreach iterm [$inst getITerms] {
          if {[$iterm getNet] eq "NULL" || [[$iterm getMTerm] getName] in {SI SE}} continue
          if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
          lappend starts $iterm
        }
      }
    }
    set count 0
    foreach iterm $starts {
      set start_y [corridor_y [$iterm getInst]]
      if {[[$iterm getInst] getMaster] ne "NULL" && [[[$iterm getInst] getMaster] isBlock]} {
        set start_y [[$iterm getBBox] yMin]
      }
      lassign [corridor_trace $iterm $group] chain ends
      if {![llength $chain]} continue
      # A relay's inputs join only from its station: its reset and scan
      # enable come up the spine from the band like the slices' own.
      if {![[[$iterm getInst] getMaster] isBlock] && [$iterm isInputSignal] &&
          ![string match "*u_drain_${k}.*" $::corridor_driver]} continue
      set low  [tcl::mathfunc::min $start_y {*}$ends]
      set high [tcl::mathfunc::max $start_y {*}$ends]
      set spanned {}
      foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$low < $y0 && $high > $y1} {
          lappend spanned [list [expr {abs(($y0 + $y1) / 2 - $start_y)}] $box]
        }
      }
      if {![llength $spanned]} continue
      set spanned [lmap item [lsort -real -index 0 $spanned] {lindex $item 1}]
      incr count [corridor_order $chain $spanned $group]
    }
    incr joined $count
    set sized [size_corridor_hops $group]
    set feet [place_corridor_feet $group]
    puts [format "drain corridor %d: %d repeaters joined, %d in its group, %d sized for their hops, %d feet" \
      $k $count [llength [$group getInsts]] $sized $feet]
  }
  return $joined
}
