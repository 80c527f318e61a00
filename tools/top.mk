# ----------------------------------------------------------------------
# top.mk             Top synthesis command, slices as hard blocks
# ----------------------------------------------------------------------

SYNTHESIZE_TOP = gatesyn tools/synth_top.tcl
