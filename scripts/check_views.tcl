# ----------------------------------------------------------------------
# check_views.tcl    Hand-off LEF and Liberty against the netlist ports
# ----------------------------------------------------------------------

source flow/lib/asap7.tcl

set failures 0

proc fail {message} {
  puts "FAIL views $::design: $message"
  incr ::failures
}

proc finish {} {
  puts "[expr {$::failures ? {FAIL} : {PASS}}] views $::design: $::failures failed"
  exit [expr {$::failures ? 1 : 0}]
}

# A view that does not exist or holds nothing fails before it is read.
proc usable {kind path} {
  if {![file isfile $path]} {
    fail "$kind $path is missing"
    return 0
  }
  if {[file size $path] == 0} {
    fail "$kind $path is empty"
    return 0
  }
  return 1
}

foreach name {VIEW_DESIGN VIEW_NETLIST VIEW_LEF VIEW_LIBS} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    set design [expr {[info exists ::env(VIEW_DESIGN)] ? $::env(VIEW_DESIGN) : "?"}]
    fail "$name is not set"
    finish
  }
}
set design $::env(VIEW_DESIGN)

# ======================================================================
# Ports of the netlist
# ======================================================================

# Port bits of the design's module, from its header and its input,
# output and inout declarations. Any declaration that does not parse, and
# any header port left undeclared, fails the check.
proc netlist_ports {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel

  if {![regexp -indices "(?:^|\\n)\\s*module\\s+$::design\\s*\\(" $text header]} {
    fail "netlist $path has no module $::design"
    return {}
  }
  set body_start [expr {[lindex $header 1] + 1}]
  set body_end [string first endmodule $text $body_start]
  set header_end [string first ";" $text $body_start]
  if {$body_end < 0 || $header_end < 0} {
    fail "netlist $path: module $::design is not closed"
    return {}
  }

  set names {}
  set list_text [string range $text $body_start [expr {$header_end - 1}]]
  if {![regexp {^(.*)\)\s*$} $list_text -> list_text]} {
    fail "netlist $path: header of $::design does not parse"
    return {}
  }
  foreach name [split $list_text ,] {
    set name [string trim $name]
    if {![regexp {^[A-Za-z_][A-Za-z0-9_$]*$} $name]} {
      fail "netlist $path: header port '$name' does not parse"
      continue
    }
    dict set names $name {}
  }

  set ports {}
  set statements [split [string range $text [expr {$header_end + 1}] [expr {$body_end - 1}]] ";"]
  foreach statement $statements {
    set statement [string trim $statement]
    if {![regexp {^(input|output|inout)\M} $statement]} {
      continue
    }
    if {![regexp {^(input|output|inout)\s+(?:wire\s+)?(?:\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?(.+)$} \
            $statement -> direction msb lsb declared]} {
      fail "netlist $path: declaration '$statement' does not parse"
      continue
    }
    foreach name [split $declared ,] {
      set name [string trim $name]
      if {![dict exists $names $name]} {
        fail "netlist $path: '$name' is declared but not in the header of $::design"
        continue
      }
      dict set names $name declared
      if {$msb eq ""} {
        dict set ports $name $direction
        continue
      }
      set step [expr {$msb >= $lsb ? -1 : 1}]
      for {set bit $msb} {$bit != $lsb + $step} {incr bit $step} {
        dict set ports "$name\[$bit\]" $direction
      }
    }
  }
  dict for {name state} $names {
    if {$state ne "declared"} {
      fail "netlist $path: header port $name has no direction"
    }
  }
  return $ports
}

if {![usable netlist $::env(VIEW_NETLIST)]} {
  finish
}
set ports [netlist_ports $::env(VIEW_NETLIST)]
if {![dict size $ports]} {
  fail "no port of $design found in $::env(VIEW_NETLIST)"
  finish
}
puts "netlist $::env(VIEW_NETLIST): [dict size $ports] port bits"

# A view pin of another direction counts as a wrong pin.
proc compare_ports {kind path found} {
  set missing {}
  set turned {}
  dict for {name direction} $::ports {
    if {![dict exists $found $name]} {
      lappend missing $name
    } elseif {[dict get $found $name] ne $direction} {
      lappend turned "$name ([dict get $found $name])"
    }
  }
  set extra [lmap name [dict keys $found] {
    if {[dict exists $::ports $name]} continue
    set name
  }]
  foreach {label names} [list "lacks port" $missing "has a wrong direction on" $turned \
                           "has a pin that the netlist lacks," $extra] {
    if {[llength $names]} {
      fail "$kind $path $label [lindex $names 0][expr {[llength $names] > 1 ? " and [expr {[llength $names] - 1}] more" : ""}]"
    }
  }
  if {![llength $missing] && ![llength $turned] && ![llength $extra]} {
    puts "PASS $kind $path: all [dict size $::ports] ports"
  }
}

# ======================================================================
# LEF abstract
# ======================================================================

read_lef $tech_lef
set lef $::env(VIEW_LEF)
if {[usable LEF $lef]} {
  if {[catch {read_lef $lef} message]} {
    fail "LEF $lef does not read: $message"
  } elseif {[set master [[ord::get_db] findMaster $design]] eq "NULL"} {
    fail "LEF $lef defines no macro $design"
  } elseif {[$master getWidth] <= 0 || [$master getHeight] <= 0} {
    fail "LEF $lef gives $design no size"
  } else {
    set found {}
    set bare {}
    foreach term [$master getMTerms] {
      if {[$term getSigType] in {POWER GROUND}} continue
      set shapes 0
      foreach pin [$term getMPins] {
        incr shapes [llength [$pin getGeometry]]
      }
      if {!$shapes} {
        lappend bare [$term getName]
        continue
      }
      dict set found [$term getName] [string tolower [$term getIoType]]
    }
    if {[llength $bare]} {
      fail "LEF $lef has pins without a shape, such as [lindex $bare 0]"
    }
    compare_ports LEF $lef $found
  }
}

# ======================================================================
# Liberty at each corner
# ======================================================================

foreach lib $::env(VIEW_LIBS) {
  if {![usable Liberty $lib]} continue
  set before [lmap library [get_libs -quiet *] { get_name $library }]
  if {[catch {read_liberty $lib} message]} {
    fail "Liberty $lib does not read: $message"
    continue
  }
  set added [lmap library [get_libs -quiet *] {
    set name [get_name $library]
    if {$name in $before} continue
    set name
  }]
  if {[llength $added] != 1} {
    fail "Liberty $lib adds [llength $added] libraries, not one"
    continue
  }
  set cell_path "[lindex $added 0]/$design"
  if {![llength [get_lib_cells -quiet $cell_path]]} {
    fail "Liberty $lib has no cell $design"
    continue
  }
  set found {}
  foreach pin [get_lib_pins -quiet $cell_path/*] {
    set direction [get_property $pin direction]
    if {$direction in {input output inout}} {
      dict set found [get_name $pin] $direction
    }
  }
  compare_ports Liberty $lib $found
}

finish
