# ----------------------------------------------------------------------
# top.mk             Top synthesis command, slices as hard blocks
# ----------------------------------------------------------------------

SYNTHESIZE_TOP = gatesyn tools/synth_top.tcl

# settings of the layout tool for the top's routed stages
TOP_LAYOUT_SETTINGS = tools/top_layout.tcl
