# ----------------------------------------------------------------------
# setup.tcl          Settings of the slice flow by stage
# ----------------------------------------------------------------------

# ---- routing layers ----------------------------------------------------

set signal_layers       M2-M5
set clock_layers        M3-M5

# ---- floorplan -----------------------------------------------------------

set utilization         0.54
set core_margin_x       0.864
set core_margin_y       0.540
set pin_layer           M4
set pin_pitch           0.096
set pin_margin          3.0
set pin_length          0.240
set macro_master        fakeram_256x128
set macro_orientation   R0
set macro_halo          1.08
set strip_width         12.0
set channel_fill        0.75
set north_channel       8.1
set tap_distance        25.0

# ---- power grid ----------------------------------------------------------

set rail_width          0.018
set strap_layer         M5
set strap_width         0.120
set strap_spacing       0.072
set strap_pitch         5.400
set strap_offset        2.700

# ---- placement -------------------------------------------------------------

set place_density       0.45
set channel_density     0
set setup_margin        0

# ---- clock tree --------------------------------------------------------

set clock_wire_layer    M5
set clock_root_buffer   BUFx16f_ASAP7_75t_L
set clock_buffers       {BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_max_skew      30
set clock_cluster_size  30
set clock_cluster_span  40
set clock_setup_margin  10
set hold_margin         5
set hold_buffer_percent 90
set timing_corners      {slow fast}

# ---- routing -------------------------------------------------------------

set route_adjustment    0.15
set route_setup_margin  5
set route_iterations    64

# ---- ECO -------------------------------------------------------------------

set eco_setup_margin    10
set eco_hold_margin     10
set eco_rounds          2
set eco_later_hold      2

# ---- scan -------------------------------------------------------------------

set scan_chains         8
set scan_enable         scan_en
set scan_in_bus         scan_in
set scan_out_bus        scan_out
set scan_row            5.4
set first_sync_stages   {}
