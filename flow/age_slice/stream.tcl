# ----------------------------------------------------------------------
# stream.tcl         GDS of the final slice
# ----------------------------------------------------------------------

source flow/lib/asap7.tcl
source flow/age_slice/setup.tcl

set build_dir $::env(BUILD_DIR)
set lef_options {}
foreach lef [concat [list $tech_lef] $cell_lef_files $macro_lef_files] {
  lappend lef_options --lef $lef
}
set gds_options {}
foreach gds $cell_gds_files {
  lappend gds_options --gds $gds
}

# The SRAM has no layout in the kit, so it is streamed as an empty cell.
exec python3 flow/lib/merge_gds.py \
  --tech $klayout_tech {*}$lef_options {*}$gds_options \
  --black-box $macro_master --top $::env(DESIGN) \
  $build_dir/final.def $build_dir/final.gds >@ stdout 2>@ stderr
