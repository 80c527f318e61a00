# ----------------------------------------------------------------------
# picture.tcl        Picture of the placed or routed top
# ----------------------------------------------------------------------

source flow/lib/asap7.tcl

read_lef $tech_lef
foreach lef [concat $cell_lef_files [list $::env(SLICE_LEF)]] {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)

# The supply mesh hides the cells at this scale.
set hidden {Nets/Power Nets/Ground Misc/Instances/Pins Misc/Instances/Names}
set options {}
foreach control $hidden {
  lappend options -display_option [list $control false]
}
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set area  [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {
  expr {double($value) / $dbu}
}]
save_image -area $area -width 1600 {*}$options $::env(PICTURE)
