# ----------------------------------------------------------------------
# tools.mk           Commands of the synthesis, layout and proof tools
# ----------------------------------------------------------------------

THREADS     ?= 8

# ---- synthesis ------------------------------------------------------------

SYNTHESIZE   = gatesyn tools/synth.tcl

# ---- layout ------------------------------------------------------------------

LAYOUT       = laypnr -exit -no_splash -threads $(THREADS)

# ---- simulation ----------------------------------------------------------------

SIMULATE     = poppy sim

# ---- equivalence -----------------------------------------------------------------

PROVE        = tclsh tools/eqcheck.tcl

# ---- pictures -------------------------------------------------------------------

PICTURE      = QT_QPA_PLATFORM=offscreen openroad -exit -no_splash -threads $(THREADS)
