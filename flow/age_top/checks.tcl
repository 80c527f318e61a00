# As check_constraints, with two kinds of unconstrained endpoint
# accepted. Input ports that nothing reads (the AHB-Lite signals that the
# slave ignores) end no path. While the slices have no timing view, an
# endpoint is also accepted when every path into it starts at a slice
# pin. Both kinds are listed in a report of their own, and any other
# warning stops the flow.
proc check_top_constraints {stage} {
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
    if {[is_unread_input $endpoint]} {
      lappend untimed $endpoint
      continue
    }
    if {[llength $::macro_lib_files] || ![starts_at_slices $endpoint]} {
      error "unconstrained endpoint $endpoint, see $report"
    }
    lappend untimed $endpoint
  }

  set channel [open $::report_dir/${stage}_untimed_slice_paths.txt w]
  puts $channel "# unread input ports, and endpoints reached only from slice pins while the slice has no Liberty"
  foreach endpoint $untimed {
    puts $channel $endpoint
  }
  close $channel
  puts "accepted unconstrained endpoints: [llength $untimed]"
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

proc is_unread_input {name} {
  set term [[ord::get_db_block] findBTerm $name]
  if {$term eq "NULL" || [$term getIoType] ne "INPUT"} {
    return 0
  }
  set net [$term getNet]
  expr {$net eq "NULL" || [llength [$net getITerms]] == 0}
}
