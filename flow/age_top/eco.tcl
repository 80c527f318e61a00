# ----------------------------------------------------------------------
# eco.tcl            Port and timing ECO, final views of the top
# ----------------------------------------------------------------------

source flow/lib/stage.tcl
source flow/lib/checks.tcl
source flow/lib/reports.tcl
source flow/lib/scan.tcl
source flow/age_top/checks.tcl
source flow/age_top/setup.tcl
source flow/age_top/corners.tcl
source flow/age_top/relay_groups.tcl

open_top_stage 6_1_fill $timing_corners
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
if {[info exists ::env(LAYOUT_SETTINGS)]} {
  source $::env(LAYOUT_SETTINGS)
}
foreach {layer resistance} $mesh_layer_rc {
  set_layer_rc -layer $layer -resistance $resistance -capacitance $mesh_capacitance
}
foreach corner $timing_corners {
  read_spef -corner $corner $build_dir/6_route.spef
}
report_corner_timing $report_dir/eco_before.txt $timing_corners

set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# ---- port buffers ----------------------------------------------------------------

# Repair leaves some ports wired straight to logic or to a register. Each
# such port gets a buffer of its own, which drives or takes all the old
# pins of its net. Ports held by tie cells do not switch and keep them.
remove_fillers
source flow/age_top/bus_keepouts.tcl
global_route -start_incremental

set port_buffers 0
foreach term [$block getBTerms] {
  set net [$term getNet]
  if {$net eq "NULL" || [$term getSigType] ne "SIGNAL" || [$term getName] in {clk hclk}} continue
  set bare 0
  set tied 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || [matches_any [$master getName] $port_buffer_masters]} continue
    if {[matches_any [$master getName] $tie_masters]} {
      set tied 1
    } else {
      set bare 1
    }
  }
  if {$bare && !$tied} {
    insert_buffer -net [$net getName] -buffer_cell $port_buffer_cell \
      -buffer_name port_buffer_$port_buffers -net_name port_net_$port_buffers
    incr port_buffers
  }
}
puts "port buffers added: $port_buffers"

# ---- repair ------------------------------------------------------------------------

set released [release_hold_buffers $release_setup_limit $release_hold_margin]
repair_design
repair_timing -setup -setup_margin 0
repair_hold 0 $route_hold_buffer_percent
join_relay_groups
detailed_placement
filler_placement [concat $decap_cells $fill_cells]
global_connect

# Nets whose cells were added, resized or moved lose their wires, and the
# router lays them again within the keep-outs.
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[matches_any [[$inst getMaster] getName] [concat $decap_cells $fill_cells]]} continue
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
foreach name $released {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    dict set touched $name $net
  }
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "nets touched by the ECO: [dict size $touched]"
global_route -end_incremental

lassign [split $signal_layers -] bottom_layer top_layer
detailed_route \
  -bottom_routing_layer $bottom_layer \
  -top_routing_layer    $top_layer \
  -output_drc           $report_dir/eco_drc.rpt \
  -droute_end_iter      $route_iterations \
  -verbose 1

set channel [open $report_dir/eco_drc.rpt]
set markers [regexp -all -line {^\s*violation type:} [read $channel]]
close $channel
puts "router markers left: $markers"

# ---- results ----------------------------------------------------------------------

# The ECO's result is the layout that is handed on.
check_placement -verbose
check_supplies {VDD VSS}
save_stage 7_1_eco
write_db  $build_dir/final.odb
write_def $build_dir/final.def
write_verilog -remove_cells [concat [list $tap_cell] $decap_cells $fill_cells] $build_dir/final.v

read_routed_parasitics $build_dir/final.spef
check_top_constraints eco
report_corner_timing $report_dir/eco_after.txt $timing_corners
report_placed_timing eco
report_port_clocks $report_dir/eco_ports.txt $timing_corners
