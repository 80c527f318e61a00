# ----------------------------------------------------------------------
# scan.tcl           Scan flop swap and chain stitching by place
# ----------------------------------------------------------------------

# Replaces every flop whose master matches a twin pattern by its scan twin,
# under the same name, with SE on the scan enable port. SI is looped back
# to the flop's own output until the chains are stitched, so that no input
# floats and no net grows in the meantime.
proc swap_scan_flops {twins scan_enable} {
  set db    [ord::get_db]
  set block [ord::get_db_block]
  set enable_net [[$block findBTerm $scan_enable] getNet]
  set swapped 0

  foreach inst [$block getInsts] {
    set old_name [[$inst getMaster] getName]
    set new_name ""
    foreach {pattern twin} $twins {
      if {[regsub $pattern $old_name $twin new_name]} {
        break
      }
      set new_name ""
    }
    if {$new_name eq ""} {
      continue
    }
    set master [$db findMaster $new_name]
    if {$master eq "NULL"} {
      error "no scan twin $new_name for $old_name"
    }

    set name        [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
        lappend connections [[$iterm getMTerm] getName] $net
      }
    }
    odb::dbInst_destroy $inst

    set scan_flop [odb::dbInst_create $block $master $name]
    foreach {pin net} $connections {
      [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SE] connect $enable_net
    set output [[$scan_flop findITerm QN] getNet]
    if {$output eq "NULL"} {
      set output [odb::dbNet_create $block ${name}_scan_out]
      [$scan_flop findITerm QN] connect $output
    }
    [$scan_flop findITerm SI] connect $output
    incr swapped
  }
  return $swapped
}

# Each chain opens and closes on the flops nearest its own scan_in and
# scan_out pins, so that the long way out to its band is a shift path of a
# whole cycle and not a port path. The other flops, sorted from south to
# north, are cut into bands of equal count, one for each chain, and each
# band is run as a serpentine that starts and ends at its west end. Chain i
# runs from scan_in[i] to scan_out[i] and never ends on a flop that matches
# avoid_last.
proc stitch_scan_chains {chain_count row_height in_bus out_bus buffer avoid_last list_file} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]

  set flops {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SI] eq "NULL"} {
      continue
    }
    if {![$inst isPlaced]} {
      error "scan flop [$inst getName] is not placed"
    }
    lassign [$inst getLocation] x y
    lappend flops [list $x $y [$inst getName] $inst]
  }
  if {[llength $flops] < 3 * $chain_count} {
    error "[llength $flops] scan flops for $chain_count chains"
  }

  # ends beside the pins
  set heads {}
  set tails {}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set index [nearest_flop $flops [$block findBTerm "$in_bus\[$chain\]"] {}]
    lappend heads [lindex $flops $index]
    set flops [lreplace $flops $index $index]
    set index [nearest_flop $flops [$block findBTerm "$out_bus\[$chain\]"] $avoid_last]
    if {$index < 0} {
      error "no flop may end chain $chain"
    }
    lappend tails [lindex $flops $index]
    set flops [lreplace $flops $index $index]
  }

  set flops [lsort -integer -index 1 $flops]
  set total [llength $flops]
  set list_channel [open $list_file w]
  puts $list_channel "# chain position instance, from scan_in to scan_out; QN feeds the next SI, so data inverts at each flop"
  set start 0
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set length [expr {$total / $chain_count + ($chain < $total % $chain_count)}]
    set band [lrange $flops $start [expr {$start + $length - 1}]]
    incr start $length
    set members [concat [list [lindex $heads $chain]] \
                        [serpentine $band [expr {round($row_height * $dbu)}]] \
                        [list [lindex $tails $chain]]]

    set previous [[$block findBTerm "$in_bus\[$chain\]"] getNet]
    set position 0
    foreach member $members {
      set inst [lindex $member 3]
      set si [$inst findITerm SI]
      $si disconnect
      $si connect $previous
      set previous [[$inst findITerm QN] getNet]
      puts $list_channel "$chain $position [string map {\\ {}} [$inst getName]]"
      incr position
    }

    # the last flop drives the port through a buffer of its own
    set out_term [$block findBTerm "$out_bus\[$chain\]"]
    set out_net  [$out_term getNet]
    foreach iterm [$out_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        $iterm disconnect
        if {[tie_is_unused $driver]} {
          odb::dbInst_destroy $driver
        }
      }
    }
    set end_buffer [odb::dbInst_create $block [[ord::get_db] findMaster $buffer] "${out_bus}_buffer_$chain"]
    [$end_buffer findITerm A] connect $previous
    [$end_buffer findITerm Y] connect $out_net
    $end_buffer setLocation {*}[[lindex $members end 3] getLocation]
    $end_buffer setPlacementStatus PLACED
    puts "chain $chain: [llength $members] flops"
  }
  close $list_channel
}

