# ----------------------------------------------------------------------
# stage.tcl          Opening, constraining and saving flow stages
# ----------------------------------------------------------------------

source flow/lib/asap7.tcl

set design      $::env(DESIGN)
set build_dir   $::env(BUILD_DIR)
set report_dir  $build_dir/reports
set stage_start [clock seconds]
file mkdir $report_dir

# ---- views and databases -----------------------------------------------

# With no corners named, only the slow views are read, as one unnamed
# corner. Named corners each get their own views.
proc read_libraries {{corners {}}} {
  if {![llength $corners]} {
    foreach lib [concat $::slow_lib_files $::macro_lib_files] {
      read_liberty $lib
    }
    return
  }
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [concat [set ::${corner}_lib_files] $::macro_lib_files] {
      read_liberty -corner $corner $lib
    }
  }
}

proc open_netlist {netlist} {
  read_lef $::tech_lef
  foreach lef [concat $::cell_lef_files $::macro_lef_files] {
    read_lef $lef
  }
  read_libraries
  read_verilog $netlist
  link_design $::design
}

proc open_stage {name {corners {}}} {
  read_libraries $corners
  read_db $::build_dir/$name.odb
}

proc save_stage {name} {
  write_db $::build_dir/$name.odb
  set seconds [expr {[clock seconds] - $::stage_start}]
  puts [format "stage %-20s %6d s" $name $seconds]
}

# Extracts the routed wires and hands them to the timer at every corner
# through a SPEF file, since extraction alone leaves timing on its
# estimates. The kit has one set of rules, so one file serves all corners.
proc read_routed_parasitics {spef} {
  foreach {layer ohms} $::via_resistance {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
  extract_parasitics -ext_model_file $::extraction_rules
  write_spef $spef
  foreach corner [sta::corners] {
    read_spef -corner [$corner name] $spef
  }
}

# ---- constraints ---------------------------------------------------------

# A query in the constraints that matches nothing is an error here, where
# the timer alone would only warn and drop the constraint.
proc checked_query {command args} {
  set valued {-of_objects -filter -hsc}
  set options {}
  set patterns {}
  for {set i 0} {$i < [llength $args]} {incr i} {
    set word [lindex $args $i]
    if {$word eq "-quiet"} {
      return [$command {*}$args]
    }
    if {$word in $valued} {
      lappend options $word [lindex $args [incr i]]
    } elseif {[string match -* $word]} {
      lappend options $word
    } else {
      lappend patterns {*}$word
    }
  }
  foreach pattern $patterns {
    if {[llength [$command {*}$options -quiet $pattern]] == 0} {
      error "$::constraint_file: [string range $command 12 end] matches nothing for '$pattern'"
    }
  }
  return [$command {*}$args]
}

proc read_constraints {} {
  set ::constraint_file $::env(SDC_FILE)
  set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  foreach query $queries {
    rename ::$query ::unchecked_$query
    proc ::$query {args} "checked_query ::unchecked_$query {*}\$args"
  }
  set failed [catch {read_sdc $::constraint_file} message]
  foreach query $queries {
    rename ::$query {}
    rename ::unchecked_$query ::$query
  }
  if {$failed} {
    error $message
  }

  source $::platform_dir/setRC.tcl
  set_dont_use $::dont_use_cells
}

# ---- arithmetic --------------------------------------------------------------

proc round_up {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

proc lcm_nm {args} {
  set result 1
  foreach value $args {
    set nm [expr {round($value * 1000)}]
    set a $result
    set b $nm
    while {$b} {
      set t [expr {$a % $b}]
      set a $b
      set b $t
    }
    set result [expr {$result / $a * $nm}]
  }
  return $result
}
