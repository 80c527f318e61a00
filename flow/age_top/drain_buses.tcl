# ----------------------------------------------------------------------
# drain_buses.tcl    Drain buses of the upper rows and their corridors
# ----------------------------------------------------------------------

proc um {value} {
  expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc is_repeater {inst} {
  set name [[$inst getMaster] getName]
  foreach pattern $::repeater_masters {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# ======================================================================
# Slices, rows and corridors
# ======================================================================

# Each column, south row first. The west column is the mirrored one.
proc slice_columns {} {
  set west {}
  set east {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set entry [list $inst [[$inst getBBox] yMin]]
    if {[$inst getOrient] eq "MY"} {
      lappend west $entry
    } else {
      lappend east $entry
    }
  }
  set columns {}
  foreach column [list $west $east] {
    set insts {}
    foreach entry [lsort -integer -index 1 $column] {
      lappend insts [lindex $entry 0]
    }
    lappend columns $insts
  }
  return $columns
}

proc spine_edges {} {
  lassign [slice_columns] west east
  list [um [[[lindex $west 0] getBBox] xMax]] [um [[[lindex $east 0] getBBox] xMin]]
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

# Corridors step outward from the spine edge in row order, row 1 nearest,
# so that a bus turning out of the spine meets its own corridor first.
# Returns x0 x1 and the top of the turn strip.
proc drain_corridor {inst row} {
  set box [$inst getBBox]
  set offset [expr {$::corridor_gap + ($row - 1) * $::corridor_width}]
  if {[$inst getOrient] eq "MY"} {
    set x1 [expr {[um [$box xMax]] - $offset}]
    set x0 [expr {$x1 - $::corridor_width}]
  } else {
    set x0 [expr {[um [$box xMin]] + $offset}]
    set x1 [expr {$x0 + $::corridor_width}]
  }
  list $x0 $x1 [lindex [drain_strip $inst] 1]
}

# Row channels below a slice of the given row, from the nearest down,
# each as y0 y1.
proc drain_channels {column row} {
  set channels {}
  for {set below [expr {$row - 1}]} {$below >= 0} {incr below -1} {
    set y0 [um [[[lindex $column $below] getBBox] yMax]]
    set y1 [um [[[lindex $column [expr {$below + 1}]] getBBox] yMin]]
    lappend channels [list $y0 $y1]
  }
  return $channels
}

# ======================================================================
# Drain nets
# ======================================================================

# Far ends of one slice pin through repeaters. Each end is an iterm or a
# port with the count of inverters on its way, and the nets and repeaters
# on the way come along.
proc drain_trace {iterm} {
  set nets {}
  set repeaters {}
  set ends {}
  set start [$iterm getNet]
  if {$start eq "NULL"} {
    return [list $nets $repeaters $ends]
  }
  set forward [$iterm isOutputSignal]
  set pending [list [list $start 0]]
  while {[llength $pending]} {
    set pending [lassign $pending item]
    lassign $item net inverted
    if {$net in $nets} continue
    lappend nets $net
    foreach term [$net getBTerms] {
      lappend ends [list $term $inverted]
    }
    foreach other [$net getITerms] {
      if {$other eq $iterm} continue
      set inst [$other getInst]
      if {[[$inst getMaster] isBlock]} continue
      if {$forward == [$other isOutputSignal]} continue
      if {![is_repeater $inst]} {
        lappend ends [list $other $inverted]
        continue
      }
      lappend repeaters $inst
      set flip [regexp {^(CK)?INV} [[$inst getMaster] getName]]
      set next [expr {$forward ? [$inst findITerm Y] : [$inst findITerm A]}]
      if {[$next getNet] ne "NULL"} {
        lappend pending [list [$next getNet] [expr {$inverted ^ $flip}]]
      }
    }
  }
  list $nets $repeaters $ends
}

# Signal nets of every drain bus that leaves a slice above row 0, traced
# through repeaters. Each entry holds the slice, its row, the column and
# the slice pin.
proc upper_drain_pins {} {
  set pins {}
  foreach column [slice_columns] {
    for {set row 1} {$row < [llength $column]} {incr row} {
      set inst [lindex $column $row]
      foreach iterm [$inst getITerms] {
        if {![string match drain_* [[$iterm getMTerm] getName]]} continue
        if {[$iterm getNet] eq "NULL"} continue
        lappend pins [list $inst $row $column $iterm]
      }
    }
  }
  return $pins
}

proc upper_drain_nets {} {
  set names {}
  foreach pin [upper_drain_pins] {
    lassign [drain_trace [lindex $pin 3]] nets
    foreach net $nets {
      lappend names [$net getName]
    }
  }
  lsort -unique $names
}

# ======================================================================
# Guides
# ======================================================================

proc read_guide_blocks {file} {
  set blocks [dict create]
  set channel [open $file]
  set name ""
  set body {}
  while {[gets $channel line] >= 0} {
    set line [string trim $line]
    if {$line eq ""} continue
    if {$line eq "("} {
      set body {}
    } elseif {$line eq ")"} {
      dict set blocks $name $body
      set name ""
    } elseif {$name eq ""} {
      set name $line
    } else {
      lappend body $line
    }
  }
  close $channel
  return $blocks
}

# Guides of the nets named come from the first file, all others from the
# second.
proc merge_guides {held routed output names} {
  set kept [read_guide_blocks $held]
  set channel [open $output w]
  dict for {name body} [read_guide_blocks $routed] {
    if {[dict exists $names $name]} continue
    puts $channel "$name\n(\n[join $body \n]\n)"
  }
  dict for {name value} $names {
    if {![dict exists $kept $name]} {
      error "$held holds no guide of $name"
    }
    puts $channel "$name\n(\n[join [dict get $kept $name] \n]\n)"
  }
  close $channel
}
