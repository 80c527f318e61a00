# ----------------------------------------------------------------------
# pins.tcl           Ordered pin columns on a die edge
# ----------------------------------------------------------------------

# Bits of a bus from the lowest index up, as port names.
proc bus_bits {name low high} {
  set bits {}
  for {set i $low} {$i <= $high} {incr i} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

# Places the ports in the given order along one edge, from the south or
# west end, at the layer's track nearest each step.
proc place_edge_pins {ports edge layer start step length} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set dbu [$block getDbUnitsPerMicron]
  set die_x1 [expr {double([$die xMax]) / $dbu}]
  set die_y1 [expr {double([$die yMax]) / $dbu}]
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set track [$block findTrackGrid $tech_layer]
  if {$edge in {west east}} {
    set grid [$track getGridY]
  } else {
    set grid [$track getGridX]
  }
  set offset [expr {double([lindex $grid 0]) / $dbu}]
  set pitch [expr {double([lindex $grid 1] - [lindex $grid 0]) / $dbu}]
  set thickness [expr {double([$tech_layer getWidth]) / $dbu}]

  set position $start
  foreach port $ports {
    if {[$block findBTerm $port] eq "NULL"} {
      error "no port $port"
    }
    set along [expr {$offset + round(($position - $offset) / $pitch) * $pitch}]
    switch $edge {
      west  { set location [list [expr {$length / 2}] $along] }
      east  { set location [list [expr {$die_x1 - $length / 2}] $along] }
      south { set location [list $along [expr {$length / 2}]] }
      north { set location [list $along [expr {$die_y1 - $length / 2}]] }
    }
    if {$edge in {west east}} {
      set size [list $length $thickness]
    } else {
      set size [list $thickness $length]
    }
    place_pin -pin_name $port -layer $layer -location $location -pin_size $size
    set position [expr {$position + $step}]
  }
  return $position
}
