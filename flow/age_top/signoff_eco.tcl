# ----------------------------------------------------------------------
# signoff_eco.tcl    Band clock balance on sign-off's parasitics
# ----------------------------------------------------------------------

source flow/lib/stage.tcl
source flow/lib/checks.tcl
source flow/lib/reports.tcl
source flow/lib/eco.tcl
source flow/age_top/checks.tcl
source flow/age_top/setup.tcl
source flow/age_top/corners.tcl
source flow/age_top/relay_groups.tcl

# The first round balances the band clock and skews late drain stations,
# the later ones repair what still misses on the parasitics of the last.
set round  $::env(ECO_ROUND)
set stages {7_1_eco 7_2_signoff_eco 7_3_signoff_eco 7_4_signoff_eco}
set tag    signoff_eco$round
open_top_stage [lindex $stages [expr {$round - 1}]] $timing_corners
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
if {[info exists ::env(LAYOUT_SETTINGS)]} {
  source $::env(LAYOUT_SETTINGS)
}

# Sign-off extracts the routed top with a coarser network than the layout
# tool. On the spine trunk, whose nets run 140 um between buffers, that
# made the slices' clock 57 ps later at SS than the layout tool's
# extraction, and the band tree, balanced against the tool's figure, then
# took the drain lines of row 3 that much too early. The balance is
# therefore measured again here on sign-off's parasitics.
foreach corner $timing_corners {
  read_spef -corner $corner $::env(SIGNOFF_SPEF)
}
report_corner_timing $report_dir/${tag}_before.txt $timing_corners

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set places [cell_places]
set eco_setup_margin 10

remove_fillers
source flow/age_top/bus_keepouts.tcl
global_route -start_incremental

