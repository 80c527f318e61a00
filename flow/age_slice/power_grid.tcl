# ----------------------------------------------------------------------
# power_grid.tcl     Rails, M5 straps and bank supply taps
# ----------------------------------------------------------------------

source flow/lib/stage.tcl
source flow/lib/checks.tcl
source flow/age_slice/setup.tcl

open_stage 2_1_floorplan

# ---- supply nets -----------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ---- standard cell grid ----------------------------------------------------

# The straps are the block's supply pins. The top drops onto them from its
# own mesh, so nothing of the slice grid lies above the strap layer.
define_pdn_grid -name core -voltage_domains CORE -pins $strap_layer
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer $strap_layer -width $strap_width \
  -spacing $strap_spacing -pitch $strap_pitch -offset $strap_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers [list M2 $strap_layer]

# ---- banks ------------------------------------------------------------------

# The banks carry their supplies as M4 bars under the straps, which reach
# them through V4 alone.
define_pdn_grid -name banks -voltage_domains CORE -macro -cells $macro_master \
  -halo [lrepeat 4 $macro_halo]
add_pdn_connect -grid banks -layers [list M4 $strap_layer]

pdngen

check_supplies {VDD VSS}
save_stage 2_2_power_grid
