# ----------------------------------------------------------------------
# clock_tree.tcl     Spine clock trunk, band tree and balance
# ----------------------------------------------------------------------

source flow/lib/stage.tcl
source flow/lib/checks.tcl
source flow/lib/reports.tcl
source flow/age_top/checks.tcl
source flow/age_top/setup.tcl
source flow/age_top/corners.tcl
source flow/age_top/relay_groups.tcl

open_top_stage 3_3_detail_place $timing_corners
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer
if {[info exists ::env(LAYOUT_SETTINGS)]} {
  source $::env(LAYOUT_SETTINGS)
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc um {value} {
  expr {double($value) / $::dbu}
}

proc dbu {value} {
  expr {round($value * $::dbu)}
}

proc new_buffer {name master_name input output x y} {
  set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master_name] $name]
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus PLACED
  global_connect
  return $inst
}

# ======================================================================
# Band tree
# ======================================================================

# The slices take their clock from the trunk, so their pins are off the
# clock while the tree builder balances the top's own registers.
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $slice_master} continue
  set iterm [$inst findITerm clk]
  $iterm disconnect
  lappend slices $inst
}

clock_tree_synthesis \
  -root_buf                     $clock_root_buffer \
  -buf_list                     $clock_buffers \
  -max_skew                     $clock_max_skew \
  -sink_clustering_size         $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_span
join_relay_groups

# ======================================================================
# Spine trunk
# ======================================================================

set spine_x0 0.0
set spine_x1 [um [[$block getDieArea] xMax]]
foreach inst $slices {
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MY"} {
    set spine_x0 [expr {max($spine_x0, [um [$box xMax]])}]
  } else {
    set spine_x1 [expr {min($spine_x1, [um [$box xMin]])}]
  }
}
set spine_centre [expr {($spine_x0 + $spine_x1) / 2}]

# The port feeds one buffer at the foot of the spine. From there the band
# tree goes to the top's registers and the trunk rises up the spine, with
# one tap buffer level with the clock pins of each slice row.
set port_net [[$block findBTerm clk] getNet]
set band_net [odb::dbNet_create $block clk_band]
foreach iterm [$port_net getITerms] {
  $iterm disconnect
  $iterm connect $band_net
}
set foot_net [odb::dbNet_create $block clk_foot]
set pin_x [um [[[$block findBTerm clk] getBBox] xMin]]
set foot [new_buffer clk_foot_buffer $trunk_buffer $port_net $foot_net $pin_x 2.0]
set balance_head [new_buffer clk_balance_0 $balance_buffer $foot_net $band_net $pin_x 4.0]
set trunk_cells [list $foot]

set feed $foot_net
for {set row 0} {$row < $column_rows} {incr row} {
  set row_slices {}
  foreach inst $slices {
    set k [string range [$inst getName] [string length u_slice_] end]
    if {$k % $column_rows == $row} {
      lappend row_slices $inst
    }
  }
  set pin_y [lindex [[[lindex $row_slices 0] findITerm clk] getAvgXY] 2]
  set row_net [odb::dbNet_create $block clk_row_$row]
  lappend trunk_cells [new_buffer clk_trunk_$row $trunk_buffer $feed $row_net $spine_centre [um $pin_y]]
  foreach inst $row_slices {
    [$inst findITerm clk] connect $row_net
  }
  set feed $row_net
}

foreach net [list $port_net $foot_net $band_net] {
  $net setSigType CLOCK
}
for {set row 0} {$row < $column_rows} {incr row} {
  [$block findNet clk_row_$row] setSigType CLOCK
}
detailed_placement

# ======================================================================
# Balance against the slices
# ======================================================================

# The slice registers see the trunk's arrival at the slice pin plus the
# slice's own insertion delay from its timing view. Buffers go in front of
# the band tree, or of the trunk, until the top's registers arrive within
# half a buffer of the slices' mean.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

proc arrivals {corner} {
  estimate_parasitics -placement
  set top [mean_clock_arrival clk $corner]
  set sum 0.0
  foreach inst $::slices {
    set sum [expr {$sum + [clock_arrival [get_pins [$inst getName]/clk] $corner]}]
  }
  set slice [expr {$sum / [llength $::slices] + [slice_insertion $corner]}]
  list $top $slice
}

