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

# ---- areas ---------------------------------------------------------------

# Each flop counts at the size of its scan twin, so that the outline holds
# the start utilization that placement sees.
set db         [ord::get_db]
set cell_area  0.0
set macro_area 0.0
set macros     {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  foreach {pattern twin} $scan_twins {
    if {[regsub $pattern [$master getName] $twin twin_name]} {
      set master [$db findMaster $twin_name]
      break
    }
  }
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

# ---- outline -------------------------------------------------------------

# Width steps hold whole M5 and M7 pitches and whole sites, so that a
# mirrored copy keeps its tracks and rows. Height steps hold whole rows and
# whole M4 pitches.
set nm_width_step  [lcm_nm $m5_pitch $m7_pitch $site_width]
set nm_height_step [lcm_nm $row_height $m4_pitch]
set width_step     [expr {$nm_width_step / 1000.0}]
set height_step    [expr {$nm_height_step / 1000.0}]

# The height follows from the spine pins.
set macro_width  [expr {double([[[lindex $macros 0] getMaster] getWidth]) / $dbu}]
set macro_height [expr {double([[[lindex $macros 0] getMaster] getHeight]) / $dbu}]
set macro_count  [llength $macros]
set pin_span     [expr {$pin_count * $pin_pitch}]
set die_height   [round_up [expr {$pin_span + 2 * $pin_margin}] $height_step]
set core_height  [expr {$die_height - 2 * $core_margin_y}]
set pin_start    [expr {($die_height - $pin_span) / 2}]

# The banks block M1 to M4 and M5 runs north to south, so the wires of the
# pins beside the bank row can only run south, down a channel west of the
# first bank.
set row_bottom   [expr {$die_height - $core_margin_y - $north_channel - $macro_height - $macro_halo}]
set pins_beside  [expr {$pin_count - int(ceil(($row_bottom - $pin_start) / $pin_pitch))}]
set gap          [expr {$strip_width + 2 * $macro_halo}]

# The width is the nearest step to the start utilization. Taps count too,
# so the core is laid out once at the width without them, and again if
# the taps that it then gets move the width by a step.
proc width_for {area} {
  set core_width [expr {$area / $::utilization / $::core_height}]
  expr {round(($core_width + 2 * $::core_margin_x) / $::width_step) * $::width_step}
}

proc lay_out_core {die_width} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::tap_cell} {
      odb::dbInst_destroy $inst
    }
  }

  initialize_floorplan \
    -die_area  [list 0 0 $die_width $::die_height] \
    -core_area [list $::core_margin_x $::core_margin_y \
                     [expr {$die_width - $::core_margin_x}] [expr {$::die_height - $::core_margin_y}]] \
    -site $::site_name
  source $::platform_dir/openRoad/make_tracks.tcl
  set_routing_layers -signal $::signal_layers -clock $::clock_layers

  # Banks in one row near the north edge of the core, pin edges to the
  # west, each facing a logic strip, the last closing the row at the east
  # edge. The west channel takes the width that the strips leave. A
  # channel above the row opens each strip at its north end too, where the
  # address and control pins of the banks sit. The row's bottom edge stays
  # on the M4 pitch, so that the bank pins sit on tracks.
  set core_x0 $::core_margin_x
  set core_x1 [expr {$die_width - $::core_margin_x}]
  set core_y1 [expr {$::die_height - $::core_margin_y}]
  set channel [expr {$core_x1 - $core_x0 - $::macro_count * $::macro_width - ($::macro_count - 1) * $::gap}]
  set macro_y [expr {floor(($core_y1 - $::north_channel - $::macro_height) / $::m4_pitch) * $::m4_pitch}]
  set index 0
  foreach macro $::macros {
    $macro setPlacementStatus PLACED
    set macro_x [expr {$core_x0 + $channel + $index * ($::gap + $::macro_width)}]
    set macro_x [expr {$core_x0 + floor(($macro_x - $core_x0) / $::site_width) * $::site_width}]
    if {$index == $::macro_count - 1} {
      set macro_x [expr {$core_x0 + floor(($core_x1 - $::macro_width - $core_x0) / $::site_width) * $::site_width}]
    }
    place_macro -macro_name [$macro getName] -location [list $macro_x $macro_y] \
      -orientation $::macro_orientation -exact
    $macro setPlacementStatus FIRM
    if {[$macro getHalo] eq "NULL"} {
      set halo [expr {round($::macro_halo * $dbu)}]
      odb::dbBox_create $macro $halo $halo $halo $halo
    }
    incr index
  }

  tapcell \
    -distance       $::tap_distance \
    -tapcell_master $::tap_cell \
    -endcap_master  $::tap_cell \
    -halo_width_x   $::macro_halo \
    -halo_width_y   $::macro_halo

  set tap_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] eq $::tap_cell} {
      set tap_area [expr {$tap_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
  }
  return [list $channel $tap_area]
}

set die_width [width_for [expr {$cell_area + $macro_area}]]
lassign [lay_out_core $die_width] channel tap_area
set tapped_width [width_for [expr {$cell_area + $tap_area + $macro_area}]]
if {abs($tapped_width - $die_width) > 1e-6} {
  set die_width $tapped_width
  lassign [lay_out_core $die_width] channel tap_area
}
set core_width  [expr {$die_width - 2 * $core_margin_x}]
set start_share [expr {($cell_area + $tap_area + $macro_area) / $core_width / $core_height}]

# The channel carries the pins beside the row on M3 and M5.
set channel_use [expr {$pins_beside / (1 / $m3_pitch + 1 / $m5_pitch) / $channel}]
if {$channel_use > $channel_fill} {
  error [format "west channel of %.2f um needs %.0f%% of its M3 and M5 tracks, over %.0f%%" \
           $channel [expr {100 * $channel_use}] [expr {100 * $channel_fill}]]
}

set outline [open $report_dir/floorplan_outline.txt w]
foreach {label value unit} [list \
    "cell area, scan"      $cell_area   um2 \
    "tap area"             $tap_area    um2 \
    "macro area"           $macro_area  um2 \
    "utilization target"   $utilization {} \
    "ports"                $pin_count   {} \
    "pin pitch"            $pin_pitch   um \
    "pin column"           $pin_span    um \
    "pins beside banks"    $pins_beside {} \
    "logic strip"          $strip_width um \
    "west channel"         $channel     um \
    "channel track use"    $channel_use {} \
    "height step"          $height_step um \
    "width step"           $width_step  um \
    "die height"           $die_height  um \
    "die width"            $die_width   um \
    "start utilization"    $start_share {}] {
  set line [format "%-22s %12.3f %s" $label $value $unit]
  puts $line
  puts $outline $line
}
close $outline

foreach macro $macros {
  set box [$macro getBBox]
  puts [format "%-24s %8.3f %8.3f %s" [$macro getName] \
          [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] $macro_orientation]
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

check_macros [list $macro_orientation]
save_stage 2_1_floorplan
