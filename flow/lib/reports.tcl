# ----------------------------------------------------------------------
# reports.tcl        Timing and size summary of a placed stage
# ----------------------------------------------------------------------

proc report_placed_timing {stage} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set file  $::report_dir/${stage}_summary.txt
  set out   [open $file w]

  # ---- size ----
  set cells 0
  set slvt 0
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
      continue
    }
    if {[$master getType] eq "CORE_SPACER"} {
      continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[$master getType] in {CORE_WELLTAP ENDCAP_PRE ENDCAP_POST}} {
      continue
    }
    incr cells
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

  # ---- timing ----
  set wns [sta::format_time [sta::worst_slack_cmd max] 1]
  set tns [sta::format_time [sta::total_negative_slack_cmd max] 1]
  set hold [sta::format_time [sta::worst_slack_cmd min] 1]

  foreach {label value} [list \
      "setup WNS (ps)"        $wns \
      "setup TNS (ps)"        $tns \
      "hold WNS (ps)"         $hold \
      "cells without taps"    $cells \
      "SLVT cells"            $slvt \
      "SLVT share (%)"        [format %.2f [expr {100.0 * $slvt / $cells}]] \
      "cell area (um2)"       [format %.1f $cell_area] \
      "macro area (um2)"      [format %.1f $macro_area] \
      "utilization (%)"       [format %.2f [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]] {
    set line [format "%-22s %s" $label $value]
    puts $line
    puts $out $line
  }

  # ---- worst paths ----
  puts $out ""
  puts $out [format "%9s %6s  %-40s %s" slack stages startpoint endpoint]
  set paths [find_timing_paths -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack]
  foreach path $paths {
    set stages [expr {([llength [get_property $path points]] - 2) / 2}]
    set line [format "%9.1f %6d  %-40s %s" [get_property $path slack] $stages \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    puts $line
    puts $out $line
  }
  close $out

  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $::report_dir/${stage}_setup_paths.txt
  report_checks -path_delay min -group_path_count 5 -digits 1 > $::report_dir/${stage}_hold_paths.txt
}

# Insertion delay of the registers at every corner, with the spread of the
# registers on port paths, as the port budgets count it.
proc report_clock_arrivals {stage clock} {
  set arrivals [register_arrivals $clock]
  set port_cells {}
  foreach pin [get_fanout -from [all_inputs -no_clocks] -endpoints_only -flat] {
    dict set port_cells [get_full_name [$pin instance]] 1
  }
  foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat] {
    if {[$pin instance] ne "NULL"} {
      dict set port_cells [get_full_name [$pin instance]] 1
    }
  }

  set out [open $::report_dir/${stage}_clock.txt w]
  set header [format "%-8s %9s %9s %9s %9s %9s %9s" corner registers mean min max "port min" "port max"]
  puts $header
  puts $out $header
  dict for {corner pins} $arrivals {
    set all [dict values $pins]
    set ports {}
    dict for {pin time} $pins {
      if {[dict exists $port_cells [get_full_name [$pin instance]]]} {
        lappend ports $time
      }
    }
    set line [format "%-8s %9d %9.1f %9.1f %9.1f %9.1f %9.1f" $corner [llength $all] \
      [expr {[tcl::mathop::+ {*}$all] / [llength $all]}] \
      [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all] \
      [tcl::mathfunc::min {*}$ports] [tcl::mathfunc::max {*}$ports]]
    puts $line
    puts $out $line
  }
  close $out
}

# {corner {register clock pin, latency}} in the session's time unit, from
# the sign-off helper that the constraints source. The layout tool gets
# the helper's own reading of it, OpenSTA the full one.
proc register_arrivals {clock} {
  if {[info commands ::clock_arrival::sinks] ne ""} {
    return [::clock_arrival::sinks $clock]
  }
  lassign [::clock_arrival::measure $clock] name pins means
  set arrivals {}
  dict for {pin corners} $pins {
    dict for {corner seconds} $corners {
      dict set arrivals $corner $pin [sta::time_sta_ui $seconds]
    }
  }
  return $arrivals
}
