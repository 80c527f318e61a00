# ----------------------------------------------------------------------
# floorplan.tcl      Tall die, slice columns, south pins and taps
# ----------------------------------------------------------------------

source flow/lib/stage.tcl
source flow/lib/checks.tcl
source flow/lib/pins.tcl
source flow/age_top/checks.tcl
source flow/age_top/setup.tcl

open_netlist $build_dir/1_synth.v
read_constraints
check_top_constraints floorplan

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ======================================================================
# Derivation
# ======================================================================

set master       [[ord::get_db] findMaster $slice_master]
set slice_width  [expr {double([$master getWidth]) / $dbu}]
set slice_height [expr {double([$master getHeight]) / $dbu}]

# Column steps hold whole M5 and M7 pitches and whole sites, so that the
# mirrored west column keeps its tracks and rows. Row steps hold whole
# cell rows and whole M4 pitches, the slice pin layer.
set x_step [expr {[lcm_nm $m5_pitch $m7_pitch $site_width] / 1000.0}]
set y_step [expr {[lcm_nm $row_height $m4_pitch] / 1000.0}]

# The spine carries every slice net but the drain ports, and a net that
# reaches several slices counts once. Power straps and the turns into the
# slices leave about two thirds of the vertical tracks to these nets.
set cell_area 0.0
array set spine_nets {}
foreach inst [$block getInsts] {
  set inst_master [$inst getMaster]
  if {![$inst_master isBlock]} {
    set cell_area [expr {$cell_area + double([$inst_master getWidth]) * [$inst_master getHeight] / $dbu / $dbu}]
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
    if {[string match drain_* [[$iterm getMTerm] getName]]} continue
    set spine_nets([$net getName]) 1
  }
}
set spine_net_count [array size spine_nets]
set tracks_per_um   [expr {1.0 / $m5_pitch + 1.0 / $m7_pitch}]
set spine_need      [expr {$spine_net_count / $tracks_per_um / $spine_track_use}]

set spine   [round_up [expr {max($spine_width, $spine_need)}] $x_step]
set edge    [round_up $edge_margin $x_step]
set band    [round_up $band_height $y_step]
set channel [expr {floor($channel_height / $y_step + 1e-9) * $y_step}]
set north   [round_up $north_margin $y_step]

set west_x     $edge
set spine_x0   [expr {$west_x + $slice_width}]
set spine_x1   [expr {$spine_x0 + $spine}]
set east_x     $spine_x1
set die_width  [expr {$east_x + $slice_width + $edge}]
set row_pitch  [expr {$slice_height + $channel}]
set slices_top [expr {$band + ($column_rows - 1) * $row_pitch + $slice_height}]
set die_height [expr {$slices_top + $north}]

# Rows end at the slices' north edge, so the strip above them holds no
# cells that would need taps of their own.
set core_x0 $core_margin
set core_y0 $core_margin
set core_x1 [expr {$core_x0 + floor(($die_width - 2 * $core_margin) / $site_width) * $site_width}]
set core_y1 $slices_top
set top_area [expr {($die_width - 2 * $core_margin) * ($band - $core_margin) \
  + $spine * ($slices_top - $band) + ($column_rows - 1) * $channel * 2 * $slice_width}]

set outline [open $report_dir/floorplan_outline.txt w]
foreach {label value unit} [list \
    "slice width"           $slice_width     um \
    "slice height"          $slice_height    um \
    "column step"           $x_step          um \
    "row step"              $y_step          um \
    "spine nets"            $spine_net_count {} \
    "spine tracks per um"   $tracks_per_um   {} \
    "spine width needed"    $spine_need      um \
    "spine width"           $spine           um \
    "edge margin"           $edge            um \
    "south band"            $band            um \
    "row channel"           $channel         um \
    "north margin"          $north           um \
    "die width"             $die_width       um \
    "die height"            $die_height      um \
    "top cell area"         $cell_area       um2 \
    "top placement area"    $top_area        um2 \
    "top utilization"       [expr {$cell_area / $top_area}] {}] {
  set line [format "%-22s %12.3f %s" $label $value $unit]
  puts $line
  puts $outline $line
}
close $outline

initialize_floorplan \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1] \
  -site $site_name
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# ======================================================================
# Slices
# ======================================================================

# Slice k sits in row k mod 4 from the south. The west column is the
# mirror image, so that both pin edges face the spine.
for {set k 0} {$k < $slice_count} {incr k} {
  set row [expr {$k % $column_rows}]
  set y [expr {$band + $row * $row_pitch}]
  if {$k < $column_rows} {
    set x $west_x
    set orientation MY
  } else {
    set x $east_x
    set orientation R0
  }
  place_macro -macro_name u_slice_$k -location [list $x $y] -orientation $orientation
  set inst [$block findInst u_slice_$k]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "%-10s %-3s %9.3f %9.3f" u_slice_$k $orientation \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}

