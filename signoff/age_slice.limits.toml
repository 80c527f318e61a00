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

# outline at the specified start utilization of 54%: 4,680 um2 of cells
# and taps at placement and 5,618 um2 of SRAMs give a core of 19,070 um2,
# which at a height of 129.6 um and whole 1.728 um width steps is a die
# of 150.336 x 129.6 um
[[goal]]
figure = "die_area_um2"
max = 19500
