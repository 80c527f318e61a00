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

PROVE_SCRIPT = tools/eqcheck.tcl
PROVE        = tclsh $(PROVE_SCRIPT)

# ---- pictures -------------------------------------------------------------------

PICTURE      = QT_QPA_PLATFORM=offscreen openroad -exit -no_splash -threads $(THREADS)