lassign [arrivals slow] top_mean slice_mean
set balance_report [open $report_dir/clock_balance.txt w]
puts $balance_report [format "%-8s %8s %10s %10s %8s" corner buffers top_ps slices_ps gap_ps]
puts $balance_report [format "%-8s %8d %10.1f %10.1f %8.1f" slow 1 $top_mean $slice_mean [expr {$slice_mean - $top_mean}]]

set step 0.0
set added 1
set side [expr {$slice_mean > $top_mean ? "band" : "trunk"}]
set head [expr {$side eq "band" ? $balance_head : [lindex $trunk_cells 1]}]
while {$added < $balance_limit} {
  set gap [expr {abs($slice_mean - $top_mean)}]
  if {$step > 0 && $gap < $step / 2} break
  set link [odb::dbNet_create $block clk_balance_net_$added]
  $link setSigType CLOCK
  set head_input [$head findITerm A]
  set upstream [$head_input getNet]
  $head_input disconnect
  $head_input connect $link
  lassign [$head getLocation] head_x head_y
  set head [new_buffer clk_balance_$added $balance_buffer $upstream $link \
    [um $head_x] [expr {[um $head_y] + 0.27}]]
  incr added
  detailed_placement
  lassign [arrivals slow] new_top new_slice
  set moved [expr {$side eq "band" ? $new_top - $top_mean : $new_slice - $slice_mean}]
  set step [expr {max($step, $moved)}]
  set top_mean $new_top
  set slice_mean $new_slice
  puts $balance_report [format "%-8s %8d %10.1f %10.1f %8.1f" slow $added $top_mean $slice_mean [expr {$slice_mean - $top_mean}]]
  if {($side eq "band") != ($slice_mean > $top_mean)} break
}
lassign [arrivals fast] fast_top fast_slice
puts $balance_report [format "%-8s %8d %10.1f %10.1f %8.1f" fast $added $fast_top $fast_slice [expr {$fast_slice - $fast_top}]]
close $balance_report

# ======================================================================
# Row 0 tap
# ======================================================================

# The trunk reaches row 0 about 90 ps before the band registers that
# capture its drain, credit and status outputs, so the top's hold there
# asks more of those outputs than the slice's budget gives. A chain of
# four buffers, about 125 ps at SS on the routed top, in front of row 0's
# slices delays them alone, after the balance, so that the band and the
# rows above keep their clock.
set row_net  [$block findNet clk_row_0]
set tap_x    [um [lindex [[lindex $trunk_cells 1] getLocation] 0]]
set tap_y    [um [lindex [[lindex $trunk_cells 1] getLocation] 1]]
set row_pins {}
foreach iterm [$row_net getITerms] {
  if {[[[$iterm getInst] getMaster] getName] eq $slice_master} {
    lappend row_pins $iterm
  }
}
set feed $row_net
for {set index 1} {$index <= $row_zero_delay} {incr index} {
  set link [odb::dbNet_create $block clk_row_0_delay_$index]
  $link setSigType CLOCK
  new_buffer clk_row_0_delay_buffer_$index $balance_buffer $feed $link \
    $tap_x [expr {$tap_y + 0.27 * $index}]
  set feed $link
}
foreach iterm $row_pins {
  $iterm disconnect
  $iterm connect $feed
}
detailed_placement

set_dont_touch [get_cells {clk_foot_buffer clk_trunk_* clk_balance_* clk_row_0_delay_buffer_*}]

# ======================================================================
# Timing repair
# ======================================================================

# The port budgets follow the tree, so the constraints are read again now
# that the tree stands.
read_constraints
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $clock_setup_margin

# Every receive bit needs about 60 ps of hold delay at FF, because its
# budget has no minimum delay and the 5% derate acts on the whole tree
# behind the mean arrival.
repair_hold $hold_margin $hold_buffer_percent
join_relay_groups
detailed_placement
optimize_mirroring
check_placement -verbose
check_supplies {VDD VSS}

# ======================================================================
# Results
# ======================================================================

estimate_parasitics -placement
check_top_constraints clock_tree
report_placed_timing clock_tree
report_port_clocks $report_dir/clock_tree_ports.txt $timing_corners

save_stage 4_1_clock_tree
