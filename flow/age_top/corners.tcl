# ----------------------------------------------------------------------
# corners.tcl        Cell and slice views by timing corner
# ----------------------------------------------------------------------

# The flow library reads one set of macro views for every corner. The
# slices have one view a corner, so the top reads its own, or the view of
# their budgets where one is given. The real view still gives the slice's
# insertion delay.
proc open_top_stage {name corners} {
  define_corners {*}$corners
  foreach corner $corners {
    set slice_lib [dict get $::slice_lib_files $corner]
    if {$slice_lib eq "" || ![file exists $slice_lib]} {
      error "no $corner timing view of the slice"
    }
    foreach lib [concat [set ::${corner}_lib_files] [list [slice_budget_view $corner]]] {
      read_liberty -corner $corner $lib
    }
  }
  read_db $::build_dir/$name.odb
}

proc slice_budget_view {corner} {
  set view [dict get $::slice_budget_lib_files $corner]
  if {$view eq ""} {
    return [dict get $::slice_lib_files $corner]
  }
  if {![file exists $view]} {
    error "no $corner budget view of the slice"
  }
  return $view
}

# Insertion delay of the slice at a corner, midway between the shortest
# and the longest clock path of its view, at the sharpest clock edge.
proc slice_insertion {corner} {
  set channel [open [dict get $::slice_lib_files $corner]]
  set text [read $channel]
  close $channel
  set paths {}
  foreach type {min_clock_tree_path max_clock_tree_path} {
    set at [string first "timing_type : $type;" $text]
    if {$at < 0 || ![regexp {values\("([-\d.]+)} [string range $text $at end] -> first]} {
      error "the $corner view of the slice has no $type"
    }
    lappend paths $first
  }
  expr {([lindex $paths 0] + [lindex $paths 1]) / 2.0}
}

# Clock arrival at a pin, midway between its early and late edges.
proc clock_arrival {pin corner {clock clk}} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  set times {}
  foreach {all early late} [regexp -all -inline "\\($clock \\^\\) r (\[-\\d.\]+):(\[-\\d.\]+)" $text] {
    lappend times [expr {($early + $late) / 2}]
  }
  if {![llength $times]} {
    error "no $clock arrival at [get_full_name $pin] at $corner"
  }
  tcl::mathfunc::max {*}$times
}

# Clock arrival at the registers behind each group of ports, at each
# corner, against the 5% of the period that the budgets allow.
proc report_port_clocks {file corners} {
  set groups {
    "receive data"  clk  in  {rx*_valid rx*_line* rx*_data*}
    "link credit"   clk  out {rx*_credit}
    "drain data"    clk  out {drain*_valid drain*_src* drain*_line* drain*_data*}
    "drain ready"   clk  in  {drain*_ready}
    "AHB-Lite in"   hclk in  {hresetn hsel haddr* htrans* hwrite hsize* hburst* hprot* hmastlock hwdata* hready}
    "AHB-Lite out"  hclk out {hrdata* hreadyout hresp}
  }
  set out [open $file w]
  puts $out [format "%-14s %-6s %9s %6s %9s %9s %9s %9s" ports corner registers clock mean_ps min_ps max_ps spread_pct]
  foreach {label clock direction patterns} $groups {
    set ports [get_ports $patterns]
    if {$direction eq "in"} {
      set ends [get_fanout -from $ports -endpoints_only -flat]
    } else {
      set ends [get_fanin -to $ports -startpoints_only -flat]
    }
    set clock_pins {}
    foreach pin $ends {
      set cell [get_cells -of_objects $pin]
      if {[get_property $cell is_macro] || [llength [get_pins -quiet [get_full_name $cell]/GCLK]]} continue
      set clock_pin [get_pins -quiet [get_full_name $cell]/CLK]
      if {[llength $clock_pin]} {
        dict set clock_pins [get_full_name $clock_pin] $clock_pin
      }
    }
    set period [get_property [get_clocks $clock] period]
    foreach corner $corners {
      set times [lmap pin [dict values $clock_pins] { clock_arrival $pin $corner $clock }]
      set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      set low  [tcl::mathfunc::min {*}$times]
      set high [tcl::mathfunc::max {*}$times]
      set spread [expr {100.0 * max($high - $mean, $mean - $low) / $period}]
      set line [format "%-14s %-6s %9d %6s %9.1f %9.1f %9.1f %9.2f" $label $corner [llength $times] $clock $mean $low $high $spread]
      puts $line
      puts $out $line
    }
  }
  close $out
}

# Hold repair as the routed stages run it. scan_en is constant in both
# sign-off modes, so its hold into the scan muxes is no real path, and
# left in it would put a delay cell at every SE pin. Delay cells serve
# this repair alone.
proc repair_hold {margin buffer_percent} {
  set_false_path -hold -from [get_ports $::scan_enable]
  unset_dont_use [get_lib_cells $::hold_cells]
  repair_timing -hold -hold_margin $margin -max_buffer_percent $buffer_percent
  set_dont_use [get_lib_cells $::hold_cells]
}

# Hold repair before the routes, on estimated wires, put delay cells on
# nets that many ends share, such as a drain ready input ahead of its
# select fan-out, and on the routes these left tens of ps of hold slack
# while setup missed. A hold buffer on a path with less than setup_limit ps
# of setup slack is therefore removed again where the hold slack through it
# stays at least hold_margin ps above its delay at the fast corner, worst
# setup first, ahead of the stage's repair, which mends the drivers that
# take the buffers' loads. Returns the nets that the removed buffers joined.
proc release_hold_buffers {setup_limit hold_margin} {
  set candidates {}
  foreach inst [get_cells -quiet hold*] {
    set name [get_full_name $inst]
    set input [get_pins -quiet $name/A]
    if {[llength $input] != 1} continue
    set setup [get_property $input slack_max]
    if {$setup eq "" || $setup > $setup_limit} continue
    lappend candidates [list $setup $name]
  }
  set joined {}
  set released 0
  foreach item [lsort -real -index 0 $candidates] {
    set name [lindex $item 1]
    set input [get_pins $name/A]
    set setup [get_property $input slack_max]
    set hold [get_property $input slack_min]
    if {$setup eq "" || $hold eq "" || $setup > $setup_limit} continue
    set delay 0.0
    foreach edge [get_timing_edges -from $input -to [get_pins $name/Y]] {
      foreach property {delay_min_rise delay_min_fall} {
        set delay [expr {max($delay, [get_property $edge $property])}]
      }
    }
    if {$hold - $delay < $hold_margin} continue
    set inst [[ord::get_db_block] findInst $name]
    set nets {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
        lappend nets [[$iterm getNet] getName]
      }
    }
    remove_buffers [get_cells $name]
    lappend joined {*}$nets
    incr released
  }
  puts "hold buffers removed from setup paths: $released of [llength $candidates]"
  return [lsort -unique $joined]
}

# Worst setup slack, its total over failing ends and worst hold slack at
# each corner, in ps.
proc report_corner_timing {file corners} {
  set out [open $file w]
  puts $out [format "%-8s %10s %10s %10s %8s" corner setup_wns setup_tns hold_wns failing]
  foreach corner $corners {
    set worst {}
    foreach delay {max min} {
      set slacks [lmap path [find_timing_paths -path_delay $delay -scene $corner -group_path_count 1] {
        get_property $path slack
      }]
      lappend worst [tcl::mathfunc::min {*}$slacks]
    }
    set failing [find_timing_paths -path_delay max -scene $corner -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max 0]
    set tns 0.0
    foreach path $failing {
      set tns [expr {$tns + [get_property $path slack]}]
    }
    set line [format "%-8s %10.1f %10.1f %10.1f %8d" $corner [lindex $worst 0] $tns [lindex $worst 1] [llength $failing]]
    puts $line
    puts $out $line
  }
  close $out
}
