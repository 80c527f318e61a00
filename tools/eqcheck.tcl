# ----------------------------------------------------------------------
# eqcheck.tcl        Equivalence job of a placed netlist against RTL
# ----------------------------------------------------------------------

set design      $env(DESIGN)
set netlist     $env(NETLIST)
set rtl_files   $env(RTL_FILES)
set clocks      $env(CLOCKS)
set scan_enable $env(SCAN_ENABLE)
set scan_out    $env(SCAN_OUT)
set threads     $env(THREADS)
set budget      $env(BUDGET_S)

source flow/lib/asap7.tcl

# eqcheck refuses paths through links and inputs in its own folder, so it
# runs in the resolved build folder with every input one folder below.
set work [file join [exec realpath $env(BUILD_DIR)] eqcheck]
file delete -force $work
file mkdir $work/in

# ---- reference -------------------------------------------------------------

set lib_words {}
foreach lib [concat $slow_lib_files $macro_lib_files] {
  lappend lib_words --lib $lib
}
exec gatesyn ref --top $design {*}$lib_words --unit-per-file \
  --remove-port $scan_out --findings $work/in/ref.findings \
  -o $work/in/ref.v {*}$rtl_files >@ stdout 2>@ stderr

# ---- candidate ----------------------------------------------------------------

# The scan outputs leave the port list and stay as inner wires, as they
# are gone from the reference.
set channel [open $netlist]
set text [read $channel]
close $channel
regsub -line "^(\\s*)$scan_out\\);" $text "\\1);" text
regsub -line ",\\s*$scan_out,\\s*$" $text "," text
regsub -line "^(\\s*)output (\\\[\[0-9:\]+\\\] )?$scan_out;" $text "\\1wire \\2$scan_out;" text
regsub -line ",\\n\\s*\\);" $text ");" text
set channel [open $work/in/net.v w]
puts -nonewline $channel $text
close $channel

file copy $env(BUILD_DIR)/synth_stages $work/in/stages

# ---- job ----------------------------------------------------------------------

set quoted_libs {}
foreach lib [concat $slow_lib_files $macro_lib_files] {
  lappend quoted_libs '$lib'
}
set quoted_clocks {}
foreach clock $clocks {
  lappend quoted_clocks '$clock'
}
set job [open $work/job.yaml w]
puts $job "input_paths:"
puts $job "  - \['in/ref.v', 'in/ref.v.boxes'\]"
puts $job "  - \['in/net.v', 'in/ref.v.boxes'\]"
puts $job "verilog_design1_top: '$design'"
puts $job "verilog_design2_top: '$design'"
puts $job "liberty_files: \[[join $quoted_libs {, }]\]"
puts $job "mode: replace"
puts $job "golden_x: free"
puts $job "coarse_cells: true"
puts $job "clock: \[[join $quoted_clocks {, }]\]"
puts $job "constants: {$scan_enable: 0}"
puts $job "hints: \['in/stages'\]"
puts $job "threads: $threads"
puts $job "budget_wall_s: $budget"
puts $job "report_json: 'report.json'"
puts $job "log_file: 'eqcheck.log'"
close $job

# ---- proof --------------------------------------------------------------------

cd $work
set status [catch {exec eqcheck --config job.yaml >@ stdout 2>@ stderr} message options]
if {$status} {
  set code [lindex [dict get $options -errorcode] end]
  puts stderr "eqcheck ended with $code: $message"
  exit [expr {[string is integer -strict $code] && $code > 0 ? $code : 5}]
}