# ======================================================================
# Taps
# ======================================================================

# Row pieces beside the slices at the die edges are too short for a tap
# and are dropped.
tapcell \
  -distance       $tap_distance \
  -tapcell_master $tap_cell \
  -endcap_master  $tap_cell \
  -halo_width_x   $macro_halo \
  -halo_width_y   $macro_halo \
  -row_min_width  $narrowest_row

# ======================================================================
# Placement blockages
# ======================================================================

# The spine above the south band and the row channels hold repeaters
# only. Soft blockages keep logic out of them in global placement but let
# repair and legalization put buffers there.
create_blockage -soft -region [list $spine_x0 $band $spine_x1 $slices_top]

# A channel holds only the repeaters of the drain buses that cross it, in
# their corridors. Elsewhere it is closed, because a spine bus repeater
# there climbs back to the spine through the corridor of the row above.
# The closed parts lose their taps, since no cell may stand there.
#
# A drain relay stands in a channel below its slice, over its bus's
# corridor and the relay's extension outward of it. That corridor is the
# outermost, so the open stretch there widens outward by the extension,
# and the relay stays out of the corridors of the rows below.
set relay_channels {}
foreach inst [$block getInsts] {
  if {[regexp $relay_pattern [$inst getName] -> relay_slice]} {
    lappend relay_channels [expr {$relay_slice % $column_rows - $relay_rows_below}]
  }
}
set relay_channels [lsort -unique -integer $relay_channels]
puts "channels with drain relays: $relay_channels"

set closed {}
set open_stretches {}
for {set row 0} {$row < $column_rows - 1} {incr row} {
  set y0 [expr {$band + $row * $row_pitch + $slice_height}]
  set y1 [expr {$y0 + $channel}]
  set widen [expr {$row in $relay_channels ? $relay_extension : 0.0}]
  set west_x0 [expr {$spine_x0 - $corridor_gap - ($column_rows - 1) * $corridor_width - $widen}]
  set west_x1 [expr {$spine_x0 - $corridor_gap - $row * $corridor_width}]
  set east_x0 [expr {$spine_x1 + $corridor_gap + $row * $corridor_width}]
  set east_x1 [expr {$spine_x1 + $corridor_gap + ($column_rows - 1) * $corridor_width + $widen}]
  # The placer finds no room for a relay's region under a soft blockage,
  # so a channel with relays is left open in its stretches.
  if {$row ni $relay_channels} {
    create_blockage -soft -region [list $west_x0 $y0 $west_x1 $y1]
    create_blockage -soft -region [list $east_x0 $y0 $east_x1 $y1]
  }
  lappend open_stretches [list $west_x0 $y0 $west_x1 $y1] [list $east_x0 $y0 $east_x1 $y1]
  lappend closed [list $core_x0 $y0 $west_x0 $y1] [list $west_x1 $y0 $spine_x0 $y1] \
    [list $spine_x1 $y0 $east_x0 $y1] [list $east_x1 $y0 $core_x1 $y1]
}
foreach region $closed {
  create_blockage -region $region
}
set dropped 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $tap_cell} continue
  set box [$inst getBBox]
  foreach region $closed {
    lassign $region x0 y0 x1 y1
    if {[$box xMax] > round($x0 * $dbu) && [$box xMin] < round($x1 * $dbu) &&
        [$box yMax] > round($y0 * $dbu) && [$box yMin] < round($y1 * $dbu)} {
      odb::dbInst_destroy $inst
      incr dropped
      break
    }
  }
}
puts "taps dropped in closed channels: $dropped"

