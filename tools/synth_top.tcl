# ----------------------------------------------------------------------
# synth_top.tcl      Top synthesis with gatesyn, slices as hard blocks
# ----------------------------------------------------------------------

set design     $env(DESIGN)
set build_dir  $env(BUILD_DIR)
set report_dir $build_dir/reports

source flow/lib/asap7.tcl
file mkdir $report_dir

# ---- libraries ---------------------------------------------------------

# The slice's timing view, once it exists, goes last among the Liberty
# files, because the first one sets the time unit.
set slice_lib [expr {[info exists env(SLICE_LIB)] ? $env(SLICE_LIB) : ""}]
foreach lib $slow_lib_files {
  read_liberty $lib
}
if {$slice_lib ne "" && [file exists $slice_lib]} {
  read_liberty $slice_lib
}
set slice_lef [expr {[info exists env(SLICE_LEF)] ? $env(SLICE_LEF) : ""}]
set lef_files [concat [list $tech_lef] $cell_lef_files]
if {$slice_lef ne "" && [file exists $slice_lef]} {
  lappend lef_files $slice_lef
}
read_lef $lef_files
flow_source $platform_dir/setRC.tcl
set_dont_use $synth_dont_use_cells
set_tie_cells -high $tie_high_cell -low $tie_low_cell -per_port
set_thread_count $env(THREADS)

# ---- sources ------------------------------------------------------------

# The slice is a black box, timed by its Liberty once that exists.
# Without it the slice's pins count only as wire load and the paths
# through them are guesses.
read_rtl -top $design -blackbox age_slice {*}$env(RTL_FILES)
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

# ---- constraints --------------------------------------------------------

if {[info exists env(SDC_READ_DIR)] && $env(SDC_READ_DIR) ne ""} {
  read_sdc -read_dir $env(SDC_READ_DIR) $env(SDC_FILE)
} else {
  read_sdc $env(SDC_FILE)
}

# ---- build ---------------------------------------------------------------

file delete -force $build_dir/synth_stages
synthesize -stages $build_dir/synth_stages

# ---- results --------------------------------------------------------------

report_results               > $report_dir/synth_results.txt
report_cell_usage            > $report_dir/synth_cells.txt
report_estimate -path_count 4 > $report_dir/synth_estimate.txt
report_checks -path_count 5  > $report_dir/synth_paths.txt
write_netlist $env(NETLIST)
