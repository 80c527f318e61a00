# ----------------------------------------------------------------------
# top_layout.tcl     Layout tool settings for the top's routed stages
# ----------------------------------------------------------------------

# laypnr buffers nets against crosstalk from neighbours, which no limit
# asks for. Over the slices that fills the corridors with buffers, so it
# is turned off.
set_signoff_parts -noise_cures 0

# The top's own cells cover under a tenth of its rows, so area is cheap
# next to period. The layout tool's default price stopped setup repair at
# 10% more area with the drain and credit paths of row 3 still 100 ps
# short, and it repaired only the worst end.
set_opt_config -area_per_period 20 -close_reachable 1
