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
proc define_grids {channel_straps} {
  global rail_width cell_strap_width cell_strap_pitch cell_strap_offset
  global cross_strap_width cross_strap_pitch cross_strap_offset
  global m8_width m8_pitch m8_offset m9_width m9_pitch m9_offset
  global slice_m8_width slice_m8_pitch slice_m8_offset slice_m8_sets slice_master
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
  foreach {net offset width} $channel_straps {
    add_pdn_stripe -grid core -layer M8 -width $width -nets $net \
      -pitch $m8_pitch -offset $offset -number_of_straps 1 -extend_to_boundary
  }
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
}

define_grids {}
pdngen

# ---- row channels -------------------------------------------------------------

# A row channel between two slices is 6.5 um high, so the core's M8
# pattern of one rail every 6.25 um puts at most one rail's strap over it,
# and the other rail reaches the channel's cells only along M6 and the
# rails from the spine. With drain relays and repeaters there, that rail
# dropped 13% (VDD, channel between rows 2 and 3) and 2.5% (VSS, channel
# between rows 0 and 1). Each channel that lacks a full M8 strap of a rail
# gets one of its own, 0.96 um wide or as wide as fits, at least 1 um from every other M8
# strap and 0.4 um from every M6 strap (pdngen makes no via stack from M5
# to M8 where an M8 strap covers an M6 strap), where the channel's M5
# straps of that rail meet it with via stacks; the lowest such place is
# taken (pdngen left out a VDD strap set higher in the channel between
# rows 2 and 3, between the M6 strap and the M8 VSS strap, without a
# message). The grid is then built again with those straps.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die_x1 [[$block getDieArea] xMax]

proc grid_shapes {layer min_length} {
  set shapes {}
  foreach name {VDD VSS} {
    foreach swire [[$::block findNet $name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} continue
        if {[$box xMax] - [$box xMin] < $min_length * $::dbu} continue
        lappend shapes [list $name [expr {double([$box yMin]) / $::dbu}] [expr {double([$box yMax]) / $::dbu}]]
      }
    }
  }
  return $shapes
}

set m8_shapes [grid_shapes M8 5.0]
set m6_shapes [grid_shapes M6 50.0]
set channels {}
foreach lower [$block getInsts] {
  if {[[$lower getMaster] getName] ne $slice_master} continue
  set below [$lower getBBox]
  set next ""
  foreach upper [$block getInsts] {
    if {[[$upper getMaster] getName] ne $slice_master} continue
    set above [$upper getBBox]
    if {[$above xMin] != [$below xMin] || [$above yMin] <= [$below yMax]} continue
    if {$next eq "" || [$above yMin] < $next} {
      set next [$above yMin]
    }
  }
  if {$next eq ""} continue
  lappend channels [list [expr {double([$below yMax]) / $dbu + $macro_halo}] \
    [expr {double($next) / $dbu - $macro_halo}]]
}
set channels [lsort -unique -real -index 0 $channels]

# The offsets of the core grid's straps count from the lowest core VDD
# strap, which runs from edge to edge.
set reference ""
foreach shape [grid_shapes M8 [expr {0.9 * $die_x1 / $dbu}]] {
  lassign $shape name y0 y1
  if {$name eq "VDD" && ($reference eq "" || $y0 - $m8_offset < $reference)} {
    set reference [expr {$y0 - $m8_offset}]
  }
}
# A core strap serves a channel only where it lies wholly over the span of
# the channel's M5 straps, which end 0.27 um inside the channel.
set strap_inset 0.27
set channel_strap_widths {0.96 0.8 0.64 0.48}

