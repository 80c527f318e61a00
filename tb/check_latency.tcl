#!/usr/bin/env tclsh
# ----------------------------------------------------------------------
# check_latency.tcl  Latency figures against the interface bounds
# ----------------------------------------------------------------------

# bounds in rising edges of clk
set bounds {
  write_latency_cycles  6
  credit_latency_cycles 4
}

# Drain latency in rising edges after the SRAM read issue, which must equal
# the specification's. Slices 3 and 7 pass a drain relay.
set exact {
  drain_latency_slice0  3
  drain_latency_slice1  3
  drain_latency_slice2  3
  drain_latency_slice3  4
  drain_latency_slice4  3
  drain_latency_slice5  3
  drain_latency_slice6  3
  drain_latency_slice7  4
}

if {[llength $argv] != 1} {
  puts stderr "usage: check_latency.tcl LOG"
  exit 2
}
set log [lindex $argv 0]
if {[catch {open $log r} channel]} {
  puts stderr "cannot read $log"
  exit 2
}
set text [read $channel]
close $channel

proc last_figure {text name} {
  set value ""
  foreach line [split $text "\n"] {
    if {[regexp "^FIGURE $name (\[0-9\]+)\\s*$" $line -> number]} {
      set value $number
    }
  }
  return $value
}

# last value of each figure
set failed 0
puts [format "%-24s %8s %8s  %s" figure measured bound result]
foreach {name bound} $bounds {
  set value [last_figure $text $name]
  if {$value eq ""} {
    puts [format "%-24s %8s %8d  %s" $name - $bound missing]
    set failed 1
  } elseif {$value > $bound} {
    puts [format "%-24s %8d %8d  %s" $name $value $bound "over the bound"]
    set failed 1
  } else {
    puts [format "%-24s %8d %8d  %s" $name $value $bound met]
  }
}

puts ""
puts [format "%-24s %8s %8s  %s" figure measured spec result]
foreach {name spec} $exact {
  set value [last_figure $text $name]
  if {$value eq ""} {
    puts [format "%-24s %8s %8d  %s" $name - $spec missing]
    set failed 1
  } elseif {$value != $spec} {
    puts [format "%-24s %8d %8d  %s" $name $value $spec "differs from the specification"]
    set failed 1
  } else {
    puts [format "%-24s %8d %8d  %s" $name $value $spec "as specified"]
  }
}
exit $failed
