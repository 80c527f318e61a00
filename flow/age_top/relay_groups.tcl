# ----------------------------------------------------------------------
# relay_groups.tcl   Cells added after placement that serve a relay alone
# ----------------------------------------------------------------------

# A drain relay's region is closed to cells outside its group, so a clock
# or repair buffer that the tree builder or repair adds for the relay
# alone is legalized outside the region, in the spine, 50 to 100 um from
# the registers that it drives. Every cell outside a group whose loads all
# belong to one relay group joins that group, until none is left, so that
# detailed placement keeps it beside its loads.
proc join_relay_groups {} {
  set block [ord::get_db_block]
  set groups {}
  foreach group [$block getGroups] {
    if {[string match drain_relay_* [$group getName]]} {
      lappend groups $group
    }
  }
  if {![llength $groups]} {
    return 0
  }
  set joined 0
  set changed 1
  while {$changed} {
    set changed 0
    foreach inst [$block getInsts] {
      if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock]} continue
      if {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} continue
      set owner ""
      set loads 0
      set enclosed 1
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        foreach load [$net getITerms] {
          if {![$load isInputSignal]} continue
          set group [[$load getInst] getGroup]
          if {$group eq "NULL" || ![string match drain_relay_* [$group getName]] ||
              ($owner ne "" && [$group getName] ne [$owner getName])} {
            set enclosed 0
            break
          }
          set owner $group
          incr loads
        }
        if {[llength [$net getBTerms]]} {
          set enclosed 0
        }
        if {!$enclosed} break
      }
      if {$enclosed && $loads > 0} {
        $owner addInst $inst
        incr joined
        set changed 1
      }
    }
  }
  puts "cells joined to the drain relay groups: $joined"
  return $joined
}
