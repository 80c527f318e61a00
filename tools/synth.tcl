# ----------------------------------------------------------------------
# synth.tcl          Synthesis of one level with gatesyn
# ----------------------------------------------------------------------

set design     $env(DESIGN)
set build_dir  $env(BUILD_DIR)
set report_dir $build_dir/reports

source flow/lib/asap7.tcl
file mkdir $report_dir

# ---- libraries ---------------------------------------------------------

foreach lib [concat $slow_lib_files $macro_lib_files] {
  read_liberty $lib
}
read_lef [concat [list $tech_lef] $cell_lef_files $macro_lef_files]
flow_source $platform_dir/setRC.tcl
set_dont_use $synth_dont_use_cells
set_tie_cells -high $tie_high_cell -low $tie_low_cell -per_port
set_thread_count $env(THREADS)

# ---- sources ------------------------------------------------------------

# Registers keep their names and are never merged, so that the sign-off
# check of the RTL can pair them with the netlist.
read_slang -top $design {*}$env(RTL_FILES)
if {[info exists env(RESET_INPUTS)]} {
  set_reset_inputs $env(RESET_INPUTS)
}
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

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
