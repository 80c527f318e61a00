# ----------------------------------------------------------------------
# age_slice.sdc          Slice constraints for implementation
# ----------------------------------------------------------------------

# ======================================================================
# Core clock
# ======================================================================

set clk_period 943
create_clock -name clk -period $clk_period [get_ports clk]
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

set_load 10 [all_outputs]

# ======================================================================
# Spine interface
# ======================================================================

# Budgets count from the mean clock arrival at the port registers.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# One set of budgets serves all eight placements. The trunk brings the
# clock to the northern rows later than to the band, which leaves their
# outputs less time, while the broadcast repeaters still take more than
# the later clock gives its data inputs. Row 0 takes its clock before
# the band, so its outputs must stay 30 ps longer, which the registers
# that drive them give with about 45 ps to spare at FF.
set broadcast_data [get_ports {bc_line* bc_data*}]
set spine_inputs   [get_ports {rst_n bc_valid* cfg_* drain_ready}]
set drain_outputs  [get_ports {drain_valid drain_src* drain_line* drain_data* drain_chunk_end}]
set credit_outputs [get_ports credit_return*]
set status_outputs [get_ports {err_duplicate* idle}]

set_input_delay  {*}$outside -max 600 $broadcast_data
set_input_delay  {*}$outside -max 550 $spine_inputs
set_input_delay  {*}$outside -min 0   [concat $broadcast_data $spine_inputs]
set_output_delay {*}$outside -max 630 $drain_outputs
set_output_delay {*}$outside -max 600 $credit_outputs
set_output_delay {*}$outside -max 580 $status_outputs
set_output_delay {*}$outside -min -30 [concat $drain_outputs $credit_outputs $status_outputs]

# ======================================================================
# Scan
# ======================================================================

# scan_en stays free here so that placement and the tree repair the
# shift paths as well. The sign-off modes hold it by case analysis.
# The first flop of a chain can sit on a gated branch with a short
# clock, so scan data takes budgets like the spine ports' and not
# tighter ones. Row 2's chains reach the foot of the spine last.
set scan_enable   [get_ports scan_en]
set scan_inputs   [get_ports scan_in*]
set scan_outputs  [get_ports scan_out*]

set_input_delay  {*}$outside -max 550 $scan_enable
set_input_delay  {*}$outside -max 580 $scan_inputs
set_input_delay  {*}$outside -min 0   [concat $scan_enable $scan_inputs]
set_output_delay {*}$outside -max 600 $scan_outputs
set_output_delay {*}$outside -min 0   $scan_outputs
