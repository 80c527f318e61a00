# ----------------------------------------------------------------------
# scan_chains.tcl    Four top chains by place, lockup at the hclk end
# ----------------------------------------------------------------------

source flow/lib/stage.tcl
source flow/lib/scan.tcl
source flow/age_top/setup.tcl

open_stage 3_1_global_place

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ======================================================================
# Flops by clock
# ======================================================================

# The port that clocks a register, traced back through clock gates and
# buffers.
proc clock_port {iterm} {
  for {set depth 0} {$depth < 16} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach term [$net getBTerms] {
      return [$term getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set iterm [$driver findITerm CLK]
    if {$iterm eq "NULL"} {
      set iterm [$driver findITerm A]
    }
    if {$iterm eq "NULL"} {
      return ""
    }
  }
  return ""
}

# Serpentine order over horizontal bands, as the slice chains use.
proc serpentine {insts band_dbu} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set band [expr {$y / $band_dbu}]
    lappend keyed [list $band [expr {$band % 2 ? -$x : $x}] $inst]
  }
  set keyed [lsort -integer -index 1 $keyed]
  set keyed [lsort -integer -index 0 $keyed]
  lmap item $keyed { lindex $item 2 }
}

array set domain {clk {} hclk {}}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SI] eq "NULL"} continue
  if {![$inst isPlaced]} {
    error "scan flop [$inst getName] is not placed"
  }
  set port [clock_port [$inst findITerm CLK]]
  if {![info exists domain($port)]} {
    error "scan flop [$inst getName] is clocked from '$port'"
  }
  lappend domain($port) $inst
}

# The hclk flops lead, so that the chain order crosses domains once, in
# one chain, through a lockup latch on hclk.
set band_dbu [expr {round($scan_band * $dbu)}]
set order [concat [serpentine $domain(hclk) $band_dbu] [serpentine $domain(clk) $band_dbu]]
set crossing [llength $domain(hclk)]
set total [llength $order]
puts "scan flops: [llength $domain(clk)] on clk, $crossing on hclk"

# ======================================================================
# Stitching
# ======================================================================

set lockup_master [[ord::get_db] findMaster $lockup_cell]
set buffer_master [[ord::get_db] findMaster $buffer_cell]
set list_file [open $build_dir/scan_chains.txt w]
puts $list_file "# chain position instance, from scan_in to scan_out"

set start 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set length [expr {$total / $scan_chains + ($chain < $total % $scan_chains)}]
  set members [lrange $order $start [expr {$start + $length - 1}]]

  # keep the end off a synchronizer's first stage
  set last [expr {$length - 1}]
  while {$last >= 0 && [matches_any [[lindex $members $last] getName] $first_sync_stages]} {
    incr last -1
  }
  if {$last < 0} {
    error "chain $chain holds only first synchronizer stages"
  }
  if {$last != $length - 1} {
    set end_flop [lindex $members $last]
    set members [concat [lreplace $members $last $last] [list $end_flop]]
  }

  set in_term [$block findBTerm "$scan_in_bus\[$chain\]"]
  set previous [$in_term getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "${scan_in_bus}_$chain"]
    $in_term connect $previous
  }

  set position 0
  set lockups 0
  set previous_clock ""
  foreach inst $members {
    set clock_net [[$inst findITerm CLK] getNet]
    set port [clock_port [$inst findITerm CLK]]
    if {$previous_clock ne "" && $port ne $previous_clock} {
      set latch [odb::dbInst_create $block $lockup_master "scan_lockup_$chain"]
      [$latch findITerm CLK] connect $previous_clock_net
      [$latch findITerm D] connect $previous
      set previous [odb::dbNet_create $block "scan_lockup_${chain}_q"]
      [$latch findITerm Q] connect $previous
      $latch setLocation {*}[$inst getLocation]
      $latch setPlacementStatus PLACED
      puts $list_file "$chain $position [$latch getName]"
      incr position
      incr lockups
    }
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$inst findITerm QN] getNet]
    set previous_clock $port
    set previous_clock_net $clock_net
    puts $list_file "$chain $position [$inst getName]"
    incr position
  }
  incr start $length

  # the last flop drives the port through a buffer of its own
  set out_term [$block findBTerm "$scan_out_bus\[$chain\]"]
  set out_net  [$out_term getNet]
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      $iterm disconnect
      if {[tie_is_unused $driver]} {
        odb::dbInst_destroy $driver
      }
    }
  }
  set end_buffer [odb::dbInst_create $block $buffer_master "${scan_out_bus}_buffer_$chain"]
  [$end_buffer findITerm A] connect $previous
  [$end_buffer findITerm Y] connect $out_net
  $end_buffer setLocation {*}[[lindex $members end] getLocation]
  $end_buffer setPlacementStatus PLACED
  puts "chain $chain: $length flops, $lockups lockup latches"
}
close $list_file

global_connect
save_stage 3_2_scan_chains
