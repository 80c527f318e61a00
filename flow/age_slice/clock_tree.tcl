# ----------------------------------------------------------------------
# clock_tree.tcl     Clock tree, timing repair and legal placement
# ----------------------------------------------------------------------

source flow/lib/stage.tcl
source flow/lib/checks.tcl
source flow/lib/reports.tcl
source flow/age_slice/setup.tcl

open_stage 3_3_detail_place $timing_corners
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer

# ---- banks off the tree --------------------------------------------------

# The tree builder would give the banks a tree of their own, clocked well
# apart from the registers that feed them. Their clock pins are taken off
# the clock here and hung on the register tree once it stands.
set block [ord::get_db_block]
set bank_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $macro_master} {
    set iterm [$inst findITerm clk]
    lappend bank_clocks $iterm
    $iterm disconnect
  }
}

# ---- tree ------------------------------------------------------------------

# LVT buffers take about 60 ps off the insertion delay, and with it the
# derate spread that the port registers' hold must cover.
clock_tree_synthesis \
  -root_buf                     $clock_root_buffer \
  -buf_list                     $clock_buffers \
  -max_skew                     $clock_max_skew \
  -sink_clustering_size         $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_span

# ---- banks beside the nearest leaf -------------------------------------------

# Only nets reached from the clock port through buffers count, so that a
# bank never lands behind a clock gate.
set leaf_drivers {}
set pending [list [[$block findBTerm clk] getNet]]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[string match BUF* [$master getName]]} {
      lappend pending [[[$iterm getInst] findITerm Y] getNet]
    } elseif {[regexp {^S?DF} [$master getName]] && ![dict exists $leaf_drivers $net]} {
      set driver [$net getFirstOutput]
      if {$driver ne "NULL"} {
        dict set leaf_drivers $net $driver
      }
    }
  }
}

# Each bank gets a copy of its nearest leaf buffer, on the same parent net,
# so that it is clocked with the leaf's registers. Hung on the leaf net
# itself, its clock pin and the long wire to it broke the clock slew
# limit at the registers of that leaf.
set index 0
foreach iterm $bank_clocks {
  lassign [lrange [$iterm getAvgXY] 1 2] x y
  set nearest ""
  set best 1e18
  dict for {net driver} $leaf_drivers {
    lassign [lrange [$driver getAvgXY] 1 2] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best} {
      set best $distance
      set nearest $driver
    }
  }
  set leaf_buffer [$nearest getInst]
  set bank_buffer [odb::dbInst_create $block [$leaf_buffer getMaster] clkbuf_bank_$index]
  $bank_buffer setLocation {*}[$leaf_buffer getLocation]
  $bank_buffer setPlacementStatus PLACED
  set bank_net [odb::dbNet_create $block clknet_bank_$index]
  $bank_net setSigType CLOCK
  [$bank_buffer findITerm A] connect [[$leaf_buffer findITerm A] getNet]
  [$bank_buffer findITerm Y] connect $bank_net
  $iterm connect $bank_net
  puts [format "%-28s beside %-32s %7.1f um away" [[$iterm getInst] getName] [$leaf_buffer getName] \
    [expr {$best / double([$block getDbUnitsPerMicron])}]]
  incr index
}
global_connect

# ---- budgets after the tree ------------------------------------------------

set ::clock_tree_built 1
read_constraints
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
report_clock_skew -digits 1

# ---- repair -----------------------------------------------------------------

repair_timing -setup -setup_margin $clock_setup_margin
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent

detailed_placement
optimize_mirroring
check_placement -verbose
check_supplies {VDD VSS}

# ---- results --------------------------------------------------------------

estimate_parasitics -placement
check_constraints clock_tree
report_placed_timing clock_tree
report_clock_arrivals clock_tree clk

save_stage 4_1_clock_tree
