# ----------------------------------------------------------------------
# abstract.tcl       Abstract LEF and timing views of the routed top
# ----------------------------------------------------------------------

# SLVT views are read as well, since repair may have used SLVT cells.
set ::env(USE_SLVT) 1
source flow/lib/stage.tcl
set sram_lef_files $macro_lef_files
source flow/age_top/setup.tcl

set routed_def $::env(TOP_DEF)
set routed_db  [file rootname $routed_def].odb

# ---- timing views of one corner ---------------------------------------------

# Each corner is read alone, because with several loaded every view takes the
# slow clock-to-output and hides hold misses at the chip level.
if {[info exists ::env(CORNER)]} {
  set corner $::env(CORNER)
  set slice_lib [dict get $slice_lib_files $corner]
  if {$slice_lib eq "" || ![file exists $slice_lib]} {
    error "no $corner timing view of the slice"
  }
  define_corners $corner
  foreach lib [concat [set ${corner}_lib_files] [list $slice_lib]] {
    read_liberty -corner $corner $lib
  }
}

# ---- routed top ----------------------------------------------------------------

# The layout tool reads its own database but not one written by another
# tool, so the DEF is read wherever no database of the flow lies beside it.
if {[file exists $routed_db]} {
  read_db $routed_db
} else {
  read_lef $tech_lef
  foreach lef [concat $cell_lef_files $sram_lef_files $macro_lef_files] {
    read_lef $lef
  }
  read_def $routed_def
}
puts [format "read %-44s %6d s" [file tail $routed_def] [expr {[clock seconds] - $stage_start}]]

# ---- abstract ---------------------------------------------------------------

# Every layer is closed over the die, so the chip reaches the engine at its
# pins and bumps alone.
if {![info exists corner]} {
  write_abstract_lef -bloat_occupied_layers $build_dir/$design.lef
  puts [format "stage %-20s %6d s" abstract [expr {[clock seconds] - $stage_start}]]
  exit
}

# ---- constraints without drivers ----------------------------------------------

# The model would count the input driver into every arc, the clock's too,
# so the views are written from a copy of the constraints without
# set_driving_cell.
set view_sdc $build_dir/${design}_${corner}_view.sdc
set original [open $::env(SDC_FILE)]
set copy [open $view_sdc w]
set dropped 0
foreach line [split [read $original] \n] {
  if {[regexp {^\s*set_driving_cell\M} $line]} {
    if {[string index [string trimright $line] end] eq "\\"} {
      error "$::env(SDC_FILE): set_driving_cell runs on over several lines"
    }
    incr dropped
    continue
  }
  puts $copy $line
}
close $original
close $copy
puts "dropped $dropped set_driving_cell lines from $::env(SDC_FILE)"

set ::env(SDC_FILE) $view_sdc
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# ---- parasitics and view --------------------------------------------------------

read_spef -corner $corner $::env(PARASITICS)

write_timing_model \
  -corner       $corner \
  -library_name ${design}_$corner \
  -cell_name    $design \
  $build_dir/${design}_$corner.lib
puts [format "stage %-20s %6d s" timing_view_$corner [expr {[clock seconds] - $stage_start}]]