# An open stretch of a channel can be narrower than the tap pitch and so
# hold no tap of the row grid, which leaves its cells untapped. Each of its
# row pieces outside the slices' halos gets a tap at both ends.
set tap_master [[ord::get_db] findMaster $tap_cell]
set tap_width  [$tap_master getWidth]
set site       [expr {round($site_width * $dbu)}]
set core_left  [[$block getCoreArea] xMin]
set taps_at [dict create]
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $tap_master} continue
  lassign [$inst getLocation] tap_x tap_y
  dict lappend taps_at $tap_y $tap_x
}
set added 0
foreach region $open_stretches {
  lassign $region x0 y0 x1 y1
  set left  [expr {$core_left + int(ceil((round($x0 * $dbu) - $core_left) / double($site))) * $site}]
  set right [expr {$core_left + int(floor((round($x1 * $dbu) - $tap_width - $core_left) / double($site))) * $site}]
  foreach row [$block getRows] {
    set row_y [lindex [$row getOrigin] 1]
    set row_top [expr {$row_y + [[$row getSite] getHeight]}]
    if {$row_y < round(($y0 + $macro_halo) * $dbu) || $row_top > round(($y1 - $macro_halo) * $dbu)} continue
    foreach x [list $left $right] {
      set clash 0
      foreach tap_x [expr {[dict exists $taps_at $row_y] ? [dict get $taps_at $row_y] : {}}] {
        if {abs($tap_x - $x) < $tap_width} {
          set clash 1
        }
      }
      if {$clash} continue
      dict lappend taps_at $row_y $x
      set tap [odb::dbInst_create $block $tap_master TAP_channel_$added]
      $tap setOrient [$row getOrient]
      $tap setLocation $x $row_y
      $tap setPlacementStatus FIRM
      incr added
    }
  }
}
puts "taps added in open channel stretches: $added"

# ======================================================================
# Pins
# ======================================================================

proc port_bits {names} {
  set block [ord::get_db_block]
  set bits {}
  foreach name $names {
    if {[$block findBTerm $name] ne "NULL"} {
      lappend bits $name
      continue
    }
    set high 0
    while {[$block findBTerm "$name\[[expr {$high + 1}]\]"] ne "NULL"} {
      incr high
    }
    if {[$block findBTerm "$name\[0\]"] eq "NULL"} {
      error "no port $name"
    }
    lappend bits {*}[bus_bits $name 0 $high]
  }
  return $bits
}

proc receive_port {index} {
  port_bits [list rx${index}_valid rx${index}_line rx${index}_data rx${index}_credit]
}

proc drain_port {index} {
  port_bits [list drain${index}_valid drain${index}_src drain${index}_line drain${index}_data \
    drain${index}_ready]
}

# West to east: rx0, drain0 to rx3, drain3, then the spine's clock, reset
# and scan pins, then rx4, drain4 to rx6, drain6, drain7 and AHB-Lite.
set west_pins {}
for {set index 0} {$index < 4} {incr index} {
  lappend west_pins {*}[receive_port $index] {*}[drain_port $index]
}
set spine_pins [port_bits {clk rst_n scan_en scan_in scan_out}]
set east_pins {}
for {set index 4} {$index < 7} {incr index} {
  lappend east_pins {*}[receive_port $index] {*}[drain_port $index]
}
lappend east_pins {*}[drain_port 7] {*}[port_bits {hclk hresetn hsel haddr htrans hwrite hsize \
  hburst hprot hmastlock hwdata hready hrdata hreadyout hresp}]

set order [concat $west_pins $spine_pins $east_pins]
set pin_count [llength [$block getBTerms]]
if {[llength $order] != $pin_count || [llength [lsort -unique $order]] != $pin_count} {
  error "pin order holds [llength $order] names for $pin_count ports"
}

# Pins alternate between M5 and M7. Each layer takes one track in a
# column step, so the pin pitch is half of it and the spine's pins are
# centred on the spine.
set layer_pitch [expr {[lcm_nm $m5_pitch $m7_pitch] / 1000.0}]
set pin_pitch   [expr {$layer_pitch / 2}]
set spine_slot  [expr {[llength $west_pins] + ([llength $spine_pins] - 1) / 2.0}]
set first_pin   [expr {($spine_x0 + $spine_x1) / 2 - $spine_slot * $pin_pitch}]
set even_pins {}
set odd_pins {}
foreach pin $order {
  if {[llength $even_pins] == [llength $odd_pins]} {
    lappend even_pins $pin
  } else {
    lappend odd_pins $pin
  }
}
place_edge_pins $even_pins south [lindex $pin_layers 0] $first_pin $layer_pitch $pin_length
place_edge_pins $odd_pins south [lindex $pin_layers 1] [expr {$first_pin + $pin_pitch}] \
  $layer_pitch $pin_length

set pins_report [open $report_dir/floorplan_pins.txt w]
foreach {label value} [list \
    "pins"                 $pin_count \
    "pin layers"           $pin_layers \
    "pitch on each layer"  [format "%.3f um" $layer_pitch] \
    "pin pitch"            [format "%.3f um" $pin_pitch] \
    "first pin"            [format "%.3f um" $first_pin] \
    "last pin"             [format "%.3f um" [expr {$first_pin + ($pin_count - 1) * $pin_pitch}]]] {
  set line [format "%-22s %s" $label $value]
  puts $line
  puts $pins_report $line
}
close $pins_report

check_macros {MY R0}
save_stage 2_1_floorplan
