# ----------------------------------------------------------------------
# setup.tcl          Settings of the top flow by stage
# ----------------------------------------------------------------------

# ---- views ---------------------------------------------------------------

# The slices are the top's only macros. Their timing view comes after the
# slice's first routed run, and until then the paths into and out of the
# slices are not timed.
set slice_master        age_slice
set macro_lef_files     [list $::env(SLICE_LEF)]
set macro_lib_files     {}
if {[info exists ::env(SLICE_LIB)] && [file exists $::env(SLICE_LIB)]} {
  set macro_lib_files   [list $::env(SLICE_LIB)]
}

# ---- routing layers --------------------------------------------------------

set signal_layers       M2-M7
set clock_layers        M3-M7
set corridor_width      20.0
set corridor_gap        4.0

# ---- floorplan ---------------------------------------------------------------

set slice_count         8
set column_rows         4
set spine_width         60.0
set spine_track_use     0.65
set band_height         40.0
set channel_height      10.0
set edge_margin         5.0
set north_margin        4.0
set core_margin         1.08
set macro_halo          1.08
set narrowest_row       14.0
set tap_distance        25.0

set pin_layers          {M5 M7}
set pin_length          0.240

# ---- power grid ----------------------------------------------------------------

set rail_width          0.018
set cell_strap_width    0.120
set cell_strap_pitch    4.320
set cell_strap_offset   1.020
set cross_strap_width   0.288
set cross_strap_pitch   8.640
set cross_strap_offset  2.016
set mesh_width          1.600
set mesh_pitch          12.500
set mesh_offset         3.000

# ---- placement -------------------------------------------------------------------

set place_density       0.55
set station_cells       u_spine_s0.*
set station_height      13.5
set setup_margin        0

# ---- scan ---------------------------------------------------------------------------

set scan_chains         4
set scan_enable         scan_en
set scan_in_bus         scan_in
set scan_out_bus        scan_out
set scan_band           5.4
set first_sync_stages   {*stage1_q*}
set lockup_cell         DLLx1_ASAP7_75t_R