if {$round == 1} {
  # ---- band balance ---------------------------------------------------------

  # Row 0's slices count with their delayed clock, so that the band
  # follows the mean of all slices. A band earlier than that left the
  # drain line of row 3 short at its station.
  proc slice_mean {corner} {
    set sum 0.0
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
      if {[[$inst getMaster] getName] ne $::slice_master} continue
      set sum [expr {$sum + [clock_arrival [get_pins [$inst getName]/clk] $corner]}]
      incr count
    }
    expr {$sum / $count + [slice_insertion $corner]}
  }

  # The balance buffers stand in one chain from the foot buffer to the band
  # tree. Its head takes the foot net, and each buffer's delay is read off
  # the chain itself.
  set foot_net [[[$block findInst clk_foot_buffer] findITerm Y] getNet]
  set chain {}
  foreach inst [$block getInsts] {
    if {[string match clk_balance_* [$inst getName]]} {
      lappend chain $inst
    }
  }
  set head {}
  foreach inst $chain {
    if {[[$inst findITerm A] getNet] eq $foot_net} {
      set head $inst
    }
  }
  if {$head eq {} || [llength $chain] < 2} {
    error "no balance chain behind clk_foot_buffer"
  }
  set delays {}
  foreach inst $chain {
    set name [$inst getName]
    lappend delays [expr {[clock_arrival [get_pins $name/Y] slow] - [clock_arrival [get_pins $name/A] slow]}]
  }
  set step [expr {[tcl::mathop::+ {*}$delays] / [llength $delays]}]

  set top_mean   [mean_clock_arrival clk slow]
  set slice_late [slice_mean slow]
  set gap        [expr {$slice_late - $top_mean}]
  set added      [expr {max(0, int(floor($gap / $step + 0.5)))}]
  set shift      [expr {$added * $step}]

  # ---- drain station skew ----------------------------------------------------

  # A drain line from row 3 crosses the whole column, and its capture in the
  # band pays the 5% derate on both clock branches, which share only the
  # foot buffer. A station whose inputs still miss after the balance takes
  # its clock one buffer later for each step that its own outputs can give
  # up.
  proc worst_setup {args} {
    set paths [find_timing_paths {*}$args -path_delay max -scene slow]
    if {![llength $paths]} {
      return 1e9
    }
    get_property [lindex $paths 0] slack
  }

  set slice_outputs {}
  set slice_inputs {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $slice_master} continue
    foreach pin [get_pins [$inst getName]/*] {
      if {[string match */clk [get_full_name $pin]]} continue
      if {[get_property $pin direction] eq "output"} {
        lappend slice_outputs $pin
      } else {
        lappend slice_inputs $pin
      }
    }
  }

  set skews [dict create]
  for {set k 0} {$k < $slice_count} {incr k} {
    set clock_pins {}
    foreach pin [get_pins -quiet "u_drain_$k.*/CLK"] {
      if {![string match *u_icg [get_full_name [get_cells -of_objects $pin]]]} {
        lappend clock_pins $pin
      }
    }
    set data_pins [get_pins -of_objects [get_cells -of_objects $clock_pins] -filter "direction == input"]
    set from_slice  [expr {[worst_setup -from $slice_outputs -to $data_pins] + $shift}]
    set to_slice    [expr {[worst_setup -from $clock_pins -to $slice_inputs] - $shift}]
    set to_ports    [worst_setup -from $clock_pins -to [all_outputs]]

    # The ready input reaches the station's clock gates, whose clock runs
    # ahead of the registers behind them, and a relayed station takes its
    # lines from its relay and returns ready to it. These paths gain or lose
    # the station's skew as well, but not the band's shift.
    set from_ready  [worst_setup -from [get_ports drain${k}_ready] -to [get_pins -quiet "u_drain_$k.*u_icg/ENA"]]
    set from_relay  1e9
    set to_relay    1e9
    set relay_cells [get_cells -quiet "g_relay_$k.u_drain_relay_$k.*"]
    if {[llength $relay_cells]} {
      set from_relay [worst_setup -from [get_pins -of_objects $relay_cells -filter "name == CLK"] -to $data_pins]
      set to_relay   [worst_setup -from $clock_pins -to [get_pins -of_objects $relay_cells -filter "direction == input"]]
    }
    set inputs      [expr {min($from_slice, $from_ready, $from_relay)}]
    set room        [expr {min($to_slice, $to_ports, $to_relay)}]

    # The station's registers are port registers as well, so its clock may
    # move only while the latest of them stays inside the port skew window
    # around the mean of the port registers: 5% of the period (47.15 ps),
    # less 10 ps for the route.
    set port_skew_room 37.0
    set latest -1e9
    foreach pin $clock_pins {
      set latest [expr {max($latest, [clock_arrival $pin slow])}]
    }
    set window [expr {$port_skew_room - ($latest - $top_mean)}]

    set buffers 0
    while {$inputs + $buffers * $step < $eco_setup_margin &&
           $room - ($buffers + 1) * $step >= $eco_setup_margin &&
           ($buffers + 1) * $step <= $window} {
      incr buffers
    }
    dict set skews $k [list $buffers $inputs $room]
  }

  set balance_report [open $report_dir/${tag}_balance.txt w]
  foreach {label value} [list \
      "top registers (ps)"      [format %.1f $top_mean] \
      "slice registers (ps)"    [format %.1f $slice_late] \
      "gap (ps)"                [format %.1f $gap] \
      "buffer delay (ps)"       [format %.1f $step] \
      "band buffers added"      $added] {
    set line [format "%-24s %s" $label $value]
    puts $line
    puts $balance_report $line
  }
  puts $balance_report [format "\n%-8s %14s %14s %8s" station "inputs (ps)" "outputs (ps)" buffers]
  dict for {k entry} $skews {
    lassign $entry buffers inputs room
    set line [format "%-8s %14.1f %14.1f %8d" drain$k $inputs $room $buffers]
    puts $line
    puts $balance_report $line
  }
  close $balance_report

  # ---- edits ------------------------------------------------------------------

  unset_dont_touch [get_cells clk_balance_*]

  set next [llength $chain]
  lassign [$head getLocation] head_x head_y
  for {set k 0} {$k < $added} {incr k} {
    set link [odb::dbNet_create $block clk_balance_net_$next]
    $link setSigType CLOCK
    set head_input [$head findITerm A]
    $head_input disconnect
    $head_input connect $link
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $balance_buffer] clk_balance_$next]
    [$buffer findITerm A] connect $foot_net
    [$buffer findITerm Y] connect $link
    $buffer setLocation $head_x [expr {$head_y + round(0.27 * $dbu) * ($k + 1)}]
    $buffer setPlacementStatus PLACED
    set head $buffer
    incr next
  }

  # The clock pins of a station that hang on the band tree itself: its
  # clock gates and its ungated registers. Registers behind its own gates
  # move with them.
  proc station_clock_pins {k} {
    set found {}
    foreach pin [get_pins -quiet "u_drain_$k.*/CLK"] {
      set cell [get_full_name [get_cells -of_objects $pin]]
      if {[string match *u_icg $cell]} {
        lappend found $pin
        continue
      }
      set gated 0
      set at $pin
      for {set depth 0} {$depth < 12} {incr depth} {
        set driver [get_pins -quiet -of_objects [get_nets -of_objects $at] -filter "direction == output"]
        if {![llength $driver]} break
        set driver_cell [get_full_name [get_cells -of_objects [lindex $driver 0]]]
        if {[string match "u_drain_$k.*u_icg" $driver_cell]} {
          set gated 1
          break
        }
        set at [get_pins -quiet $driver_cell/A]
        if {![llength $at]} break
      }
      if {!$gated} {
        lappend found $pin
      }
    }
    return $found
  }

  # Each clock net that reaches a skewed station gets its buffers in front
  # of that station's pins alone.
  dict for {k entry} $skews {
    set buffers [lindex $entry 0]
    if {!$buffers} continue
    set by_net [dict create]
    foreach pin [station_clock_pins $k] {
      dict lappend by_net [get_full_name [get_nets -of_objects $pin]] $pin
    }
    set index 0
    dict for {net pins} $by_net {
      for {set b 0} {$b < $buffers} {incr b} {
        set name clk_skew_drain${k}_${index}_$b
        insert_buffer -load_pins $pins -buffer_cell $balance_buffer \
          -buffer_name $name -net_name ${name}_net
      }
      incr index
    }
    puts "drain$k: [dict size $by_net] clock nets skewed by $buffers buffers"
  }
  global_connect

  # The later station clocks take hold from the scan and slice paths into
  # them, so hold is repaired on sign-off's parasitics as well.
  repair_hold 0 $route_hold_buffer_percent
} else {
  repair_timing -setup -setup_margin $eco_setup_margin
  repair_hold 0 $route_hold_buffer_percent
}

