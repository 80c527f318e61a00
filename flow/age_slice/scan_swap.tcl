# ----------------------------------------------------------------------
# scan_swap.tcl      Scan twins for every flop of the slice
# ----------------------------------------------------------------------

source flow/lib/stage.tcl
source flow/lib/scan.tcl
source flow/age_slice/setup.tcl

open_stage 2_2_power_grid

set swapped [swap_scan_flops $scan_twins $scan_enable]
global_connect
puts "scan flops: $swapped"

set left {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^DFF} [[$inst getMaster] getName]]} {
    lappend left [$inst getName]
  }
}
if {[llength $left]} {
  error "[llength $left] flops have no scan twin, such as [lindex $left 0]"
}

# the floorplan as placement starts, for the utilization check
write_def $build_dir/2_3_scan_swap.def
save_stage 2_3_scan_swap
