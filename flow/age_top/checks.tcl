# ----------------------------------------------------------------------
# checks.tcl         Constraint check of the top with slice views
# ----------------------------------------------------------------------

# As check_constraints, but while the slices have no timing view, an
# unconstrained endpoint is accepted when every path into it starts at a
# slice pin. Those endpoints are listed in a report of their own, and any
# other warning stops the flow.
proc check_top_constraints {stage} {
  if {[llength $::macro_lib_files]} {
    check_constraints $stage
    return
  }

  set report $::report_dir/${stage}_check_setup.txt
  check_setup -verbose > $report
  set channel [open $report]
  set lines [split [read $channel] "\n"]
  close $channel

  set untimed {}
  set section ""
  foreach line $lines {
    if {[regexp {^Warning: (.*)$} $line -> message]} {
      if {[string match "*unconstrained endpoint*" $message]} {
        set section endpoints
        continue
      }
      error "constraints are incomplete ($message), see $report"
    }
    if {$section ne "endpoints" || [string trim $line] eq ""} continue
    set endpoint [string trim $line]
    if {![starts_at_slices $endpoint]} {
      error "unconstrained endpoint $endpoint is not behind a slice, see $report"
    }
    lappend untimed $endpoint
  }

  set channel [open $::report_dir/${stage}_untimed_slice_paths.txt w]
  puts $channel "# endpoints reached only from slice pins, untimed until the slice has Liberty"
  foreach endpoint $untimed {
    puts $channel $endpoint
  }
  close $channel
  puts "untimed endpoints behind the slices: [llength $untimed]"
}

proc starts_at_slices {endpoint} {
  set pins [get_pins -quiet $endpoint]
  if {![llength $pins]} {
    set pins [get_ports -quiet $endpoint]
  }
  if {![llength $pins]} {
    return 0
  }
  set starts [get_fanin -to $pins -startpoints_only -flat]
  if {![llength $starts]} {
    return 0
  }
  set block [ord::get_db_block]
  foreach start $starts {
    if {![regexp {^(.+)/[^/]+$} [get_full_name $start] -> owner]} {
      return 0
    }
    set inst [$block findInst $owner]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $::slice_master} {
      return 0
    }
  }
  return 1
}
