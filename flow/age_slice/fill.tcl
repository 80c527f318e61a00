# ----------------------------------------------------------------------
# fill.tcl           Filler cells in every row
# ----------------------------------------------------------------------

source flow/lib/stage.tcl
source flow/lib/checks.tcl
source flow/age_slice/setup.tcl

open_stage 5_2_detail_route

# Filler cells only, because decap cells placed after routing can break
# spacing to the wires around them.
filler_placement $fill_cells
global_connect

check_placement -verbose
check_supplies {VDD VSS}
save_stage 6_1_fill