# A hold buffer that lands on a long wire can break the slew limit.
repair_design
global_connect
join_relay_groups
detailed_placement
filler_placement [concat $decap_cells $fill_cells]
global_connect
set_dont_touch [get_cells -quiet {clk_balance_* clk_skew_*}]

unroute_changed_nets $places
global_route -end_incremental

lassign [split $signal_layers -] bottom_layer top_layer
detailed_route \
  -bottom_routing_layer $bottom_layer \
  -top_routing_layer    $top_layer \
  -output_drc           $report_dir/${tag}_drc.rpt \
  -droute_end_iter      $route_iterations \
  -verbose 1

set channel [open $report_dir/${tag}_drc.rpt]
set markers [regexp -all -line {^\s*violation type:} [read $channel]]
close $channel
puts "router markers left: $markers"

# A round whose route leaves markers is dropped, and its input stands as
# this round's result. That input wrote the final views, so they are kept
# as they are.
if {$markers > 0} {
  set kept [lindex $stages [expr {$round - 1}]]
  file copy -force $build_dir/$kept.odb $build_dir/[lindex $stages $round].odb
  set note [open $report_dir/${tag}_dropped.txt w]
  puts $note "round $round dropped: $markers router markers left, the layout of $kept stands"
  close $note
  puts "round $round dropped: $markers router markers left, the layout of $kept stands"
  exit 0
}

# ======================================================================
# Results
# ======================================================================

check_placement -verbose
check_supplies {VDD VSS}
save_stage [lindex $stages $round]
write_db  $build_dir/final.odb
write_def $build_dir/final.def
write_verilog -remove_cells [concat [list $tap_cell] $decap_cells $fill_cells] $build_dir/final.v

foreach {layer resistance} $mesh_layer_rc {
  set_layer_rc -layer $layer -resistance $resistance -capacitance $mesh_capacitance
}
read_routed_parasitics $build_dir/final.spef
check_top_constraints $tag
report_corner_timing $report_dir/${tag}_after.txt $timing_corners
report_placed_timing $tag
report_port_clocks $report_dir/${tag}_ports.txt $timing_corners
