# ----------------------------------------------------------------------
# power_grid.tcl     M8 and M9 mesh, local straps, slice drops
# ----------------------------------------------------------------------

source flow/lib/stage.tcl
source flow/lib/checks.tcl
source flow/age_top/setup.tcl

open_stage 2_1_floorplan

# ---- supply nets -----------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ---- mesh and local straps -------------------------------------------------

# The core grid's M5 and M6 straps stop at the slices' halos, so they lie
# only where the top has rows. The M8 and M9 mesh covers the whole die.
# Bumps of each rail stand 50 um apart, and the M9 pitch divides that so
# that every 16 um pad lands on two or three straps of its rail. M9 is as
# wide as the layer allows, 2 um. The M6 straps run on the M8 pitch midway
# between the M8 straps, because no via stack from M5 to M8 is made where
# an M8 strap covers or nearly touches an M6 strap: with M6 on its own
# pitch the band's VDD got no stack to M8 at all and dropped by half.
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $cell_strap_width \
  -pitch $cell_strap_pitch -offset $cell_strap_offset
add_pdn_stripe -grid core -layer M6 -width $cross_strap_width \
  -pitch $cross_strap_pitch -offset $cross_strap_offset \
  -spacing [expr {$cross_strap_pitch / 2 - $cross_strap_width}]
add_pdn_stripe -grid core -layer M8 -width $m8_width \
  -pitch $m8_pitch -offset $m8_offset -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width $m9_width \
  -pitch $m9_pitch -offset $m9_offset -extend_to_boundary

# The generated via arrays above M5 break the kit's V6 and V8 spacing, so
# those connections get an explicit cut pitch. A stack from M5 to M8 keeps
# to seven rows of cuts, since its M6 pad may be at most 0.64 um tall and
# its V6 and V7 arrays must match for M7 to enclose the end cuts.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078 -max_rows 7
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ---- slices -------------------------------------------------------------------

# Each slice's M5 supply pins reach the M8 mesh through via stacks. The
# slice grid lays M8 straps of its own over the slices, so that every
# 0.12 um slice strap meets a stack of its rail every 3.2 um instead of
# every 12.5 um. They are 0.96 um wide, because M8 wires of 1 um or more
# need 1 um of space at this length. The grid has no halo, since a halo
# also cuts the core's M8 straps in the row channels.
define_pdn_grid -name slices -voltage_domains CORE -macro -cells $slice_master -halo 0
add_pdn_stripe -grid slices -layer M8 -width $slice_m8_width -pitch $slice_m8_pitch \
  -offset $slice_m8_offset -number_of_straps $slice_m8_sets
add_pdn_connect -grid slices -layers {M5 M8} -cut_pitch 0.078 -max_rows 7
add_pdn_connect -grid slices -layers {M8 M9} -cut_pitch 0.114

pdngen

check_supplies {VDD VSS}
save_stage 2_2_power_grid
