# ------------------------------------------------------------------
# age_slice.limits.toml     Slice limits from the specification
# ------------------------------------------------------------------
kind = "block"
kit = "asap7"
cells = 48000                  # twice the estimate of 24,000

[limits]
ir_drop_pct = 1.0              # the slice's share of 3% per rail

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[power]
macro_mw = { fakeram_256x128 = 3.0 }

# core clock, functional
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.028]

# scan shift
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]
