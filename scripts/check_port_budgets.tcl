# ----------------------------------------------------------------------
# check_port_budgets.tcl  Slice port budgets in all eight placements
# ----------------------------------------------------------------------

set ::env(USE_SLVT) 1
source flow/lib/asap7.tcl

set slice_count 8
set checks      {setup slow SS hold fast FF}
set modes       [expr {[info exists ::env(BUDGET_MODES)] ? $::env(BUDGET_MODES) : {func shift}}]
set check_names [expr {[info exists ::env(BUDGET_CHECKS)] ? $::env(BUDGET_CHECKS) : {setup hold}}]

proc fail {message {code 1}} {
  puts "FAIL port budgets: $message"
  exit $code
}

# Every port of the slice but its clock belongs to exactly one group.
set groups {
  broadcast       input  {bc_*}
  configuration   input  {cfg_*}
  reset_scan_en   input  {rst_n scan_en}
  drain_ready     input  {drain_ready}
  scan_in         input  {scan_in*}
  credit_return   output {credit_return*}
  error_idle      output {err_duplicate* idle}
  drain_out       output {drain_valid drain_src* drain_line* drain_data* drain_chunk_end}
  scan_out        output {scan_out*}
}

# ---- inputs ------------------------------------------------------------

if {![llength $modes] || ![llength $check_names] || [llength [lsearch -all -inline -not -regexp $check_names {^(setup|hold)$}]]} {
  fail "modes '$modes' and checks '$check_names' name nothing to run" 2
}

if {![info exists ::env(REPORT_DIR)]} {
  fail "REPORT_DIR is unset" 2
}
set inputs {TOP_NETLIST SLICE_NETLIST}
foreach mode $modes {
  lappend inputs FLAT_SDC_$mode BUDGET_SDC_$mode
}
foreach {check corner tag} $checks {
  if {$check in $check_names} {
    lappend inputs TOP_SPEF_$corner SLICE_SPEF_$corner
  }
}
set missing 0
foreach name $inputs {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    puts "FAIL port budgets: input $name is missing ([expr {[info exists ::env($name)] ? $::env($name) : {unset}}])"
    incr missing
  }
}
if {$missing} {
  exit 2
}

# ======================================================================
# One mode and check in a session of its own
# ======================================================================

# Each value of report_arrival and report_required reads as
# '(clk ^) r EARLY:LATE f EARLY:LATE', one line for each launching clock
# edge. Only rising clk launches are judged, and on a data pin any other
# is reported. A clock pin also carries the falling edge.
proc clock_times {command pin {data 1}} {
  with_output_to_variable text [list $command -digits 3 $pin]
  set times {}
  foreach line [split [string trim $text] \n] {
    if {$line eq ""} continue
    if {![regexp {^\((\S+) (\^|v)\) r (\S+):(\S+) f (\S+):(\S+)$} $line -> clock edge rise_early rise_late fall_early fall_late]} {
      error "unparsed line of $command at [get_full_name $pin]: $line"
    }
    if {$clock ne "clk" || $edge ne "^"} {
      if {$data} {
        puts "BUDGET OTHER [get_full_name $pin] $clock$edge"
      }
      continue
    }
    foreach value [list $rise_early $rise_late $fall_early $fall_late] side {early late early late} \
            transition {rise rise fall fall} {
      if {[string is double -strict $value]} {
        dict lappend times $side $value
        dict lappend times ${transition}_$side $value
      } elseif {$value ne "---" && ![string match *INF $value]} {
        error "unparsed value of $command at [get_full_name $pin]: $line"
      }
    }
  }
  return $times
}

# The drivers or loads of a net on its own level, top ports included.
proc net_ends {net role} {
  set pin_direction  [expr {$role eq "driver" ? "output" : "input"}]
  set port_direction [expr {$role eq "driver" ? "input" : "output"}]
  set found {}
  foreach pin [get_pins -quiet -of_objects $net] {
    if {![get_property $pin is_hierarchical] && [get_property $pin direction] eq $pin_direction} {
      lappend found $pin
    }
  }
  foreach port [get_ports -quiet -of_objects $net] {
    if {[get_property $port direction] eq $port_direction} {
      lappend found $port
    }
  }
  return $found
}

proc logic_value {pins} {
  foreach pin $pins {
    set value [sta::pin_sim_logic_value $pin]
    if {$value in {0 1}} {
      return $value
    }
  }
  return X
}

