# ----------------------------------------------------------------------
# age_slice_shift.sdc    Slice scan shift mode
# ----------------------------------------------------------------------

# ======================================================================
# Shift clock
# ======================================================================

set shift_period 10000
create_clock -name clk -period $shift_period [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late  1.05 -cell_delay -net_delay

# The SRAM has a single typical view for every corner, so its own
# delays take 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# ======================================================================
# Drive and load
# ======================================================================

# The timing views are written with ::sdc_without_drivers set to 1,
# because the abstract would otherwise count the clock driver into
# every arc.
if {![info exists ::sdc_without_drivers] || !$::sdc_without_drivers} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}

# scan_en is high for the whole shift, so the scan muxes pass SI
set_case_analysis 1 [get_ports scan_en]

set_load 10 [all_outputs]

# ======================================================================
# Every port
# ======================================================================

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# The top's own scan ports take 3 ns of the shift period outside, and the
# wires up the spine add about 0.45 ns, so the slice's scan data ports
# leave the top 3.8 ns.
set shift_inputs  [get_ports {rst_n bc_* cfg_* drain_ready scan_en}]
set scan_inputs   [get_ports scan_in*]
set shift_outputs [get_ports {credit_return* err_duplicate* idle drain_valid drain_src* drain_line* drain_data* drain_chunk_end}]
set scan_outputs  [get_ports scan_out*]

set_input_delay  {*}$outside -max 3000 $shift_inputs
set_input_delay  {*}$outside -max 3800 $scan_inputs
set_input_delay  {*}$outside -min 0    [concat $shift_inputs $scan_inputs]
set_output_delay {*}$outside -max 3000 $shift_outputs
set_output_delay {*}$outside -max 3800 $scan_outputs
set_output_delay {*}$outside -min -30  $shift_outputs
set_output_delay {*}$outside -min 0    $scan_outputs
