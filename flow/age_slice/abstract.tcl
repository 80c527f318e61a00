# ----------------------------------------------------------------------
# abstract.tcl       Abstract LEF of the routed slice
# ----------------------------------------------------------------------

source flow/lib/stage.tcl

read_libraries
read_db $build_dir/final.odb

# Every layer that the slice uses is closed over the whole die, so the top
# routes over it on M6 and M7 only and reaches it at its pins alone.
write_abstract_lef -bloat_occupied_layers $build_dir/$design.lef
