# ----------------------------------------------------------------------
# picture.tcl        Picture of the placed slice
# ----------------------------------------------------------------------

source flow/lib/asap7.tcl

read_lef $tech_lef
foreach lef [concat $cell_lef_files $macro_lef_files] {
  read_lef $lef
}
read_def $::env(BUILD_DIR)/3_place.def

# Rails and the lower layers hide the cells at this scale.
set hidden {Layers/M1 Layers/M2 Layers/V1 Layers/V2 Layers/M3 Layers/V3 Misc/Instances/Names}
set options {}
foreach control $hidden {
  lappend options -display_option [list $control false]
}
save_image -width 640 {*}$options $::env(PICTURE)
