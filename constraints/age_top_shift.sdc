# ----------------------------------------------------------------------
# age_top_shift.sdc      Top scan shift mode
# ----------------------------------------------------------------------

# ======================================================================
# Shift clocks
# ======================================================================

set shift_period 10000
create_clock -name clk  -period $shift_period [get_ports clk]
create_clock -name hclk -period $shift_period [get_ports hclk]
set_clock_uncertainty -setup 28 [get_clocks {clk hclk}]
set_clock_uncertainty -hold  8  [get_clocks {clk hclk}]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late  1.05 -cell_delay -net_delay

# ======================================================================
# Drive and load
# ======================================================================

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

# scan_en is high for the whole shift, so the scan muxes pass SI
set_case_analysis 1 [get_ports scan_en]

set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core   [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

# ======================================================================
# Core clock ports
# ======================================================================

# Chain 0 starts on the hclk flops and every other chain on clk flops, so
# scan_in[0] is timed on hclk and the other scan ports on clk. Every chain
# ends on a clk flop.
set fabric_scan_inputs [get_ports {scan_in[0]}]
set core_scan_inputs   {}
foreach port [get_ports scan_in*] {
  if {[get_full_name $port] ne {scan_in[0]}} {
    lappend core_scan_inputs $port
  }
}

set core_inputs  [concat [get_ports {rx*_valid rx*_line* rx*_data* drain*_ready scan_en}] $core_scan_inputs]
set core_outputs [get_ports {rx*_credit drain*_valid drain*_src* drain*_line* drain*_data* scan_out*}]

set_input_delay  {*}$core -max 3000 $core_inputs
set_input_delay  {*}$core -min 0    $core_inputs
set_output_delay {*}$core -max 3000 $core_outputs
set_output_delay {*}$core -min 0    $core_outputs

# ======================================================================
# Fabric clock ports
# ======================================================================

set fabric_inputs  [concat [get_ports {hresetn hsel haddr* htrans* hwrite hsize* hburst* hprot* hmastlock hwdata* hready}] $fabric_scan_inputs]
set fabric_outputs [get_ports {hrdata* hreadyout hresp}]

set_input_delay  {*}$fabric -max 3000 $fabric_inputs
set_input_delay  {*}$fabric -min 0    $fabric_inputs
set_output_delay {*}$fabric -max 3000 $fabric_outputs
set_output_delay {*}$fabric -min 0    $fabric_outputs

# ======================================================================
# Crossings and asynchronous reset
# ======================================================================

set crossing_bound 943
set fabric_flops   [all_registers -clock hclk -edge_triggered -cells]

# The functional crossings keep their bound of one clk period in shift.
# Chain 0 crosses from hclk to clk through the lockup latch, which opens
# on the low phase of hclk. Both shift clocks come from the tester at the
# same 10 ns, so that path is left out of the bound and keeps its hold
# check, which the latch is there to meet.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_max_delay $crossing_bound -ignore_clock_latency -from $fabric_flops    -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from $fabric_flops    -to [get_clocks clk]

# rst_n is asynchronous and reaches only the first stages of its
# synchronizers in clk and hclk, so it is bounded like a crossing.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
