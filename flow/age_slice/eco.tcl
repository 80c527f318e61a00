# ----------------------------------------------------------------------
# eco.tcl            Repair round on the routed, filled slice
# ----------------------------------------------------------------------

source flow/lib/stage.tcl
source flow/lib/checks.tcl
source flow/lib/reports.tcl
source flow/lib/eco.tcl
source flow/age_slice/setup.tcl

open_stage 6_1_fill $timing_corners
set ::clock_tree_built 1
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers

# ---- repair rounds on extracted wires -----------------------------------------------

# A round repairs on the extracted wires of the last route and routes the
# change again. The wires that the router then lays can differ from the
# estimate by about 10 ps of hold, so a further round follows while the
# routed design still misses, up to the set number of rounds.
lassign [split $signal_layers -] bottom_layer top_layer
set spef $build_dir/6_1_fill.spef

for {set round 1} {$round <= $eco_rounds} {incr round} {
  remove_fillers
  read_routed_parasitics $spef
  set setup_slack [sta::worst_slack_cmd max]
  set hold_slack  [sta::worst_slack_cmd min]
  puts [format "eco round %d: setup %.1f ps, hold %.1f ps before repair" $round \
          [expr {$setup_slack * 1e12}] [expr {$hold_slack * 1e12}]]
  if {$round > 1 && $setup_slack >= 0 && $hold_slack >= 0} {
    filler_placement $fill_cells
    global_connect
    break
  }
  set places [cell_places]

  # later rounds mend only what still misses
  set setup_margin [expr {$round == 1 ? $eco_setup_margin : 0}]
  set hold_margin  [expr {$round == 1 ? $eco_hold_margin : $eco_later_hold}]

  global_route -start_incremental
  repair_design
  repair_timing -setup -setup_margin $setup_margin
  repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
  detailed_placement
  set changed [unroute_changed_nets $places]
  global_route -end_incremental

  detailed_route \
    -bottom_routing_layer $bottom_layer \
    -top_routing_layer    $top_layer \
    -droute_end_iter      $route_iterations \
    -output_drc           $report_dir/eco_drc.rpt \
    -verbose              1

  filler_placement $fill_cells
  global_connect
  set spef $build_dir/6_2_eco_round_$round.spef
}

check_placement -verbose
check_supplies {VDD VSS}
check_antennas -report_file $report_dir/eco_antennas.rpt

# ---- final views ------------------------------------------------------------------

save_stage 6_2_eco
write_db      $build_dir/final.odb
write_def     $build_dir/final.def
write_verilog -remove_cells [concat [list $tap_cell] $fill_cells] $build_dir/final.v

read_routed_parasitics $build_dir/final.spef
report_placed_timing final
report_clock_arrivals final clk