if {[info exists ::env(BUDGET_MODE)]} {
  set mode   $::env(BUDGET_MODE)
  set check  $::env(BUDGET_CHECK)
  set corner [lindex $checks [expr {[lsearch -exact $checks $check] + 1}]]

  # ---- flat design ----------------------------------------------------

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

  read_spef $::env(TOP_SPEF_$corner)
  for {set k 0} {$k < $slice_count} {incr k} {
    read_spef -path u_slice_$k $::env(SLICE_SPEF_$corner)
  }

  # The top's own port budgets count from the mean arrival at the top's
  # registers, as in its sign-off, where each slice is a macro. The
  # slices' registers are kept out of that mean, as in flat timing.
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
  read_spef $::env(TOP_SPEF_$corner)

  puts "BUDGET PERIOD [get_property [get_clocks clk] period]"

  # ---- reference of each placement ------------------------------------

  # The mean of the early and of the late clock arrival over the slice's
  # registers, leaving out the SRAMs and clock gates as the slice's own
  # constraints do.
  set registers [all_registers -rise_clock [get_clocks clk] -edge_triggered -clock_pins]
  for {set k 0} {$k < $slice_count} {incr k} {
    set sums {early 0.0 late 0.0}
    set count 0
    foreach pin $registers {
      if {![string match u_slice_$k/* [get_full_name $pin]]} continue
      set cell [get_property $pin instance]
      if {[get_property $cell is_macro] || [get_property $cell is_clock_gate]} continue
      set times [clock_times report_arrival $pin 0]
      if {![dict exists $times rise_early] || ![dict exists $times rise_late]} {
        error "no rising clk arrival at [get_full_name $pin]"
      }
      dict set sums early [expr {[dict get $sums early] + [lindex [dict get $times rise_early] 0]}]
      dict set sums late  [expr {[dict get $sums late]  + [lindex [dict get $times rise_late] 0]}]
      incr count
    }
    if {!$count} {
      error "u_slice_$k has no clk register"
    }
    puts [format "BUDGET REFERENCE %d %.3f %.3f %d" $k \
      [expr {[dict get $sums early] / $count}] [expr {[dict get $sums late] / $count}] $count]
  }

  # ---- slice pins -------------------------------------------------------

  # The pin itself has no timing of its own, so each figure is read at
  # the leaf pins of the net that crosses it. The wire across the
  # boundary is charged to the top in every check: setup reads the
  # slice's side of the net and hold the top's side.
  set sides {
    input,setup  {inner report_arrival  late  max}
    input,hold   {outer report_arrival  early min}
    output,setup {inner report_required late  min}
    output,hold  {outer report_required early max}
  }
  set measured 0
  for {set k 0} {$k < $slice_count} {incr k} {
    foreach pin [get_pins u_slice_$k/*] {
      set port [string range [get_full_name $pin] [string length u_slice_$k/] end]
      if {$port in $::env(BUDGET_CLOCK_PORTS)} continue
      set direction [get_property $pin direction]
      set inner [net_ends [get_nets -quiet u_slice_$k/$port] [expr {$direction eq "input" ? "load" : "driver"}]]
      set outer {}
      foreach net [get_nets -quiet -of_objects $pin] {
        lappend outer {*}[net_ends $net [expr {$direction eq "input" ? "driver" : "load"}]]
      }
      incr measured
      if {![llength $inner] || ![llength $outer]} {
        puts "BUDGET UNTIMED $k $port $direction unconnected"
        continue
      }

      lassign [dict get $sides $direction,$check] end command side pick
      set values {}
      foreach sample [set $end] {
        set times [clock_times $command $sample]
        if {[dict exists $times $side]} {
          lappend values {*}[dict get $times $side]
        }
      }
      if {[llength $values]} {
        puts [format "BUDGET PIN %d %s %s %.3f" $k $port $direction [tcl::mathfunc::$pick {*}$values]]
        continue
      }
      set value [logic_value $inner]
      if {$value ne "X"} {
        puts "BUDGET CONSTANT $k $port $direction $value"
      } else {
        puts "BUDGET UNTIMED $k $port $direction untimed"
      }
    }
  }
  puts "BUDGET END $measured"
  exit 0
}

# ======================================================================
# Slice budgets from its constraints
# ======================================================================

# The slice's mode constraints are read in a safe interpreter that keeps
# the clock, the uncertainty and every port delay. A command that the
# reader does not know stops the check.
proc read_budgets {sdc} {
  set reader [interp create -safe]
  set ::budget_entries {}
  foreach command {set_timing_derate set_driving_cell set_load set_case_analysis get_lib_cells all_inputs all_outputs} {
    interp alias $reader $command {} budget_ignore
  }
  interp alias $reader get_ports       {} budget_list
  interp alias $reader get_clocks      {} budget_list
  interp alias $reader at_mean_arrival {} budget_reference
  interp alias $reader source          {} budget_source
  interp alias $reader create_clock    {} budget_record clock
  interp alias $reader set_clock_uncertainty {} budget_record uncertainty
  interp alias $reader set_input_delay  {} budget_record input
  interp alias $reader set_output_delay {} budget_record output

  set handle [open $sdc]
  set text [read $handle]
  close $handle
  if {[catch {$reader eval $text} message]} {
    interp delete $reader
    fail "could not read the budgets of $sdc: $message"
  }
  interp delete $reader
  return $::budget_entries
}

proc budget_ignore {args} {
  return {}
}

proc budget_list {args} {
  return [lindex $args end]
}

proc budget_reference {clock} {
  return [list -clock $clock]
}

proc budget_source {file} {
  if {[file tail $file] ne "sdc.tcl"} {
    error "sources $file"
  }
}

proc budget_record {kind args} {
  set flags {}
  set values {}
  for {set i 0} {$i < [llength $args]} {incr i} {
    set word [lindex $args $i]
    switch -- $word {
      -max - -min - -setup - -hold - -add_delay {
        dict set flags $word 1
      }
      -clock - -name - -period {
        dict set flags $word [lindex $args [incr i]]
      }
      default {
        if {[string index $word 0] eq "-" && ![string is double -strict $word]} {
          error "$kind option $word is not read"
        }
        lappend values $word
      }
    }
  }
  lappend ::budget_entries [list $kind $flags $values]
}

# {period uncertainty_setup uncertainty_hold clock_ports delays}, where
# delays holds {direction side value patterns} in the order given.
proc budget_table {sdc} {
  set period {}
  set setup_uncertainty {}
  set hold_uncertainty {}
  set clock_ports {}
  set delays {}
  foreach entry [read_budgets $sdc] {
    lassign $entry kind flags values
    switch -- $kind {
      clock {
        set period [dict get $flags -period]
        lappend clock_ports {*}[lindex $values end]
      }
      uncertainty {
        set value [lindex $values 0]
        if {[dict exists $flags -setup] || ![dict exists $flags -hold]} { set setup_uncertainty $value }
        if {[dict exists $flags -hold] || ![dict exists $flags -setup]} { set hold_uncertainty $value }
      }
      input - output {
        if {![dict exists $flags -clock] || [dict get $flags -clock] ne "clk"} {
          fail "$sdc: a $kind delay without -clock clk"
        }
        lassign $values value patterns
        if {![string is double -strict $value]} {
          fail "$sdc: $kind delay $value is no number"
        }
        set sides {}
        if {[dict exists $flags -max]} { lappend sides max }
        if {[dict exists $flags -min]} { lappend sides min }
        if {![llength $sides]} { set sides {max min} }
        foreach side $sides {
          lappend delays [list $kind $side $value $patterns]
        }
      }
    }
  }
  if {$period eq "" || $setup_uncertainty eq "" || $hold_uncertainty eq ""} {
    fail "$sdc sets no clock period or uncertainty"
  }
  return [list $period $setup_uncertainty $hold_uncertainty $clock_ports $delays]
}

proc port_matches {port patterns} {
  foreach pattern $patterns {
    if {[string match [string map {\[ \\\[ \] \\\]} $pattern] $port]} {
      return 1
    }
  }
  return 0
}

# The last delay that names the port and side, as the timer takes it.
proc port_budget {delays direction side port} {
  set budget {}
  foreach entry $delays {
    lassign $entry kind entry_side value patterns
    if {$kind eq $direction && $entry_side eq $side && [port_matches $port $patterns]} {
      set budget $value
    }
  }
  return $budget
}

# ======================================================================
# All modes and checks
# ======================================================================

file mkdir $::env(REPORT_DIR)
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
set session_seconds 1800

set rows {}
set misses {}
set problems {}
set means {}

foreach mode $modes {
  lassign [budget_table $::env(BUDGET_SDC_$mode)] period setup_uncertainty hold_uncertainty clock_ports delays

  foreach {check corner tag} $checks {
    if {$check ni $check_names} continue

    set ::env(BUDGET_MODE)        $mode
    set ::env(BUDGET_CHECK)       $check
    set ::env(BUDGET_CLOCK_PORTS) $clock_ports
    set log $::env(REPORT_DIR)/${mode}_$check.log
    set start [clock seconds]
    if {[catch {exec timeout $session_seconds [info nameofexecutable] -exit -no_splash -threads $threads [info script] > $log 2>@1} message]} {
      catch {puts [exec tail -n 20 $log]}
      if {[lindex $::errorCode 0] eq "CHILDSTATUS" && [lindex $::errorCode 2] == 124} {
        fail "the $mode $check session at $tag timed out after $session_seconds s"
      }
      fail "the $mode $check session at $tag stopped ($message)"
    }

    # ---- session output ---------------------------------------------------

    set handle [open $log]
    set lines [split [read $handle] \n]
    close $handle

    set session_period {}
    set references {}
    set figures {}
    set ended {}
    set counted 0
    foreach line $lines {
      if {![string match "BUDGET *" $line]} continue
      if {[regexp {^BUDGET PERIOD (\S+)$} $line -> session_period]} {
      } elseif {[regexp {^BUDGET REFERENCE (\d+) (\S+) (\S+) (\d+)$} $line -> k early late count]} {
        dict set references $k [dict create early $early late $late registers $count]
      } elseif {[regexp {^BUDGET PIN (\d+) (\S+) (input|output) (\S+)$} $line -> k port direction value]} {
        dict set figures $k $port [list timed $direction $value]
        incr counted
      } elseif {[regexp {^BUDGET CONSTANT (\d+) (\S+) (input|output) ([01])$} $line -> k port direction value]} {
        dict set figures $k $port [list constant $direction $value]
        incr counted
      } elseif {[regexp {^BUDGET UNTIMED (\d+) (\S+) (input|output) (\S+)$} $line -> k port direction reason]} {
        dict set figures $k $port [list untimed $direction $reason]
        incr counted
      } elseif {[regexp {^BUDGET OTHER (\S+) (\S+)$} $line -> pin launch]} {
        lappend problems "$mode $check: $pin is launched by $launch, which the budget does not cover"
      } elseif {[regexp {^BUDGET END (\d+)$} $line -> ended]} {
      } else {
        fail "unparsed line in $log: $line"
      }
    }
    if {$ended eq "" || $ended != $counted} {
      fail "the $mode $check session gave $counted of [expr {$ended eq {} ? {?} : $ended}] pins"
    }
    if {$session_period eq "" || abs($session_period - $period) > 0.001} {
      fail "$mode: clk is $session_period ps at the top and $period ps in $::env(BUDGET_SDC_$mode)"
    }
    puts "session $mode $check at $tag: $counted slice pins in [expr {[clock seconds] - $start}] s"

    # ---- figures against budgets ----------------------------------------

    for {set k 0} {$k < $slice_count} {incr k} {
      if {![dict exists $references $k] || ![dict exists $figures $k]} {
        fail "the $mode $check session has nothing for u_slice_$k"
      }
      set early [dict get $references $k early]
      set late  [dict get $references $k late]
      dict set means $mode $check $k [dict get $references $k]
      set worst {}
      set found {}
      set timed {}
      set constants {}
      dict for {port entry} [dict get $figures $k] {
        lassign $entry state direction value
        set group {}
        foreach {name group_direction patterns} $groups {
          if {$group_direction eq $direction && [port_matches $port $patterns]} {
            set group $name
            break
          }
        }
        if {$group eq ""} {
          fail "u_slice_$k/$port ($direction) is in no port group"
        }
        dict incr found $group
        if {$state eq "constant"} {
          dict incr constants $group
          continue
        }
        if {$state eq "untimed"} {
          lappend problems "$mode $check: u_slice_$k/$port is $value"
          continue
        }

        # Setup inputs launch at the late reference and outputs are
        # required by the early one, and hold takes the reverse.
        set side [expr {$check eq "setup" ? "max" : "min"}]
        set budget [port_budget $delays $direction $side $port]
        if {$budget eq ""} {
          fail "$::env(BUDGET_SDC_$mode) gives $port no $side $direction delay"
        }
        switch -- $direction,$check {
          input,setup  { set reference $late;  set sense le; set limit $budget }
          input,hold   { set reference $early; set sense ge; set limit $budget }
          output,setup { set reference $early; set sense ge; set limit [expr {$period - $setup_uncertainty - $budget}] }
          output,hold  { set reference $late;  set sense le; set limit [expr {$hold_uncertainty - $budget}] }
        }
        set figure [expr {$value - $reference}]
        set margin [expr {$sense eq "le" ? $limit - $figure : $figure - $limit}]
        if {![dict exists $worst $group margin] || $margin < [dict get $worst $group margin]} {
          dict set worst $group margin    $margin
          dict set worst $group port      $port
          dict set worst $group figure    $figure
          dict set worst $group limit     $limit
          dict set worst $group sense     $sense
          dict set worst $group budget    $budget
          dict set worst $group reference $reference
        }
        dict incr timed $group
      }

      foreach {name group_direction patterns} $groups {
        if {![dict exists $found $name]} {
          fail "u_slice_$k has no port of group $name ($patterns)"
        }
        if {![dict exists $worst $name margin]} {
          lappend problems "$mode $check: group $name of u_slice_$k has no timed port"
          continue
        }
        set entry [dict get $worst $name]
        set constant [expr {[dict exists $constants $name] ? [dict get $constants $name] : 0}]
        set result [expr {[dict get $entry margin] < 0 ? "MISS" : "PASS"}]
        set row [list $mode $check $tag u_slice_$k $name $group_direction [dict get $timed $name] $constant \
                   [dict get $entry port] [format %.1f [dict get $entry reference]] [format %.1f [dict get $entry figure]] \
                   [dict get $entry sense] [format %.1f [dict get $entry limit]] [format %.1f [dict get $entry budget]] \
                   [format %.1f [dict get $entry margin]] $result]
        lappend rows $row
        if {$result eq "MISS"} {
          lappend misses $row
        }
      }
    }
  }
}

# ======================================================================
# Table and report
# ======================================================================

set columns {mode check corner slice group direction timed constant worst_port reference_ps figure_ps
             sense limit_ps budget_ps margin_ps result}
set handle [open $::env(REPORT_DIR)/port_budgets.csv w]
puts $handle [join $columns ,]
foreach row $rows {
  puts $handle [join $row ,]
}
close $handle

set report {}
foreach mode $modes {
  foreach {check corner tag} $checks {
    if {$check ni $check_names} continue
    lappend report "" "$mode $check at $tag, margin in ps against the slice budget (negative is a miss)" ""
    set header [format "%-15s %-6s" group dir]
    for {set k 0} {$k < $slice_count} {incr k} {
      append header [format " %9s" u_slice_$k]
    }
    lappend report $header
    foreach {name direction patterns} $groups {
      set line [format "%-15s %-6s" $name [expr {$direction eq "input" ? "in" : "out"}]]
      for {set k 0} {$k < $slice_count} {incr k} {
        set cell -
        foreach row $rows {
          if {[lindex $row 0] eq $mode && [lindex $row 1] eq $check && [lindex $row 3] eq "u_slice_$k" && [lindex $row 4] eq $name} {
            set cell [lindex $row 14]
          }
        }
        append line [format " %9s" $cell]
      }
      lappend report $line
    }
    foreach side {early late} {
      set line [format "%-22s" "clock $side"]
      for {set k 0} {$k < $slice_count} {incr k} {
        append line [format " %9.1f" [dict get $means $mode $check $k $side]]
      }
      lappend report $line
    }
  }
}
lappend report ""
foreach row $misses {
  lassign $row mode check tag slice group direction timed constant port reference figure sense limit budget margin
  lappend report [format "MISS %s %s %s %s %s: %s/%s at %s ps from the reference, limit %s %s ps, margin %s ps" \
                    $mode $check $slice $group $direction $slice $port $figure [expr {$sense eq "le" ? "<=" : ">="}] $limit $margin]
}
foreach problem $problems {
  lappend report "PROBLEM $problem"
}

set handle [open $::env(REPORT_DIR)/port_budgets.txt w]
puts $handle [join $report \n]
close $handle
puts [join $report \n]

if {[llength $misses] || [llength $problems]} {
  fail "[llength $misses] misses and [llength $problems] problems in [llength $rows] groups and placements"
}
puts "PASS port budgets: [llength $rows] groups and placements within the slice budgets"
