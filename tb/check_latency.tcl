#!/usr/bin/env tclsh
# ----------------------------------------------------------------------
# check_latency.tcl  Latency figures against the interface bounds
# ----------------------------------------------------------------------

# bounds in rising edges of clk
set bounds {
  write_latency_cycles  6
  credit_latency_cycles 4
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

# last value of each figure
set failed 0
puts [format "%-24s %8s %8s  %s" figure measured bound result]
foreach {name bound} $bounds {
  set value ""
  foreach line [split $text "\n"] {
    if {[regexp "^FIGURE $name (\[0-9\]+)\\s*$" $line -> number]} {
      set value $number
    }
  }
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
exit $failed
