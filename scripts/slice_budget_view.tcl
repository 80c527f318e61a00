#!/usr/bin/env tclsh
# ----------------------------------------------------------------------
# slice_budget_view.tcl  Slice Liberty view from its port budgets
# ----------------------------------------------------------------------

# The first mode's constraints give the period of the view.
if {[llength $argv] < 3} {
  puts stderr "usage: slice_budget_view.tcl REAL.lib OUT.lib MODE.sdc \[MODE.sdc ...\]"
  exit 2
}
lassign $argv real_view budget_view
set mode_files [lrange $argv 2 end]

proc fail {message} {
  puts stderr "FAIL budget view: $message"
  exit 1
}

# ======================================================================
# Budgets from the mode constraints
# ======================================================================

# Each file is read in a safe interpreter that records the clock, the
# uncertainty, the global derates and every port delay. A command that
# the reader does not know stops the generator.
proc read_mode {sdc} {
  set reader [interp create -safe]
  foreach command {set_driving_cell set_load set_case_analysis get_lib_cells all_inputs all_outputs} {
    interp alias $reader $command {} ignore_command
  }
  interp alias $reader get_ports       {} last_word
  interp alias $reader get_clocks      {} last_word
  interp alias $reader at_mean_arrival {} reference_clock
  interp alias $reader source          {} source_helper
  foreach {command kind} {create_clock clock set_clock_uncertainty uncertainty set_timing_derate derate
                          set_input_delay input set_output_delay output} {
    interp alias $reader $command {} record $kind
  }

  set ::entries {}
  set channel [open $sdc]
  set text [read $channel]
  close $channel
  if {[catch {$reader eval $text} message]} {
    interp delete $reader
    fail "$sdc: $message"
  }
  interp delete $reader

  set mode [dict create file $sdc derate_early 1.0 derate_late 1.0 delays {}]
  foreach entry $::entries {
    lassign $entry kind flags values
    switch -- $kind {
      clock {
        dict set mode period [dict get $flags -period]
        dict set mode clock_ports [lindex $values end]
      }
      uncertainty {
        set value [lindex $values 0]
        if {![dict exists $flags -hold]} { dict set mode setup_uncertainty $value }
        if {![dict exists $flags -setup]} { dict set mode hold_uncertainty $value }
      }
      derate {
        # only the global cell derates, which act on the view's arcs
        if {[llength $values] == 1 && [dict exists $flags -cell_delay]} {
          if {[dict exists $flags -early]} { dict set mode derate_early [lindex $values 0] }
          if {[dict exists $flags -late]}  { dict set mode derate_late  [lindex $values 0] }
        }
      }
      input - output {
        if {![dict exists $flags -clock] || [dict get $flags -clock] ne "clk"} {
          fail "$sdc: a $kind delay without -clock clk"
        }
        lassign $values value patterns
        set sides {}
        if {[dict exists $flags -max]} { lappend sides max }
        if {[dict exists $flags -min]} { lappend sides min }
        if {![llength $sides]} { set sides {max min} }
        foreach side $sides {
          dict lappend mode delays [list $kind $side $value $patterns]
        }
      }
    }
  }
  foreach key {period setup_uncertainty hold_uncertainty} {
    if {![dict exists $mode $key]} {
      fail "$sdc sets no $key"
    }
  }
  return $mode
}

proc ignore_command {args} {
  return {}
}

proc last_word {args} {
  return [lindex $args end]
}

proc reference_clock {clock} {
  return [list -clock $clock]
}

proc source_helper {file} {
  if {[file tail $file] ne "sdc.tcl"} {
    error "sources $file"
  }
}

