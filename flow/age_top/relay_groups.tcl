# ----------------------------------------------------------------------
# relay_groups.tcl   Buffers added after placement that serve one relay
# ----------------------------------------------------------------------

# The regions of the drain relays and of the stations behind them are
# closed to cells outside their groups, so a buffer that the tree builder
# or repair adds inside one is legalized outside the region, in the spine
# or in another row, and its wires run there and back. Two kinds join the
# group before each legalization: clock buffers whose loads all belong to
# the group, and chains of buffers and inverters that start and end at the
# group's own cells. The tree builder puts a relay's leaf buffers in the
# spine, about 50 um from the region, so clock buffers join from any
# distance. A chain joins only from within 20 um of the region: one that
# the placer spread along a long wire, or that repair made between two
# cells of one group that stand apart, keeps its repeaters along the wire.
# Chains between a relay and its slice or station stay out for the same
# reason. With the drain corridors, the repeaters of the upper drain buses
# then join their corridors.
source flow/age_top/drain_corridors.tcl

proc relay_group_of {inst} {
  set group [$inst getGroup]
  if {$group ne "NULL" && [string match drain_* [$group getName]]} {
    return $group
  }
  return ""
}

proc near_region {inst group} {
  set reach [expr {round(20.0 * [[ord::get_db_block] getDbUnitsPerMicron])}]
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach bound [[$group getRegion] getBoundaries] {
    set dx [expr {max(0, max([$bound xMin] - $x, $x - [$bound xMax]))}]
    set dy [expr {max(0, max([$bound yMin] - $y, $y - [$bound yMax]))}]
    if {$dx <= $reach && $dy <= $reach} {
      return 1
    }
  }
  return 0
}

proc repeater {inst} {
  if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock]} {
    return 0
  }
  regexp {^(BUF|INV|HB|CKINV|CKBUF)} [[$inst getMaster] getName]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [$iterm getInst]
    }
  }
  return $loads
}

proc join_relay_groups {} {
  set block [ord::get_db_block]
  set joined 0

  # clock buffers, from the leaves up
  set changed 1
  while {$changed} {
    set changed 0
    foreach inst [$block getInsts] {
      if {![repeater $inst]} continue
      set net [output_net $inst]
      if {$net eq "NULL" || [$net getSigType] ne "CLOCK" || [llength [$net getBTerms]]} continue
      set owner ""
      set inside 1
      foreach load [net_loads $net] {
        set group [relay_group_of $load]
        if {$group eq "" || ($owner ne "" && $group ne $owner)} {
          set inside 0
          break
        }
        set owner $group
      }
      if {$inside && $owner ne ""} {
        $owner addInst $inst
        incr joined
        set changed 1
      }
    }
  }

  # data repeater chains inside a relay
  foreach group [$block getGroups] {
    if {![string match drain_* [$group getName]]} continue
    foreach member [$group getInsts] {
      set net [output_net $member]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      set chain {}
      set inside 1
      set nets [list $net]
      while {[llength $nets] && $inside} {
        set nets [lassign $nets net]
        if {[llength [$net getBTerms]]} {
          set inside 0
          break
        }
        foreach load [net_loads $net] {
          if {[relay_group_of $load] eq $group} continue
          if {![repeater $load] || [llength $chain] > 64} {
            set inside 0
            break
          }
          if {$load ni $chain} {
            lappend chain $load
            set next [output_net $load]
            if {$next ne "NULL"} {
              lappend nets $next
            }
          }
        }
      }
      foreach inst $chain {
        if {![near_region $inst $group]} {
          set inside 0
        }
      }
      if {$inside} {
        foreach inst $chain {
          $group addInst $inst
          incr joined
        }
      }
    }
  }
  puts "cells joined to the drain relay groups: $joined"
  if {[drain_corridors_on]} {
    incr joined [join_drain_corridors]
  }
  return $joined
}
