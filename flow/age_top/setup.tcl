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

# one slice view a corner, each written in a session of its own
set slice_lib_files     [dict create \
  slow    [expr {[info exists ::env(SLICE_LIB)]         ? $::env(SLICE_LIB)         : ""}] \
  typical [expr {[info exists ::env(SLICE_LIB_TYPICAL)] ? $::env(SLICE_LIB_TYPICAL) : ""}] \
  fast    [expr {[info exists ::env(SLICE_LIB_FAST)]    ? $::env(SLICE_LIB_FAST)    : ""}]]
set timing_corners      {slow fast}

# Where these are given, repair times each slice crossing against the
# slice's port budgets, and the stages from the clock tree to the last
# sign-off ECO read them in the place of the real views. Placement keeps the real views: placed
# against the budgets, the broadcast valid to row 3 came out 142 ps slower
# and missed its budget after every repair.
set slice_budget_lib_files [dict create \
  slow    [expr {[info exists ::env(SLICE_BUDGET_LIB)]      ? $::env(SLICE_BUDGET_LIB)      : ""}] \
  fast    [expr {[info exists ::env(SLICE_BUDGET_LIB_FAST)] ? $::env(SLICE_BUDGET_LIB_FAST) : ""}]]

# ---- routing layers --------------------------------------------------------

set signal_layers       M2-M7
set clock_layers        M3-M7
set corridor_width      20.0
set corridor_gap        4.0
set route_adjustment    0.25
set route_setup_margin  5
set route_hold_margin   0
set route_hold_buffer_percent 5
set release_setup_limit 30
set release_hold_margin 10
set mesh_layer_rc       {M8 8.4e-3 M9 8.9e-3}
set mesh_capacitance    1.47e-01
set route_iterations    64

# ---- floorplan ---------------------------------------------------------------

set slice_count         8
set column_rows         4
set spine_width         60.0
set spine_track_use     0.65
set band_height         47.0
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
set cross_strap_pitch   12.500
set cross_strap_offset  7.125
set m8_width            1.600
set m8_pitch            12.500
set m8_offset           4.000
set m9_width            2.000
set m9_pitch            6.250
set m9_offset           3.000
set slice_m8_width      0.960
set slice_m8_pitch      3.200
set slice_m8_offset     1.600
set slice_m8_sets       40

# ---- placement -------------------------------------------------------------------

set place_density       0.55
set station_cells       u_spine_s0.*
set station_height      19.0
set relay_pattern       {(?:^|\.)u_drain_relay_(\d+)\.}
set relay_extension     24.0
set relay_rows_below    1
set spine_pin_strip     1.5
set spine_edge_reach    0.6
set corridor_hop        40.0
set corridor_foot_reach 200.0
set corridor_foot_buffer BUFx12f_ASAP7_75t_R
set relay_scan_buffer   BUFx4_ASAP7_75t_R
set relay_scan_inverter INVx4_ASAP7_75t_R
set drain_station_width  24.0
set drain_station_height 18.0
set setup_margin        0

# ---- scan ---------------------------------------------------------------------------

set scan_chains         4
set scan_enable         scan_en
set scan_in_bus         scan_in
set scan_out_bus        scan_out
set scan_band           5.4
set first_sync_stages   {*stage1_q*}
set lockup_cell         DLLx1_ASAP7_75t_R

# ---- clock tree ----------------------------------------------------------------------

set clock_wire_layer    M5
set clock_root_buffer   BUFx16f_ASAP7_75t_L
set clock_buffers       {BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_max_skew      30
set clock_cluster_size  30
set clock_cluster_span  40
set trunk_buffer        BUFx16f_ASAP7_75t_L
set balance_buffer      BUFx4_ASAP7_75t_L
set balance_limit       16
set row_zero_delay      4
set clock_setup_margin  10
set hold_margin         5
set hold_buffer_percent 30
set hold_cells          {HB*_ASAP7_75t_R}

# ---- fill ---------------------------------------------------------------------------

set decap_cells         {DECAPx10_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx4_ASAP7_75t_R DECAPx2_ASAP7_75t_R
                         DECAPx1_ASAP7_75t_R DECAPx10_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx4_ASAP7_75t_L
                         DECAPx2_ASAP7_75t_L DECAPx1_ASAP7_75t_L}
set port_buffer_cell    BUFx4_ASAP7_75t_R
set port_buffer_masters {BUF* HB* INV* CKINV*}
set tie_masters         {TIEHI* TIELO*}
set fill_cells          {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}

