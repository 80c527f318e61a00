# ----------------------------------------------------------------------
# checks.tcl         Stage checks that stop the flow
# ----------------------------------------------------------------------

proc check_constraints {stage} {
  set report $::report_dir/${stage}_check_setup.txt
  check_setup -verbose > $report
  set channel [open $report]
  set text [read $channel]
  close $channel
  if {[regexp -line {^Warning: (.*)$} $text -> first]} {
    error "constraints are incomplete ($first), see $report"
  }
}

proc check_macros {orientations} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    set x0 [$box xMin]
    set y0 [$box yMin]
    set x1 [$box xMax]
    set y1 [$box yMax]
    if {![$inst isFixed]} {
      error "macro $name is not fixed"
    }
    if {[$inst getOrient] ni $orientations} {
      error "macro $name has orientation [$inst getOrient]"
    }
    if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} {
      error "macro $name lies outside the core"
    }
    if {$x0 % $grid || $y0 % $grid} {
      error "macro $name is off the manufacturing grid"
    }
    foreach {other ox0 oy0 ox1 oy1} $boxes {
      if {$x0 < $ox1 && $ox0 < $x1 && $y0 < $oy1 && $oy0 < $y1} {
        error "macros $name and $other overlap"
      }
    }
    foreach row [$block getRows] {
      set row_box [$row getBBox]
      if {$x0 < [$row_box xMax] && [$row_box xMin] < $x1 && $y0 < [$row_box yMax] && [$row_box yMin] < $y1} {
        error "macro $name lies over the row [$row getName]"
      }
    }
    lappend boxes $name $x0 $y0 $x1 $y1
  }
  puts "macros checked: [expr {[llength $boxes] / 5}]"
}

# Cells that are not yet legal sit off their rails, so an unplaced or
# globally placed design is checked with -floorplanning.
proc check_supplies {nets {legal 1}} {
  set block [ord::get_db_block]
  set mode [expr {$legal ? {} : {-floorplanning}}]
  foreach net $nets {
    check_power_grid -net $net {*}$mode -error_file $::report_dir/power_grid_$net.rpt
  }
  set open 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
        incr open
      }
    }
  }
  if {$open} {
    error "$open supply pins are unconnected"
  }
}
