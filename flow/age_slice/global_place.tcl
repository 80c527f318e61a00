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

global_placement -timing_driven -density $place_density

estimate_parasitics -placement
report_worst_slack -max > $report_dir/global_place_slack.txt
report_tns            >> $report_dir/global_place_slack.txt
check_constraints global_place
check_supplies {VDD VSS} 0
save_stage 3_1_global_place
