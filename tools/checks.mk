# ----------------------------------------------------------------------
# checks.mk          Simulator commands of the scan and reset checks
# ----------------------------------------------------------------------

CHECK_THREADS   ?= 2

# ---- scan shift on placed netlists -----------------------------------------

SIMULATE_SCAN    = poppy sim -nospecify --threads $(CHECK_THREADS) --top scan_shift_tb

# ---- four-state reset check on RTL ------------------------------------------

SIMULATE_XCHECK  = poppy sim -nospecify --threads $(CHECK_THREADS) --top reset_xcheck_tb

# ---- latency bench on RTL ---------------------------------------------------

SIMULATE_LATENCY = poppy sim -nospecify --threads $(CHECK_THREADS) --top age_latency_tb
