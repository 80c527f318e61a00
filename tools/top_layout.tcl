# ----------------------------------------------------------------------
# top_layout.tcl     Layout tool settings for the top's routed stages
# ----------------------------------------------------------------------

# laypnr buffers nets against crosstalk from neighbours, which no limit
# asks for. Over the slices that fills the corridors with buffers, so it
# is turned off.
set_signoff_parts -noise_cures 0
