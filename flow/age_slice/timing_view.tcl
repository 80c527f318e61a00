# ----------------------------------------------------------------------
# timing_view.tcl    Liberty view of the routed slice at one corner
# ----------------------------------------------------------------------

source flow/lib/stage.tcl

# One corner a session, because with several loaded every view takes the
# slow clock-to-output and hides hold misses at the top.
set corner $::env(CORNER)
read_libraries [list $corner]
read_db $build_dir/final.odb

# Without the driving cell on the clock port, which the model would count
# into every arc.
set ::sdc_without_drivers 1
set ::clock_tree_built 1
read_constraints
read_routed_parasitics $build_dir/${design}_$corner.spef

write_timing_model \
  -corner       $corner \
  -library_name ${design}_$corner \
  -cell_name    $design \
  $build_dir/${design}_$corner.lib