# Index of the flop {x y name inst} nearest the port's pin, leaving out
# names that match the patterns; -1 if none is left.
proc nearest_flop {flops port avoid} {
  set box [$port getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best -1
  set best_distance 0
  set index 0
  foreach flop $flops {
    lassign $flop x y name
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {($best < 0 || $distance < $best_distance) && ![matches_any $name $avoid]} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  return $best
}

# Orders flops {x y name inst} along rows of about the given height, an even
# number of them, west to east in the first row and back in the next.
proc serpentine {flops row_height} {
  set low  [lindex $flops 0 1]
  set high [lindex $flops end 1]
  set rows [expr {2 * max(1, round(double($high - $low) / $row_height / 2))}]
  set pitch [expr {double($high - $low + 1) / $rows}]
  set keyed {}
  foreach flop $flops {
    lassign $flop x y
    set row [expr {min($rows - 1, int(($y - $low) / $pitch))}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] {*}$flop]
  }
  set keyed [lsort -integer -index 1 $keyed]
  set keyed [lsort -integer -index 0 $keyed]
  set ordered {}
  foreach item $keyed {
    lappend ordered [lrange $item 2 end]
  }
  return $ordered
}

proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc tie_is_unused {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return 0
    }
  }
  return 1
}

# Follows every chain of the list from its scan_in port to its scan_out
# port, through the buffers and inverter pairs that repair may have added,
# and stops the flow on a break.
proc check_scan_chains {list_file in_bus out_bus buffers inverters} {
  set block [ord::get_db_block]
  set chains [dict create]
  set channel [open $list_file]
  while {[gets $channel line] >= 0} {
    if {[string match "#*" $line]} {
      continue
    }
    lassign $line chain position name
    dict lappend chains $chain [string map {[ \\[ ] \\]} $name]
  }
  close $channel

  dict for {chain members} $chains {
    set net [[$block findBTerm "$in_bus\[$chain\]"] getNet]
    foreach name $members {
      set inst [$block findInst $name]
      if {$inst eq "NULL" || ![reaches $net [$inst findITerm SI] $buffers $inverters]} {
        error "scan chain $chain breaks before $name"
      }
      set net [[$inst findITerm QN] getNet]
    }
    set out_net [[$block findBTerm "$out_bus\[$chain\]"] getNet]
    if {![reaches $net $out_net $buffers $inverters]} {
      error "scan chain $chain does not reach $out_bus\[$chain\]"
    }
  }
  puts "scan chains traced: [dict size $chains]"
}

# True if the target pin or net lies behind the net through buffers and an
# even number of inverters.
proc reaches {net target buffers inverters {inverted 0} {depth 0}} {
  if {$net eq $target && !$inverted} {
    return 1
  }
  if {$depth > 40} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {$iterm eq $target && !$inverted} {
      return 1
    }
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    set flip -1
    if {[matches_any [$master getName] $buffers]} {
      set flip 0
    } elseif {[matches_any [$master getName] $inverters]} {
      set flip 1
    }
    if {$flip < 0} {
      continue
    }
    foreach output [[$iterm getInst] getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        if {[reaches [$output getNet] $target $buffers $inverters [expr {$inverted ^ $flip}] [expr {$depth + 1}]]} {
          return 1
        }
      }
    }
  }
  return 0
}
