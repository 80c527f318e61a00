# ----------------------------------------------------------------------
# age_top_func.sdc       Top functional mode
# ----------------------------------------------------------------------

# ======================================================================
# Clocks
# ======================================================================

set clk_period  943
set hclk_period 2000
create_clock -name clk  -period $clk_period  [get_ports clk]
create_clock -name hclk -period $hclk_period [get_ports hclk]
set_clock_uncertainty -setup 28 [get_clocks {clk hclk}]
set_clock_uncertainty -hold  8  [get_clocks {clk hclk}]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late  1.05 -cell_delay -net_delay

# ======================================================================
# Drive and load
# ======================================================================

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
# scan_en is low in functional operation, so the scan muxes pass D
set_case_analysis 0 [get_ports scan_en]

set_load 10 [all_outputs]

# Budgets count from the mean clock arrival at the port registers.
source /opt/signoff/sdc.tcl
set core   [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

# ======================================================================
# Receive ports and link credits (clk)
# ======================================================================

set rx_inputs  [get_ports {rx*_valid rx*_line* rx*_data*}]
set rx_credits [get_ports rx*_credit]

set_input_delay  {*}$core -max 380 $rx_inputs
set_input_delay  {*}$core -min 0   $rx_inputs
set_output_delay {*}$core -max 420 $rx_credits
set_output_delay {*}$core -min 0   $rx_credits

# ======================================================================
# Drain ports (clk)
# ======================================================================

set drain_inputs  [get_ports drain*_ready]
set drain_outputs [get_ports {drain*_valid drain*_src* drain*_line* drain*_data*}]

set_input_delay  {*}$core -max 470 $drain_inputs
set_input_delay  {*}$core -min 0   $drain_inputs
set_output_delay {*}$core -max 470 $drain_outputs
set_output_delay {*}$core -min 0   $drain_outputs

# ======================================================================
# AHB-Lite slave (hclk)
# ======================================================================

# hresetn is released synchronously to hclk, so it is timed with the
# other AHB inputs.
set ahb_inputs  [get_ports {hresetn hsel haddr* htrans* hwrite hsize* hburst* hprot* hmastlock hwdata* hready}]
set ahb_outputs [get_ports {hrdata* hreadyout hresp}]

set_input_delay  {*}$fabric -max 1000 $ahb_inputs
set_input_delay  {*}$fabric -min 0    $ahb_inputs
set_output_delay {*}$fabric -max 1000 $ahb_outputs
set_output_delay {*}$fabric -min 0    $ahb_outputs

# ======================================================================
# Scan (clk)
# ======================================================================

set_input_delay  {*}$core -max 0 [get_ports scan_en]
set_input_delay  {*}$core -min 0 [get_ports scan_en]

# Scan data carries nothing while scan_en is low. It is held to 100 ps
# outside so that the wires up the spine to the slices' chains fit in the
# period. Chain 0 starts on the hclk flops, so scan_in[0] is timed on hclk
# and the other scan ports on clk, where their chains start and end.
set fabric_scan_inputs [get_ports {scan_in[0]}]
set core_scan_inputs   {}
foreach port [get_ports scan_in*] {
  if {[get_full_name $port] ne {scan_in[0]}} {
    lappend core_scan_inputs $port
  }
}
set scan_outputs       [get_ports scan_out*]

set_input_delay  {*}$core   -max 100 $core_scan_inputs
set_input_delay  {*}$core   -min 0   $core_scan_inputs
set_input_delay  {*}$fabric -max 100 $fabric_scan_inputs
set_input_delay  {*}$fabric -min 0   $fabric_scan_inputs
set_output_delay {*}$core   -max 100 $scan_outputs
set_output_delay {*}$core   -min 0   $scan_outputs

# ======================================================================
# Crossings and asynchronous reset
# ======================================================================

# The LOAD and status handshakes cross between clk and hclk through
# two-flop synchronizers, and their data is held stable while it is
# sampled. Each path is bounded to one clk period and has no hold check.
set crossing_bound $clk_period
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk]  -to [get_clocks hclk]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk]  -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]

# rst_n is asynchronous and reaches only the first stages of its
# synchronizers in clk and hclk, so it is bounded like a crossing.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
