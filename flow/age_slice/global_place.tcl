# ----------------------------------------------------------------------
# global_place.tcl   Timing-driven global placement of the slice
# ----------------------------------------------------------------------

source flow/lib/stage.tcl
source flow/lib/checks.tcl
source flow/age_slice/setup.tcl

open_stage 2_3_scan_swap
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers
check_constraints global_place
check_macros [list $macro_orientation]

# ---- strips between banks ----------------------------------------------------

# The strips between banks and the channel above them are the only ways
# to the bank pins, and logic placed there crowds them with its own wires.
# Partial blockages keep them for the logic of the banks during global
# placement and are taken out again before legalization, which would
# refuse the taps under them.
set block [ord::get_db_block]
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $macro_master} {
    lappend banks [$inst getBBox]
  }
}
set banks [lsort -command {apply {{a b} {expr {[$a xMin] - [$b xMin]}}}} $banks]
set halo [expr {round($macro_halo * [$block getDbUnitsPerMicron])}]
set channel_blockages {}
set core [$block getCoreArea]
set areas [list [list [expr {[[lindex $banks 0] xMin] - $halo}] [expr {[[lindex $banks 0] yMax] + $halo}] \
                      [$core xMax] [$core yMax]]]
foreach west [lrange $banks 0 end-1] east [lrange $banks 1 end] {
  lappend areas [list [expr {[$west xMax] + $halo}] [expr {[$west yMin] - $halo}] \
                      [expr {[$east xMin] - $halo}] [expr {[$west yMax] + $halo}]]
}
foreach area $areas {
  set blockage [odb::dbBlockage_create $block {*}$area]
  $blockage setMaxDensity $channel_density
  lappend channel_blockages $blockage
}

# ---- placement ------------------------------------------------------------------

global_placement -timing_driven -density $place_density

foreach blockage $channel_blockages {
  odb::dbBlockage_destroy $blockage
}

estimate_parasitics -placement
report_worst_slack -max > $report_dir/global_place_slack.txt
report_tns            >> $report_dir/global_place_slack.txt
check_constraints global_place
check_supplies {VDD VSS} 0
save_stage 3_1_global_place