proc record {kind args} {
  set flags {}
  set values {}
  for {set i 0} {$i < [llength $args]} {incr i} {
    set word [lindex $args $i]
    switch -- $word {
      -max - -min - -early - -late - -setup - -hold - -add_delay - -cell_delay - -net_delay {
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
  lappend ::entries [list $kind $flags $values]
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
proc port_budget {mode direction side port} {
  set budget {}
  foreach entry [dict get $mode delays] {
    lassign $entry kind entry_side value patterns
    if {$kind eq $direction && $entry_side eq $side && [port_matches $port $patterns]} {
      set budget $value
    }
  }
  if {$budget eq ""} {
    fail "[dict get $mode file] gives $port no $side $direction delay"
  }
  return $budget
}

set modes [lmap sdc $mode_files {read_mode $sdc}]
set main  [lindex $modes 0]
set period            [dict get $main period]
set setup_uncertainty [dict get $main setup_uncertainty]
set hold_uncertainty  [dict get $main hold_uncertainty]
set derate_early      [dict get $main derate_early]
set derate_late       [dict get $main derate_late]
set clock_ports       [dict get $main clock_ports]

# The top is timed at the main mode's period and uncertainty. A budget
# leaves the top the same time for its own path in every mode, so a
# longer period folds in as it stands, but another uncertainty would not.
foreach mode [lrange $modes 1 end] {
  foreach key {setup_uncertainty hold_uncertainty derate_early derate_late clock_ports} {
    if {[dict get $mode $key] ne [dict get $main $key]} {
      fail "[dict get $mode file] has $key [dict get $mode $key], [dict get $main file] [dict get $main $key]"
    }
  }
}

# {max min} of a port: the least maximum and the greatest minimum delay
# over the modes
proc tightest_budget {direction port} {
  set most  {}
  set least {}
  foreach mode $::modes {
    set high [port_budget $mode $direction max $port]
    set low  [port_budget $mode $direction min $port]
    if {$most eq "" || $high < $most} { set most $high }
    if {$least eq "" || $low > $least} { set least $low }
  }
  list $most $least
}

# ======================================================================
# Real view
# ======================================================================

set channel [open $real_view]
set lines [split [read $channel] \n]
close $channel

# group header: name(arguments) {
proc group_start {line} {
  if {[regexp {^\s*(\w+)\s*\(([^)]*)\)\s*\{\s*$} $line -> name arguments]} {
    return [list $name [string trim $arguments {" }]]
  }
  return {}
}

proc table_values {lines} {
  set text [join $lines " "]
  if {![regexp {values\s*\(([^)]*)\)} $text -> body]} {
    return {}
  }
  set numbers {}
  foreach number [regexp -all -inline {[-+]?[0-9]*\.?[0-9]+(?:[eE][-+]?[0-9]+)?} [string map {\\ " "} $body]] {
    lappend numbers $number
  }
  return $numbers
}

# Templates and the clock tree paths of the clock pin
set templates [dict create]
set insertion [dict create]
set stack {}
for {set i 0} {$i < [llength $lines]} {incr i} {
  set line [lindex $lines $i]
  set start [group_start $line]
  if {[llength $start]} {
    lappend stack $start
    continue
  }
  if {[regexp {^\s*\}\s*$} $line]} {
    set stack [lrange $stack 0 end-1]
    continue
  }
  lassign [lindex $stack end] group name
  if {$group eq "lu_table_template" && [regexp {^\s*index_1\s*\((.*)\)\s*;} $line -> index]} {
    dict set templates $name [string trim $index {" }]
  }
  if {[regexp {timing_type\s*:\s*(min|max)_clock_tree_path\s*;} $line -> side]} {
    set type $side
  }
  if {$group eq "cell_rise" && [info exists type] && [lindex $stack end-2 0] eq "pin"
      && [lindex $stack end-2 1] in $clock_ports} {
    set body {}
    while {![regexp {^\s*\}\s*$} [lindex $lines $i]]} {
      lappend body [lindex $lines $i]
      incr i
    }
    incr i -1
    dict set insertion $type [table_values $body]
    dict set insertion template $name
    unset type
  }
}
foreach side {min max} {
  if {![dict exists $insertion $side] || ![llength [dict get $insertion $side]]} {
    fail "$real_view has no ${side}_clock_tree_path on [join $clock_ports /]"
  }
}
set slew_index [dict get $templates [dict get $insertion template]]
set slew_count [llength [split $slew_index ,]]
foreach side {min max} {
  if {[llength [dict get $insertion $side]] != $slew_count} {
    fail "the ${side}_clock_tree_path of $real_view has no table over the clock slew"
  }
}

# ======================================================================
# Arcs
# ======================================================================

# Figures are counted from the clock pin of the slice. The reference of
# the budgets is the mean register clock, which the early and the late
# analysis find at the shortest and at the longest clock tree path of
# the view, at the slew of the clock edge.
#
#   input setup       T - setup uncertainty - maximum budget - late path
#   input hold        early path + minimum budget - hold uncertainty
#   output, latest    (early path + T - setup uncertainty - maximum budget) / late derate
#   output, earliest  (late path + hold uncertainty - minimum budget) / early derate
#
# The top's own constraints apply the uncertainty at each check on a slice
# pin, and its derates to the view's delay arcs but not to its checks.
proc budget_arcs {direction port} {
  lassign [tightest_budget $direction $port] most least
  set early [dict get $::insertion min]
  set late  [dict get $::insertion max]
  set first {}
  set second {}
  foreach early_path $early late_path $late {
    if {$direction eq "input"} {
      lappend first  [expr {$::period - $::setup_uncertainty - $most - $late_path}]
      lappend second [expr {$early_path + $least - $::hold_uncertainty}]
    } else {
      lappend first  [expr {($early_path + $::period - $::setup_uncertainty - $most) / $::derate_late}]
      lappend second [expr {($late_path + $::hold_uncertainty - $least) / $::derate_early}]
    }
  }
  if {$direction eq "output"} {
    foreach latest $first earliest $second {
      if {$earliest > $latest} {
        fail "$port would change earliest at $earliest ps and last at $latest ps"
      }
    }
  }
  list $first $second
}

proc table_line {numbers} {
  set text [join [lmap number $numbers {format %.2f $number}] ,]
  return " values(\"$text\");"
}

proc constraint_group {type values} {
  set lines {}
  lappend lines "      timing() {" "        related_pin : \"[lindex $::clock_ports 0]\";" "        timing_type : $type;"
  foreach edge {rise fall} {
    lappend lines "        ${edge}_constraint(budget_clock_edge) {" [table_line $values] "        }"
  }
  lappend lines "      }"
  return $lines
}

# The output transitions stay those of the real arc of the same side.
proc delay_group {values transitions early} {
  set lines {}
  lappend lines "      timing() {" "        related_pin : \"[lindex $::clock_ports 0]\";" "        timing_type : rising_edge;"
  if {$early} {
    lappend lines "        sdf_cond : \"1'b1\";"
  }
  foreach edge {rise fall} {
    lappend lines "        cell_$edge\(budget_clock_slew) {" [table_line $values] "        }"
    if {[dict exists $transitions $edge]} {
      lappend lines {*}[dict get $transitions $edge]
    }
  }
  lappend lines "      }"
  return $lines
}

# ======================================================================
# Budget view
# ======================================================================

set out {}
lappend out "/* Generated by scripts/slice_budget_view.tcl from [file tail $real_view] and" \
            "   [join [lmap sdc $mode_files {file tail $sdc}] {, }]. Do not edit. */" \
            "/* Arcs hold the port budgets at a period of $period ps, not the real timing. */"

set stack {}
set timing {}
set pin_timing {}
set written 0
set header_done 0
for {set i 0} {$i < [llength $lines]} {incr i} {
  set line [lindex $lines $i]

  # the real view's own comments
  if {[regexp {^\s*/\*.*\*/\s*$} $line]} continue

  set start [group_start $line]
  if {[llength $start]} {
    lassign $start group name
    if {$group eq "library"} {
      set line "library ([file rootname [file tail $budget_view]]) \{"
    }
    if {$group eq "cell" && !$header_done} {
      lappend out "  lu_table_template(budget_clock_slew) {" "    variable_1 : input_net_transition;" \
                  "    index_1(\"$slew_index\");" "  }" \
                  "  lu_table_template(budget_clock_edge) {" "    variable_1 : related_pin_transition;" \
                  "    index_1(\"$slew_index\");" "  }"
      set header_done 1
    }
    lappend stack $start
    if {[llength $timing] || ($group eq "timing" && [lindex $stack end-1 0] eq "pin"
                              && [lindex $stack end-1 1] ni $clock_ports)} {
      lappend timing $line
      continue
    }
    lappend out $line
    continue
  }

  if {[regexp {^\s*\}\s*$} $line]} {
    lassign [lindex $stack end] group name
    set stack [lrange $stack 0 end-1]

    # a real arc of a port ends: keep its kind and transitions
    if {[llength $timing]} {
      lappend timing $line
      if {$group eq "timing"} {
        lappend pin_timing $timing
        set timing {}
      }
      continue
    }

    # a port ends: its budget arcs replace the real ones
    if {$group eq "pin" && $name ni $clock_ports} {
      set kinds {}
      set transitions {early {} late {}}
      foreach arc $pin_timing {
        set text [join $arc \n]
        regexp {timing_type\s*:\s*(\w+)\s*;} $text -> kind
        lappend kinds $kind
        if {$kind ne "rising_edge"} continue
        set side [expr {[regexp {sdf_cond} $text] ? "early" : "late"}]
        foreach edge {rise fall} {
          set copy {}
          set inside 0
          foreach arc_line $arc {
            if {[regexp "^\\s*${edge}_transition\\s*\\(" $arc_line]} { set inside 1 }
            if {$inside} { lappend copy $arc_line }
            if {$inside && [regexp {^\s*\}\s*$} $arc_line]} break
          }
          if {[llength $copy]} {
            dict set transitions $side $edge $copy
          }
        }
      }
      if {"setup_rising" in $kinds || "hold_rising" in $kinds} {
        lassign [budget_arcs input $name] setup hold
        lappend out {*}[constraint_group hold_rising $hold] {*}[constraint_group setup_rising $setup]
        incr written
      } elseif {"rising_edge" in $kinds} {
        lassign [budget_arcs output $name] latest earliest
        lappend out {*}[delay_group $earliest [dict get $transitions early] 1]
        lappend out {*}[delay_group $latest [dict get $transitions late] 0]
        incr written
      } elseif {[llength $kinds]} {
        fail "$name has arcs of kind [lsort -unique $kinds], which the budgets do not model"
      }
      set pin_timing {}
    }
    lappend out $line
    continue
  }

  if {[llength $timing]} {
    lappend timing $line
    continue
  }
  lappend out $line
}

if {!$written} {
  fail "$real_view has no port with arcs"
}

set channel [open $budget_view.tmp w]
puts $channel [join $out \n]
close $channel
file rename -force $budget_view.tmp $budget_view
puts "budget view: $written ports of [file tail $real_view] at $period ps, written to $budget_view"
