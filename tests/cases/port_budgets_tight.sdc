# ----------------------------------------------------------------------
# port_budgets_tight.sdc  Slice budgets with drain ready tightened
# ----------------------------------------------------------------------

set clk_period 943
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set spine_inputs  [get_ports {rst_n bc_* cfg_* scan_en scan_in*}]
set spine_outputs [get_ports {credit_return* err_duplicate* idle drain_valid drain_src* drain_line* drain_data* drain_chunk_end scan_out*}]

set_input_delay  {*}$outside -max 550 $spine_inputs
set_input_delay  {*}$outside -min 0   $spine_inputs
set_output_delay {*}$outside -max 550 $spine_outputs
set_output_delay {*}$outside -min 0   $spine_outputs

# The top takes 318 to 364 ps to drain_ready in every placement of the
# routed top of e75d7ef, so 250 ps misses in all eight.
set_input_delay  {*}$outside -max 250 [get_ports drain_ready]
set_input_delay  {*}$outside -min 0   [get_ports drain_ready]
