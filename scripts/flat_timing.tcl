# ----------------------------------------------------------------------
# flat_timing.tcl    Flat timing of top and slices, extracted
# ----------------------------------------------------------------------

set ::env(USE_SLVT) 1
source flow/lib/asap7.tcl

set modes       {func shift}
set corners     {slow fast}
set slice_count 8
set inputs      {TOP_NETLIST TOP_SPEF SLICE_NETLIST SLICE_SPEF FLAT_SDC_func FLAT_SDC_shift}

foreach name $inputs {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    puts "FAIL flat timing: input $name is missing ([expr {[info exists ::env($name)] ? $::env($name) : {unset}}])"
    exit 2
  }
}

# ======================================================================
# One mode at one corner
# ======================================================================

# Each mode and corner is timed in a session of its own, so that no view
# of another corner leaks into the clock arrivals.
if {[info exists ::env(FLAT_MODE)]} {
  set mode   $::env(FLAT_MODE)
  set corner $::env(FLAT_CORNER)

  # No LEF is read, so the design links from Liberty alone and the top's
  # parasitics meet the slices at their ports, where each slice's own
  # parasitics begin.
  foreach lib [concat [set ${corner}_lib_files] $macro_lib_files] {
    read_liberty $lib
  }
  read_verilog $::env(SLICE_NETLIST)
  read_verilog $::env(TOP_NETLIST)
  link_design -hier age_top

  # The SRAM has a typical view only, so it takes a 10% derate at every
  # corner, as in the slice's own constraints.
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
  set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x128]

  # parasitics ahead of the budgets
  read_spef $::env(TOP_SPEF)
  for {set k 0} {$k < $slice_count} {incr k} {
    read_spef -path u_slice_$k $::env(SLICE_SPEF)
  }

  # Port budgets count from the mean arrival at the top's own registers,
  # as in sign-off, where each slice is a macro. The slices' registers
  # outnumber the top's six to one and stand 48.8 ps behind them at FF,
  # so they are kept out of the mean.
  proc top_registers_only {command code result operation} {
    if {[file tail [lindex $command end]] ne "sdc.tcl"} return
    if {[info commands ::clock_arrival::every_sink] ne ""} {
      rename ::clock_arrival::every_sink {}
    }
    rename ::clock_arrival::sinks ::clock_arrival::every_sink
    proc ::clock_arrival::sinks {clock} {
      set found {}
      dict for {corner pins} [every_sink $clock] {
        dict for {pin time} $pins {
          if {![string match u_slice_* [get_full_name $pin]]} {
            dict set found $corner $pin $time
          }
        }
      }
      return $found
    }
  }
  trace add execution source leave top_registers_only

  set ::clock_tree_built 1
  read_sdc $::env(FLAT_SDC_$mode)
  set_propagated_clock [all_clocks]

  # The loads of the constraints reach the port nets only once their
  # parasitics are read again.
  read_spef $::env(TOP_SPEF)

  set worst {}
  foreach delay {max min} {
    set slacks [lmap path [find_timing_paths -path_delay $delay -group_path_count 1] {
      get_property $path slack
    }]
    lappend worst [tcl::mathfunc::min {*}$slacks]
  }
  set tns 0.0
  foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
    set tns [expr {$tns + [get_property $path slack]}]
  }
  set report $::env(REPORT_DIR)/${mode}_${corner}
  report_checks -path_delay max -group_path_count 5 -digits 1 > $report.setup.txt
  report_checks -path_delay min -group_path_count 5 -digits 1 > $report.hold.txt
  puts [format "RESULT %-6s %-6s %10.1f %10.1f %10.1f" $mode $corner [lindex $worst 0] $tns [lindex $worst 1]]
  exit 0
}

# ======================================================================
# All modes and corners
# ======================================================================

set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
set rows {}
set failed 0
foreach mode $modes {
  foreach corner $corners {
    set ::env(FLAT_MODE)   $mode
    set ::env(FLAT_CORNER) $corner
    if {[catch {exec [info nameofexecutable] -exit -no_splash -threads $threads [info script] 2>@1} output]} {
      puts $output
      puts "FAIL flat timing: the $mode run at $corner stopped"
      exit 2
    }
    if {![regexp -line {^RESULT +(\S+) +(\S+) +(\S+) +(\S+) +(\S+)$} $output -> - - setup tns hold]} {
      puts $output
      puts "FAIL flat timing: the $mode run at $corner gave no result"
      exit 2
    }
    lappend rows [list $mode $corner $setup $tns $hold]
    if {$setup < 0 || $hold < 0} {
      incr failed
    }
  }
}

puts [format "%-6s %-6s %10s %10s %10s" mode corner setup_wns setup_tns hold_wns]
foreach row $rows {
  puts [format "%-6s %-6s %10.1f %10.1f %10.1f" {*}$row]
}
if {$failed} {
  puts "FAIL flat timing: $failed of [llength $rows] mode and corner runs have negative slack"
  exit 1
}
puts "PASS flat timing: setup and hold met in every mode at every corner"
