# ----------------------------------------------------------------------
# floorplan.tcl      Slice outline, SRAM row, spine pins and taps
# ----------------------------------------------------------------------

source flow/lib/stage.tcl
source flow/lib/checks.tcl
source flow/lib/pins.tcl
source flow/age_slice/setup.tcl

open_netlist $build_dir/1_synth.v
read_constraints
check_constraints floorplan

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ---- outline -------------------------------------------------------------

set cell_area  0.0
set macro_area 0.0
set macros     {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    if {[$master getName] eq $macro_master} {
      lappend macros $inst
    }
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set macros    [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $macros]
set pin_count [llength [$block getBTerms]]

# Width steps hold whole M5 and M7 pitches and whole sites, so that a
# mirrored copy keeps its tracks and rows. Height steps hold whole rows and
# whole M4 pitches.
set nm_width_step  [lcm_nm $m5_pitch $m7_pitch $site_width]
set nm_height_step [lcm_nm $row_height $m4_pitch]
set width_step     [expr {$nm_width_step / 1000.0}]
set height_step    [expr {$nm_height_step / 1000.0}]

# The height follows from the spine pins. The width is the larger of what
# the utilization asks and what the bank row with its logic strips needs.
set macro_width  [expr {double([[[lindex $macros 0] getMaster] getWidth]) / $dbu}]
set macro_height [expr {double([[[lindex $macros 0] getMaster] getHeight]) / $dbu}]
set macro_count  [llength $macros]
set pin_span     [expr {$pin_count * $pin_pitch}]
set die_height   [round_up [expr {$pin_span + 2 * $pin_margin}] $height_step]
set core_height  [expr {$die_height - 2 * $core_margin_y}]
set core_need    [expr {($cell_area + $macro_area) / $utilization}]
set area_width   [expr {$core_need / $core_height + 2 * $core_margin_x}]

# The banks block M1 to M4 and M5 runs north to south, so the wires of the
# pins beside the bank row can only run south, down a channel west of the
# first bank. It is sized for them on M3 and M5 at the fill given.
set pin_start    [expr {($die_height - $pin_span) / 2}]
set row_bottom   [expr {$die_height - $core_margin_y - $north_channel - $macro_height - $macro_halo}]
set pins_beside  [expr {$pin_count - int(ceil(($row_bottom - $pin_start) / $pin_pitch))}]
set channel      [expr {$pins_beside / (1 / $m3_pitch + 1 / $m5_pitch) / $channel_fill}]
set gap          [expr {$narrowest_row + 2 * $macro_halo}]
set row_width    [expr {$channel + $macro_count * $macro_width + ($macro_count - 1) * $gap + 2 * $core_margin_x}]
set die_width    [round_up [expr {max($area_width, $row_width)}] $width_step]
set core_width   [expr {$die_width - 2 * $core_margin_x}]

set outline [open $report_dir/floorplan_outline.txt w]
foreach {label value unit} [list \
    "standard cell area"   $cell_area   um2 \
    "macro area"           $macro_area  um2 \
    "utilization target"   $utilization {} \
    "core area needed"     $core_need   um2 \
    "width for area"       $area_width  um \
    "pins beside banks"    $pins_beside {} \
    "west channel"         $channel     um \
    "width for bank row"   $row_width   um \
    "ports"                $pin_count   {} \
    "pin pitch"            $pin_pitch   um \
    "pin column"           $pin_span    um \
    "height step"          $height_step um \
    "width step"           $width_step  um \
    "die height"           $die_height  um \
    "die width"            $die_width   um \
    "core utilization"     [expr {($cell_area + $macro_area) / $core_width / $core_height}] {}] {
  set line [format "%-22s %12.3f %s" $label $value $unit]
  puts $line
  puts $outline $line
}
close $outline

initialize_floorplan \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y \
                   [expr {$die_width - $core_margin_x}] [expr {$die_height - $core_margin_y}]] \
  -site $site_name
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# ---- SRAM row --------------------------------------------------------------

# The four banks sit in one row near the north edge of the core. Each
# has its pin edge to the west, facing a strip of logic on its spine side,
# and the last one closes the row at the east edge. Width beyond the row's
# need is shared equally between the west channel and the strips.
set core_x0      $core_margin_x
set core_x1      [expr {$die_width - $core_margin_x}]
set core_y1      [expr {$die_height - $core_margin_y}]
set spare        [expr {($core_width - ($row_width - 2 * $core_margin_x)) / $macro_count}]
set west_strip   [expr {$channel + $spare}]
set strip        [expr {$gap + $spare}]
if {$strip - 2 * $macro_halo < $narrowest_row - 1e-6} {
  error "logic strips of [format %.2f [expr {$strip - 2 * $macro_halo}]] um between banks would get no taps"
}

# A channel above the row opens each strip at its north end too, where
# the address and control pins of the banks sit. The bottom edge stays on
# the M4 pitch, so the bank pins sit on tracks.
set macro_y [expr {floor(($core_y1 - $north_channel - $macro_height) / $m4_pitch) * $m4_pitch}]
set index 0
foreach macro $macros {
  set macro_x [expr {$core_x0 + $west_strip + $index * ($strip + $macro_width)}]
  set macro_x [expr {$core_x0 + floor(($macro_x - $core_x0) / $site_width) * $site_width}]
  if {$index == $macro_count - 1} {
    set macro_x [expr {$core_x0 + floor(($core_x1 - $macro_width - $core_x0) / $site_width) * $site_width}]
  }
  place_macro -macro_name [$macro getName] -location [list $macro_x $macro_y] \
    -orientation $macro_orientation -exact
  $macro setPlacementStatus FIRM
  set halo [expr {round($macro_halo * $dbu)}]
  odb::dbBox_create $macro $halo $halo $halo $halo
  puts [format "%-24s %8.3f %8.3f %s" [$macro getName] $macro_x $macro_y $macro_orientation]
  incr index
}

# ---- spine pins ------------------------------------------------------------

# One order, south to north, serves both the R0 and the MY copies.
set order {}
lappend order drain_valid {*}[bus_bits drain_src 0 2] {*}[bus_bits drain_line 0 9] \
              {*}[bus_bits drain_data 0 127] drain_ready
lappend order {*}[bus_bits credit_return 0 6] drain_chunk_end \
              {*}[bus_bits err_duplicate 0 6] idle
for {set lane 0} {$lane < 7} {incr lane} {
  lappend order "bc_valid\[$lane\]" \
                {*}[bus_bits bc_line [expr {10 * $lane}] [expr {10 * $lane + 9}]] \
                {*}[bus_bits bc_data [expr {128 * $lane}] [expr {128 * $lane + 127}]]
}
lappend order {*}[bus_bits cfg_base 0 69] {*}[bus_bits cfg_mask 0 48] \
              {*}[bus_bits cfg_chunk_mask 0 6] cfg_load
lappend order clk rst_n scan_en {*}[bus_bits scan_in 0 7] {*}[bus_bits scan_out 0 7]

if {[llength $order] != $pin_count || [llength [lsort -unique $order]] != $pin_count} {
  error "pin order holds [llength $order] names for $pin_count ports"
}
place_edge_pins $order west $pin_layer $pin_start $pin_pitch $pin_length

# ---- taps ------------------------------------------------------------------

tapcell \
  -distance       $tap_distance \
  -tapcell_master $tap_cell \
  -endcap_master  $tap_cell \
  -halo_width_x   $macro_halo \
  -halo_width_y   $macro_halo

check_macros [list $macro_orientation]
save_stage 2_1_floorplan
