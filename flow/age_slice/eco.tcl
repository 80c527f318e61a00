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

# ---- repair on extracted wires ----------------------------------------------------

remove_fillers
read_routed_parasitics $build_dir/6_1_fill.spef
set places [cell_places]

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent $hold_buffer_percent
detailed_placement
set changed [unroute_changed_nets $places]
global_route -end_incremental

# ---- route and fill ---------------------------------------------------------------

lassign [split $signal_layers -] bottom_layer top_layer
detailed_route \
  -bottom_routing_layer $bottom_layer \
  -top_routing_layer    $top_layer \
  -droute_end_iter      $route_iterations \
  -output_drc           $report_dir/eco_drc.rpt \
  -verbose              1

filler_placement $fill_cells
global_connect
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
