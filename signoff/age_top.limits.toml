# ------------------------------------------------------------------
# age_top.limits.toml       Top limits from the specification
# ------------------------------------------------------------------
kind = "block"
kit = "asap7"
cells = 32000                  # twice the estimate of 16,000 own cells

[limits]
ir_drop_pct = 2.0              # the top's share of 3% per rail

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# core clock, functional
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.028]

# fabric clock, functional
[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.028]

# scan shift
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# receive ports and their link credits
[[timing.port]]
name = ["rx*"]
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.420]

# drain ports to the NoC bridge, both directions
[[timing.port]]
name = ["drain*"]
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

# AHB-Lite on the fabric clock, its reset deasserted synchronously
[[timing.port]]
name = ["hresetn", "hsel", "haddr*", "htrans*", "hwrite", "hsize*", "hburst*", "hprot*", "hmastlock", "hwdata*", "hready", "hrdata*", "hreadyout", "hresp"]
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

# every port in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# drive and load of every port
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[goal]]
figure = "bench_sustained_flits_per_cycle"
min = 6.65                     # 95% of seven flits per cycle

# outline with the slices at 54% start utilization: two slice columns of
# 150.336 um, the 60.48 um spine and edges of 5.184 um give 371.52 um, by
# the 596.16 um height of the south band, four slice rows and three
# channels as laid out
[[goal]]
figure = "die_area_um2"
max = 221500