proc place_channel_straps {channels m8_shapes m6_shapes rejected} {
  global strap_inset channel_strap_widths
  set placed {}
  foreach channel $channels {
    lassign $channel c0 c1
    foreach net {VDD VSS} {
      set covered 0
      foreach shape $m8_shapes {
        lassign $shape name y0 y1
        if {$name eq $net && $y0 >= $c0 + $strap_inset - 1e-3 && $y1 <= $c1 - $strap_inset + 1e-3} {
          set covered 1
        }
      }
      if {$covered} continue
      set best ""
      foreach width $channel_strap_widths {
        for {set y [expr {$c0 + 0.3}]} {$y + $width <= $c1 - 0.3 + 1e-6} {set y [expr {$y + 0.01}]} {
          set top [expr {$y + $width}]
          set gap 1e9
          foreach shape $m8_shapes {
            lassign $shape name y0 y1
            set space [expr {max($y0 - $top, $y - $y1)}]
            if {$name ne $net} {
              set space [expr {$space - 0.5}]
            }
            set gap [expr {min($gap, $space)}]
          }
          set m6_gap 1e9
          foreach shape $m6_shapes {
            lassign $shape name y0 y1
            set m6_gap [expr {min($m6_gap, max($y0 - $top, $y - $y1))}]
          }
          set refused 0
          foreach entry $rejected {
            lassign $entry name y_rejected
            if {$name eq $net && abs($y - $y_rejected) < 0.5} {
              set refused 1
            }
          }
          if {$gap >= 1.0 && $m6_gap >= 0.4 && !$refused} {
            set best $y
            break
          }
        }
        if {$best ne ""} break
      }
      if {$best eq ""} {
        error "channel [format %.3f-%.3f $c0 $c1]: no place for an M8 strap of $net"
      }
      set best [expr {round($best * 1000.0) / 1000.0}]
      lappend placed [list $net $best $width]
      lappend m8_shapes [list $net $best [expr {$best + $width}]]
    }
  }
  return $placed
}

# pdngen centres a strap on the place where a strap of the pattern's
# width would stand, so a narrower one moves up by half the difference.
proc strap_offsets {placed reference} {
  global m8_width
  set offsets {}
  foreach entry $placed {
    lassign $entry net y width
    lappend offsets $net [expr {$y - $reference - ($m8_width - $width) / 2.0}] $width
  }
  return $offsets
}

proc rebuild_grid {channel_straps} {
  pdngen -ripup
  pdngen -reset
  set_voltage_domain -name CORE -power VDD -ground VSS
  define_grids $channel_straps
  pdngen
}

# Each strap's place is read back after the build. pdngen may set a strap
# off its offset, which is corrected, or leave it out without a message
# (seen between an M6 strap and an M8 strap of the other rail), in which
# case the next place in the channel is tried.
set placed [place_channel_straps $channels $m8_shapes $m6_shapes {}]
if {[llength $placed]} {
  set rejected {}
  set channel_straps [strap_offsets $placed $reference]
  set settled 0
  for {set build 1} {$build <= 6 && !$settled} {incr build} {
    rebuild_grid $channel_straps
    set shapes [grid_shapes M8 5.0]
    set settled 1
    set corrected {}
    set missing 0
    foreach entry $placed {net offset width} $channel_straps {
      set y [lindex $entry 1]
      set actual ""
      foreach shape $shapes {
        lassign $shape name y0 y1
        if {$name eq $net && abs(($y1 - $y0) - $width) < 0.003 && abs($y0 - $y) < 2.0 &&
            ($actual eq "" || abs($y0 - $y) < abs($actual - $y))} {
          set actual $y0
        }
      }
      if {$actual eq ""} {
        puts [format "build %d: no M8 strap of %s at %.3f um" $build $net $y]
        lappend rejected [list $net $y]
        set missing 1
        set settled 0
        continue
      }
      set shift [expr {$actual - $y}]
      if {abs($shift) > 0.003} {
        puts [format "build %d: M8 strap of %s at %.3f um, wanted %.3f um" $build $net $actual $y]
        set settled 0
      }
      lappend corrected $net [expr {$offset - $shift}] $width
    }
    if {$missing} {
      set placed [place_channel_straps $channels $m8_shapes $m6_shapes $rejected]
      set channel_straps [strap_offsets $placed $reference]
    } else {
      set channel_straps $corrected
    }
  }
  if {!$settled} {
    error "the channels' M8 straps did not settle at their places in six builds"
  }
  foreach entry $placed {
    lassign $entry net y width
    puts [format "M8 strap of %s at %.3f-%.3f um" $net $y [expr {$y + $width}]]
  }
}

check_supplies {VDD VSS}
save_stage 2_2_power_grid
