# ----------------------------------------------------------------------
# picture.tcl        Picture of the placed or routed slice
# ----------------------------------------------------------------------

source flow/lib/asap7.tcl

read_lef $tech_lef
foreach lef [concat $cell_lef_files $macro_lef_files] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Rails and the lower layers hide the cells at this scale.
set hidden {Layers/M1 Layers/M2 Layers/V1 Layers/V2 Layers/M3 Layers/V3 Misc/Instances/Names}
set options {}
foreach control $hidden {
  lappend options -display_option [list $control false]
}
save_image -width 1280 {*}$options $::env(PICTURE)
