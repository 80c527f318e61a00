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
