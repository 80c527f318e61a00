# ------------------------------------------------------------------
# age_top.toml              Top sign-off configuration
# ------------------------------------------------------------------
include = "signoff/age_top.limits.toml"
design  = "designs/age_top.json"

[files]
synth = "build/age_top/1_synth.v"
def   = "build/age_top/final.def"
gds   = "build/age_top/final.gds"

# one clk period bounds every crossing and rst_n
[timing]
max_delay_ns = 0.943

# ==================================================================
# Modes
# ==================================================================
[[mode]]
name = "func"
sdc  = ["constraints/age_top_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/age_top_shift.sdc"]

# ==================================================================
# Port budgets
# ==================================================================

# Scan data carries nothing while scan_en is low. The functional mode
# keeps 100 ps outside, so that the wires up the spine fit.
[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func"]
input_ns  = [0.0, 0.100]
output_ns = [0.0, 0.100]

# ==================================================================
# Macros and hardened slices
# ==================================================================

# Simulate with the project's model, because the kit's ORs each
# write into the old word.
[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "age_slice"
lef  = "build/age_slice/age_slice.lef"
gds  = "build/age_slice/final.gds"
lib  = { slow = "build/age_slice/age_slice_slow.lib", typical = "build/age_slice/age_slice_typical.lib", fast = "build/age_slice/age_slice_fast.lib" }

# ==================================================================
# Scan and unread inputs
# ==================================================================
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

[[allow]]
what   = "unread_input"
names  = ["hburst", "hprot", "hmastlock", "htrans[0]"]
reason = "AHB-Lite signals that the slave ignores, since htrans[1] alone starts a transfer"

[[allow]]
what   = "unread_input"
names  = ["hwdata[13]", "hwdata[14]", "hwdata[15]", "hwdata[19]", "hwdata[20]", "hwdata[21]", "hwdata[22]", "hwdata[23]", "hwdata[24]", "hwdata[25]", "hwdata[26]", "hwdata[27]", "hwdata[28]", "hwdata[29]", "hwdata[30]", "hwdata[31]"]
reason = "write data bits that no register holds, which the interface ignores on write"

[[allow]]
what   = "constant_output"
names  = ["drain*_line[0]", "drain*_line[1]", "drain*_line[2]"]
reason = "bits 2 to 0 of each drain offset are the slice number"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches where a scan chain changes between clk and hclk"

# ==================================================================
# Crossings
# ==================================================================

# core reset, raw into its synchronizers in clk and hclk
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func"]
reason = "rst_n is asynchronous and enters only two-flop synchronizers, in clk for the core reset and in hclk for the fabric's view of the core"

# fabric reset, asserted at any time
[[crossing]]
scheme = "synchroniser"
from   = ["hresetn"]
to     = ["u_ahb_slave.u_hresetn_sync.*"]
reason = "hresetn may fall at any time, and its two-flop copy makes the fabric reset assert on an hclk edge"

[[crossing]]
scheme = "other"
from   = ["hresetn"]
reason = "the raw hresetn only ends the fabric reset, which is gated with its synchronized copy, and its release is timed as an AHB input"

# LOAD and status request, fabric to core
[[crossing]]
scheme = "synchroniser"
from   = ["u_ahb_slave.request_q"]
reason = "four-phase request, held high until the acknowledge returns"

[[crossing]]
scheme = "qualified"
from   = ["u_ahb_slave.request_load_q", "u_ahb_slave.request_index_q", "u_ahb_slave.chunk_log2_q", "u_ahb_slave.base_q", "u_ahb_slave.size_q"]
reason = "request fields and staged configuration, stable while the request is high and taken by the core on its synchronized copy"

# acknowledge and answer, core to fabric
[[crossing]]
scheme = "synchroniser"
from   = ["u_config_sync.acknowledge_q", "u_config_sync.running_q"]
reason = "four-phase acknowledge and the core's running flag, both held levels"

[[crossing]]
scheme = "qualified"
from   = ["u_config_sync.load_accepted_q", "u_config_sync.snapshot_q"]
reason = "result bit and status snapshot, held while the acknowledge is high and read by the fabric on its synchronized copy"

# scan chains in shift
[[crossing]]
scheme = "other"
from   = ["scan_lockup_*"]
modes  = ["shift"]
reason = "a chain changes between clk and hclk only through a lockup latch, and both shift clocks come from the tester at the same 10 ns"

# >>> bump feed points, written by scripts/power_sources.py from the routed top
[power]
mode = "func"
sources.VDD = [
  ["M9", 29.080, 17.000],
  ["M9", 29.080, 25.000],
  ["M9", 29.080, 33.000],
  ["M9", 22.830, 17.000],
  ["M9", 22.830, 25.000],
  ["M9", 22.830, 33.000],
  ["M9", 16.580, 17.000],
  ["M9", 16.580, 25.000],
  ["M9", 16.580, 33.000],
  ["M9", 79.080, 17.000],
  ["M9", 79.080, 25.000],
  ["M9", 79.080, 33.000],
  ["M9", 72.830, 17.000],
  ["M9", 72.830, 25.000],
  ["M9", 72.830, 33.000],
  ["M9", 66.580, 17.000],
  ["M9", 66.580, 25.000],
  ["M9", 66.580, 33.000],
  ["M9", 129.080, 17.000],
  ["M9", 129.080, 25.000],
  ["M9", 129.080, 33.000],
  ["M9", 122.830, 17.000],
  ["M9", 122.830, 25.000],
  ["M9", 122.830, 33.000],
  ["M9", 116.580, 17.000],
  ["M9", 116.580, 25.000],
  ["M9", 116.580, 33.000],
  ["M9", 179.080, 17.000],
  ["M9", 179.080, 25.000],
  ["M9", 179.080, 33.000],
  ["M9", 172.830, 17.000],
  ["M9", 172.830, 25.000],
  ["M9", 172.830, 33.000],
  ["M9", 166.580, 17.000],
  ["M9", 166.580, 25.000],
  ["M9", 166.580, 33.000],
  ["M9", 229.080, 17.000],
  ["M9", 229.080, 25.000],
  ["M9", 229.080, 33.000],
  ["M9", 222.830, 17.000],
  ["M9", 222.830, 25.000],
  ["M9", 222.830, 33.000],
  ["M9", 216.580, 17.000],
  ["M9", 216.580, 25.000],
  ["M9", 216.580, 33.000],
  ["M9", 279.080, 17.000],
  ["M9", 279.080, 25.000],
  ["M9", 279.080, 33.000],
  ["M9", 272.830, 17.000],
  ["M9", 272.830, 25.000],
  ["M9", 272.830, 33.000],
  ["M9", 266.580, 17.000],
  ["M9", 266.580, 25.000],
  ["M9", 266.580, 33.000],
  ["M9", 329.080, 17.000],
  ["M9", 329.080, 25.000],
  ["M9", 329.080, 33.000],
  ["M9", 322.830, 17.000],
  ["M9", 322.830, 25.000],
  ["M9", 322.830, 33.000],
  ["M9", 316.580, 17.000],
  ["M9", 316.580, 25.000],
  ["M9", 316.580, 33.000],
  ["M9", 379.080, 17.000],
  ["M9", 379.080, 25.000],
  ["M9", 379.080, 33.000],
  ["M9", 372.830, 17.000],
  ["M9", 372.830, 25.000],
  ["M9", 372.830, 33.000],
  ["M9", 366.580, 17.000],
  ["M9", 366.580, 25.000],
  ["M9", 366.580, 33.000],
  ["M9", 29.080, 67.000],
  ["M9", 29.080, 75.000],
  ["M9", 29.080, 83.000],
  ["M9", 22.830, 67.000],
  ["M9", 22.830, 75.000],
  ["M9", 22.830, 83.000],
  ["M9", 16.580, 67.000],
  ["M9", 16.580, 75.000],
  ["M9", 16.580, 83.000],
  ["M9", 79.080, 67.000],
  ["M9", 79.080, 75.000],
  ["M9", 79.080, 83.000],
  ["M9", 72.830, 67.000],
  ["M9", 72.830, 75.000],
  ["M9", 72.830, 83.000],
  ["M9", 66.580, 67.000],
  ["M9", 66.580, 75.000],
  ["M9", 66.580, 83.000],
  ["M9", 129.080, 67.000],
  ["M9", 129.080, 75.000],
  ["M9", 129.080, 83.000],
  ["M9", 122.830, 67.000],
  ["M9", 122.830, 75.000],
  ["M9", 122.830, 83.000],
  ["M9", 116.580, 67.000],
  ["M9", 116.580, 75.000],
  ["M9", 116.580, 83.000],
  ["M9", 179.080, 67.000],
  ["M9", 179.080, 75.000],
  ["M9", 179.080, 83.000],
  ["M9", 172.830, 67.000],
  ["M9", 172.830, 75.000],
  ["M9", 172.830, 83.000],
  ["M9", 166.580, 67.000],
  ["M9", 166.580, 75.000],
  ["M9", 166.580, 83.000],
  ["M9", 229.080, 67.000],
  ["M9", 229.080, 75.000],
  ["M9", 229.080, 83.000],
  ["M9", 222.830, 67.000],
  ["M9", 222.830, 75.000],
  ["M9", 222.830, 83.000],
  ["M9", 216.580, 67.000],
  ["M9", 216.580, 75.000],
  ["M9", 216.580, 83.000],
  ["M9", 279.080, 67.000],
  ["M9", 279.080, 75.000],
  ["M9", 279.080, 83.000],
  ["M9", 272.830, 67.000],
  ["M9", 272.830, 75.000],
  ["M9", 272.830, 83.000],
  ["M9", 266.580, 67.000],
  ["M9", 266.580, 75.000],
  ["M9", 266.580, 83.000],
  ["M9", 329.080, 67.000],
  ["M9", 329.080, 75.000],
  ["M9", 329.080, 83.000],
  ["M9", 322.830, 67.000],
  ["M9", 322.830, 75.000],
  ["M9", 322.830, 83.000],
  ["M9", 316.580, 67.000],
  ["M9", 316.580, 75.000],
  ["M9", 316.580, 83.000],
  ["M9", 379.080, 67.000],
  ["M9", 379.080, 75.000],
  ["M9", 379.080, 83.000],
  ["M9", 372.830, 67.000],
  ["M9", 372.830, 75.000],
  ["M9", 372.830, 83.000],
  ["M9", 366.580, 67.000],
  ["M9", 366.580, 75.000],
  ["M9", 366.580, 83.000],
  ["M9", 29.080, 117.000],
  ["M9", 29.080, 125.000],
  ["M9", 29.080, 133.000],
  ["M9", 22.830, 117.000],
  ["M9", 22.830, 125.000],
  ["M9", 22.830, 133.000],
  ["M9", 16.580, 117.000],
  ["M9", 16.580, 125.000],
  ["M9", 16.580, 133.000],
  ["M9", 79.080, 117.000],
  ["M9", 79.080, 125.000],
  ["M9", 79.080, 133.000],
  ["M9", 72.830, 117.000],
  ["M9", 72.830, 125.000],
  ["M9", 72.830, 133.000],
  ["M9", 66.580, 117.000],
  ["M9", 66.580, 125.000],
  ["M9", 66.580, 133.000],
  ["M9", 129.080, 117.000],
  ["M9", 129.080, 125.000],
  ["M9", 129.080, 133.000],
  ["M9", 122.830, 117.000],
  ["M9", 122.830, 125.000],
  ["M9", 122.830, 133.000],
  ["M9", 116.580, 117.000],
  ["M9", 116.580, 125.000],
  ["M9", 116.580, 133.000],
  ["M9", 179.080, 117.000],
  ["M9", 179.080, 125.000],
  ["M9", 179.080, 133.000],
  ["M9", 172.830, 117.000],
  ["M9", 172.830, 125.000],
  ["M9", 172.830, 133.000],
  ["M9", 166.580, 117.000],
  ["M9", 166.580, 125.000],
  ["M9", 166.580, 133.000],
  ["M9", 229.080, 117.000],
  ["M9", 229.080, 125.000],
  ["M9", 229.080, 133.000],
  ["M9", 222.830, 117.000],
  ["M9", 222.830, 125.000],
  ["M9", 222.830, 133.000],
  ["M9", 216.580, 117.000],
  ["M9", 216.580, 125.000],
  ["M9", 216.580, 133.000],
  ["M9", 279.080, 117.000],
  ["M9", 279.080, 125.000],
  ["M9", 279.080, 133.000],
  ["M9", 272.830, 117.000],
  ["M9", 272.830, 125.000],
  ["M9", 272.830, 133.000],
  ["M9", 266.580, 117.000],
  ["M9", 266.580, 125.000],
  ["M9", 266.580, 133.000],
  ["M9", 329.080, 117.000],
  ["M9", 329.080, 125.000],
  ["M9", 329.080, 133.000],
  ["M9", 322.830, 117.000],
  ["M9", 322.830, 125.000],
  ["M9", 322.830, 133.000],
  ["M9", 316.580, 117.000],
  ["M9", 316.580, 125.000],
  ["M9", 316.580, 133.000],
  ["M9", 379.080, 117.000],
  ["M9", 379.080, 125.000],
  ["M9", 379.080, 133.000],
  ["M9", 372.830, 117.000],
  ["M9", 372.830, 125.000],
  ["M9", 372.830, 133.000],
  ["M9", 366.580, 117.000],
  ["M9", 366.580, 125.000],
  ["M9", 366.580, 133.000],
  ["M9", 29.080, 167.000],
  ["M9", 29.080, 175.000],
  ["M9", 29.080, 183.000],
  ["M9", 22.830, 167.000],
  ["M9", 22.830, 175.000],
  ["M9", 22.830, 183.000],
  ["M9", 16.580, 167.000],
  ["M9", 16.580, 175.000],
  ["M9", 16.580, 183.000],
  ["M9", 79.080, 167.000],
  ["M9", 79.080, 175.000],
  ["M9", 79.080, 183.000],
  ["M9", 72.830, 167.000],
  ["M9", 72.830, 175.000],
  ["M9", 72.830, 183.000],
  ["M9", 66.580, 167.000],
  ["M9", 66.580, 175.000],
  ["M9", 66.580, 183.000],
  ["M9", 129.080, 167.000],
  ["M9", 129.080, 175.000],
  ["M9", 129.080, 183.000],
  ["M9", 122.830, 167.000],
  ["M9", 122.830, 175.000],
  ["M9", 122.830, 183.000],
  ["M9", 116.580, 167.000],
  ["M9", 116.580, 175.000],
  ["M9", 116.580, 183.000],
  ["M9", 179.080, 167.000],
  ["M9", 179.080, 175.000],
  ["M9", 179.080, 183.000],
  ["M9", 172.830, 167.000],
  ["M9", 172.830, 175.000],
  ["M9", 172.830, 183.000],
  ["M9", 166.580, 167.000],
  ["M9", 166.580, 175.000],
  ["M9", 166.580, 183.000],
  ["M9", 229.080, 167.000],
  ["M9", 229.080, 175.000],
  ["M9", 229.080, 183.000],
  ["M9", 222.830, 167.000],
  ["M9", 222.830, 175.000],
  ["M9", 222.830, 183.000],
  ["M9", 216.580, 167.000],
  ["M9", 216.580, 175.000],
  ["M9", 216.580, 183.000],
  ["M9", 279.080, 167.000],
  ["M9", 279.080, 175.000],
  ["M9", 279.080, 183.000],
  ["M9", 272.830, 167.000],
  ["M9", 272.830, 175.000],
  ["M9", 272.830, 183.000],
  ["M9", 266.580, 167.000],
  ["M9", 266.580, 175.000],
  ["M9", 266.580, 183.000],
  ["M9", 329.080, 167.000],
  ["M9", 329.080, 175.000],
  ["M9", 329.080, 183.000],
  ["M9", 322.830, 167.000],
  ["M9", 322.830, 175.000],
  ["M9", 322.830, 183.000],
  ["M9", 316.580, 167.000],
  ["M9", 316.580, 175.000],
  ["M9", 316.580, 183.000],
  ["M9", 379.080, 167.000],
  ["M9", 379.080, 175.000],
  ["M9", 379.080, 183.000],
  ["M9", 372.830, 167.000],
  ["M9", 372.830, 175.000],
  ["M9", 372.830, 183.000],
  ["M9", 366.580, 167.000],
  ["M9", 366.580, 175.000],
  ["M9", 366.580, 183.000],
  ["M9", 29.080, 217.000],
  ["M9", 29.080, 225.000],
  ["M9", 29.080, 233.000],
  ["M9", 22.830, 217.000],
  ["M9", 22.830, 225.000],
  ["M9", 22.830, 233.000],
  ["M9", 16.580, 217.000],
  ["M9", 16.580, 225.000],
  ["M9", 16.580, 233.000],
  ["M9", 79.080, 217.000],
  ["M9", 79.080, 225.000],
  ["M9", 79.080, 233.000],
  ["M9", 72.830, 217.000],
  ["M9", 72.830, 225.000],
  ["M9", 72.830, 233.000],
  ["M9", 66.580, 217.000],
  ["M9", 66.580, 225.000],
  ["M9", 66.580, 233.000],
  ["M9", 129.080, 217.000],
  ["M9", 129.080, 225.000],
  ["M9", 129.080, 233.000],
  ["M9", 122.830, 217.000],
  ["M9", 122.830, 225.000],
  ["M9", 122.830, 233.000],
  ["M9", 116.580, 217.000],
  ["M9", 116.580, 225.000],
  ["M9", 116.580, 233.000],
  ["M9", 179.080, 217.000],
  ["M9", 179.080, 225.000],
  ["M9", 179.080, 233.000],
  ["M9", 172.830, 217.000],
  ["M9", 172.830, 225.000],
  ["M9", 172.830, 233.000],
  ["M9", 166.580, 217.000],
  ["M9", 166.580, 225.000],
  ["M9", 166.580, 233.000],
  ["M9", 229.080, 217.000],
  ["M9", 229.080, 225.000],
  ["M9", 229.080, 233.000],
  ["M9", 222.830, 217.000],
  ["M9", 222.830, 225.000],
  ["M9", 222.830, 233.000],
  ["M9", 216.580, 217.000],
  ["M9", 216.580, 225.000],
  ["M9", 216.580, 233.000],
  ["M9", 279.080, 217.000],
  ["M9", 279.080, 225.000],
  ["M9", 279.080, 233.000],
  ["M9", 272.830, 217.000],
  ["M9", 272.830, 225.000],
  ["M9", 272.830, 233.000],
  ["M9", 266.580, 217.000],
  ["M9", 266.580, 225.000],
  ["M9", 266.580, 233.000],
  ["M9", 329.080, 217.000],
  ["M9", 329.080, 225.000],
  ["M9", 329.080, 233.000],
  ["M9", 322.830, 217.000],
  ["M9", 322.830, 225.000],
  ["M9", 322.830, 233.000],
  ["M9", 316.580, 217.000],
  ["M9", 316.580, 225.000],
  ["M9", 316.580, 233.000],
  ["M9", 379.080, 217.000],
  ["M9", 379.080, 225.000],
  ["M9", 379.080, 233.000],
  ["M9", 372.830, 217.000],
  ["M9", 372.830, 225.000],
  ["M9", 372.830, 233.000],
  ["M9", 366.580, 217.000],
  ["M9", 366.580, 225.000],
  ["M9", 366.580, 233.000],
  ["M9", 29.080, 267.000],
  ["M9", 29.080, 275.000],
  ["M9", 29.080, 283.000],
  ["M9", 22.830, 267.000],
  ["M9", 22.830, 275.000],
  ["M9", 22.830, 283.000],
  ["M9", 16.580, 267.000],
  ["M9", 16.580, 275.000],
  ["M9", 16.580, 283.000],
  ["M9", 79.080, 267.000],
  ["M9", 79.080, 275.000],
  ["M9", 79.080, 283.000],
  ["M9", 72.830, 267.000],
  ["M9", 72.830, 275.000],
  ["M9", 72.830, 283.000],
  ["M9", 66.580, 267.000],
  ["M9", 66.580, 275.000],
  ["M9", 66.580, 283.000],
  ["M9", 129.080, 267.000],
  ["M9", 129.080, 275.000],
  ["M9", 129.080, 283.000],
  ["M9", 122.830, 267.000],
  ["M9", 122.830, 275.000],
  ["M9", 122.830, 283.000],
  ["M9", 116.580, 267.000],
  ["M9", 116.580, 275.000],
  ["M9", 116.580, 283.000],
  ["M9", 179.080, 267.000],
  ["M9", 179.080, 275.000],
  ["M9", 179.080, 283.000],
  ["M9", 172.830, 267.000],
  ["M9", 172.830, 275.000],
  ["M9", 172.830, 283.000],
  ["M9", 166.580, 267.000],
  ["M9", 166.580, 275.000],
  ["M9", 166.580, 283.000],
  ["M9", 229.080, 267.000],
  ["M9", 229.080, 275.000],
  ["M9", 229.080, 283.000],
  ["M9", 222.830, 267.000],
  ["M9", 222.830, 275.000],
  ["M9", 222.830, 283.000],
  ["M9", 216.580, 267.000],
  ["M9", 216.580, 275.000],
  ["M9", 216.580, 283.000],
  ["M9", 279.080, 267.000],
  ["M9", 279.080, 275.000],
  ["M9", 279.080, 283.000],
  ["M9", 272.830, 267.000],
  ["M9", 272.830, 275.000],
  ["M9", 272.830, 283.000],
  ["M9", 266.580, 267.000],
  ["M9", 266.580, 275.000],
  ["M9", 266.580, 283.000],
  ["M9", 329.080, 267.000],
  ["M9", 329.080, 275.000],
  ["M9", 329.080, 283.000],
  ["M9", 322.830, 267.000],
  ["M9", 322.830, 275.000],
  ["M9", 322.830, 283.000],
  ["M9", 316.580, 267.000],
  ["M9", 316.580, 275.000],
  ["M9", 316.580, 283.000],
  ["M9", 379.080, 267.000],
  ["M9", 379.080, 275.000],
  ["M9", 379.080, 283.000],
  ["M9", 372.830, 267.000],
  ["M9", 372.830, 275.000],
  ["M9", 372.830, 283.000],
  ["M9", 366.580, 267.000],
  ["M9", 366.580, 275.000],
  ["M9", 366.580, 283.000],
  ["M9", 29.080, 317.000],
  ["M9", 29.080, 325.000],
  ["M9", 29.080, 333.000],
  ["M9", 22.830, 317.000],
  ["M9", 22.830, 325.000],
  ["M9", 22.830, 333.000],
  ["M9", 16.580, 317.000],
  ["M9", 16.580, 325.000],
  ["M9", 16.580, 333.000],
  ["M9", 79.080, 317.000],
  ["M9", 79.080, 325.000],
  ["M9", 79.080, 333.000],
  ["M9", 72.830, 317.000],
  ["M9", 72.830, 325.000],
  ["M9", 72.830, 333.000],
  ["M9", 66.580, 317.000],
  ["M9", 66.580, 325.000],
  ["M9", 66.580, 333.000],
  ["M9", 129.080, 317.000],
  ["M9", 129.080, 325.000],
  ["M9", 129.080, 333.000],
  ["M9", 122.830, 317.000],
  ["M9", 122.830, 325.000],
  ["M9", 122.830, 333.000],
  ["M9", 116.580, 317.000],
  ["M9", 116.580, 325.000],
  ["M9", 116.580, 333.000],
  ["M9", 179.080, 317.000],
  ["M9", 179.080, 325.000],
  ["M9", 179.080, 333.000],
  ["M9", 172.830, 317.000],
  ["M9", 172.830, 325.000],
  ["M9", 172.830, 333.000],
  ["M9", 166.580, 317.000],
  ["M9", 166.580, 325.000],
  ["M9", 166.580, 333.000],
  ["M9", 229.080, 317.000],
  ["M9", 229.080, 325.000],
  ["M9", 229.080, 333.000],
  ["M9", 222.830, 317.000],
  ["M9", 222.830, 325.000],
  ["M9", 222.830, 333.000],
  ["M9", 216.580, 317.000],
  ["M9", 216.580, 325.000],
  ["M9", 216.580, 333.000],
  ["M9", 279.080, 317.000],
  ["M9", 279.080, 325.000],
  ["M9", 279.080, 333.000],
  ["M9", 272.830, 317.000],
  ["M9", 272.830, 325.000],
  ["M9", 272.830, 333.000],
  ["M9", 266.580, 317.000],
  ["M9", 266.580, 325.000],
  ["M9", 266.580, 333.000],
  ["M9", 329.080, 317.000],
  ["M9", 329.080, 325.000],
  ["M9", 329.080, 333.000],
  ["M9", 322.830, 317.000],
  ["M9", 322.830, 325.000],
  ["M9", 322.830, 333.000],
  ["M9", 316.580, 317.000],
  ["M9", 316.580, 325.000],
  ["M9", 316.580, 333.000],
  ["M9", 379.080, 317.000],
  ["M9", 379.080, 325.000],
  ["M9", 379.080, 333.000],
  ["M9", 372.830, 317.000],
  ["M9", 372.830, 325.000],
  ["M9", 372.830, 333.000],
  ["M9", 366.580, 317.000],
  ["M9", 366.580, 325.000],
  ["M9", 366.580, 333.000],
  ["M9", 29.080, 367.000],
  ["M9", 29.080, 375.000],
  ["M9", 29.080, 383.000],
  ["M9", 22.830, 367.000],
  ["M9", 22.830, 375.000],
  ["M9", 22.830, 383.000],
  ["M9", 16.580, 367.000],
  ["M9", 16.580, 375.000],
  ["M9", 16.580, 383.000],
  ["M9", 79.080, 367.000],
  ["M9", 79.080, 375.000],
  ["M9", 79.080, 383.000],
  ["M9", 72.830, 367.000],
  ["M9", 72.830, 375.000],
  ["M9", 72.830, 383.000],
  ["M9", 66.580, 367.000],
  ["M9", 66.580, 375.000],
  ["M9", 66.580, 383.000],
  ["M9", 129.080, 367.000],
  ["M9", 129.080, 375.000],
  ["M9", 129.080, 383.000],
  ["M9", 122.830, 367.000],
  ["M9", 122.830, 375.000],
  ["M9", 122.830, 383.000],
  ["M9", 116.580, 367.000],
  ["M9", 116.580, 375.000],
  ["M9", 116.580, 383.000],
  ["M9", 179.080, 367.000],
  ["M9", 179.080, 375.000],
  ["M9", 179.080, 383.000],
  ["M9", 172.830, 367.000],
  ["M9", 172.830, 375.000],
  ["M9", 172.830, 383.000],
  ["M9", 166.580, 367.000],
  ["M9", 166.580, 375.000],
  ["M9", 166.580, 383.000],
  ["M9", 229.080, 367.000],
  ["M9", 229.080, 375.000],
  ["M9", 229.080, 383.000],
  ["M9", 222.830, 367.000],
  ["M9", 222.830, 375.000],
  ["M9", 222.830, 383.000],
  ["M9", 216.580, 367.000],
  ["M9", 216.580, 375.000],
  ["M9", 216.580, 383.000],
  ["M9", 279.080, 367.000],
  ["M9", 279.080, 375.000],
  ["M9", 279.080, 383.000],
  ["M9", 272.830, 367.000],
  ["M9", 272.830, 375.000],
  ["M9", 272.830, 383.000],
  ["M9", 266.580, 367.000],
  ["M9", 266.580, 375.000],
  ["M9", 266.580, 383.000],
  ["M9", 329.080, 367.000],
  ["M9", 329.080, 375.000],
  ["M9", 329.080, 383.000],
  ["M9", 322.830, 367.000],
  ["M9", 322.830, 375.000],
  ["M9", 322.830, 383.000],
  ["M9", 316.580, 367.000],
  ["M9", 316.580, 375.000],
  ["M9", 316.580, 383.000],
  ["M9", 379.080, 367.000],
  ["M9", 379.080, 375.000],
  ["M9", 379.080, 383.000],
  ["M9", 372.830, 367.000],
  ["M9", 372.830, 375.000],
  ["M9", 372.830, 383.000],
  ["M9", 366.580, 367.000],
  ["M9", 366.580, 375.000],
  ["M9", 366.580, 383.000],
  ["M9", 29.080, 417.000],
  ["M9", 29.080, 425.000],
  ["M9", 29.080, 433.000],
  ["M9", 22.830, 417.000],
  ["M9", 22.830, 425.000],
  ["M9", 22.830, 433.000],
  ["M9", 16.580, 417.000],
  ["M9", 16.580, 425.000],
  ["M9", 16.580, 433.000],
  ["M9", 79.080, 417.000],
  ["M9", 79.080, 425.000],
  ["M9", 79.080, 433.000],
  ["M9", 72.830, 417.000],
  ["M9", 72.830, 425.000],
  ["M9", 72.830, 433.000],
  ["M9", 66.580, 417.000],
  ["M9", 66.580, 425.000],
  ["M9", 66.580, 433.000],
  ["M9", 129.080, 417.000],
  ["M9", 129.080, 425.000],
  ["M9", 129.080, 433.000],
  ["M9", 122.830, 417.000],
  ["M9", 122.830, 425.000],
  ["M9", 122.830, 433.000],
  ["M9", 116.580, 417.000],
  ["M9", 116.580, 425.000],
  ["M9", 116.580, 433.000],
  ["M9", 179.080, 417.000],
  ["M9", 179.080, 425.000],
  ["M9", 179.080, 433.000],
  ["M9", 172.830, 417.000],
  ["M9", 172.830, 425.000],
  ["M9", 172.830, 433.000],
  ["M9", 166.580, 417.000],
  ["M9", 166.580, 425.000],
  ["M9", 166.580, 433.000],
  ["M9", 229.080, 417.000],
  ["M9", 229.080, 425.000],
  ["M9", 229.080, 433.000],
  ["M9", 222.830, 417.000],
  ["M9", 222.830, 425.000],
  ["M9", 222.830, 433.000],
  ["M9", 216.580, 417.000],
  ["M9", 216.580, 425.000],
  ["M9", 216.580, 433.000],
  ["M9", 279.080, 417.000],
  ["M9", 279.080, 425.000],
  ["M9", 279.080, 433.000],
  ["M9", 272.830, 417.000],
  ["M9", 272.830, 425.000],
  ["M9", 272.830, 433.000],
  ["M9", 266.580, 417.000],
  ["M9", 266.580, 425.000],
  ["M9", 266.580, 433.000],
  ["M9", 329.080, 417.000],
  ["M9", 329.080, 425.000],
  ["M9", 329.080, 433.000],
  ["M9", 322.830, 417.000],
  ["M9", 322.830, 425.000],
  ["M9", 322.830, 433.000],
  ["M9", 316.580, 417.000],
  ["M9", 316.580, 425.000],
  ["M9", 316.580, 433.000],
  ["M9", 379.080, 417.000],
  ["M9", 379.080, 425.000],
  ["M9", 379.080, 433.000],
  ["M9", 372.830, 417.000],
  ["M9", 372.830, 425.000],
  ["M9", 372.830, 433.000],
  ["M9", 366.580, 417.000],
  ["M9", 366.580, 425.000],
  ["M9", 366.580, 433.000],
  ["M9", 29.080, 467.000],
  ["M9", 29.080, 475.000],
  ["M9", 29.080, 483.000],
  ["M9", 22.830, 467.000],
  ["M9", 22.830, 475.000],
  ["M9", 22.830, 483.000],
  ["M9", 16.580, 467.000],
  ["M9", 16.580, 475.000],
  ["M9", 16.580, 483.000],
  ["M9", 79.080, 467.000],
  ["M9", 79.080, 475.000],
  ["M9", 79.080, 483.000],
  ["M9", 72.830, 467.000],
  ["M9", 72.830, 475.000],
  ["M9", 72.830, 483.000],
  ["M9", 66.580, 467.000],
  ["M9", 66.580, 475.000],
  ["M9", 66.580, 483.000],
  ["M9", 129.080, 467.000],
  ["M9", 129.080, 475.000],
  ["M9", 129.080, 483.000],
  ["M9", 122.830, 467.000],
  ["M9", 122.830, 475.000],
  ["M9", 122.830, 483.000],
  ["M9", 116.580, 467.000],
  ["M9", 116.580, 475.000],
  ["M9", 116.580, 483.000],
  ["M9", 179.080, 467.000],
  ["M9", 179.080, 475.000],
  ["M9", 179.080, 483.000],
  ["M9", 172.830, 467.000],
  ["M9", 172.830, 475.000],
  ["M9", 172.830, 483.000],
  ["M9", 166.580, 467.000],
  ["M9", 166.580, 475.000],
  ["M9", 166.580, 483.000],
  ["M9", 229.080, 467.000],
  ["M9", 229.080, 475.000],
  ["M9", 229.080, 483.000],
  ["M9", 222.830, 467.000],
  ["M9", 222.830, 475.000],
  ["M9", 222.830, 483.000],
  ["M9", 216.580, 467.000],
  ["M9", 216.580, 475.000],
  ["M9", 216.580, 483.000],
  ["M9", 279.080, 467.000],
  ["M9", 279.080, 475.000],
  ["M9", 279.080, 483.000],
  ["M9", 272.830, 467.000],
  ["M9", 272.830, 475.000],
  ["M9", 272.830, 483.000],
  ["M9", 266.580, 467.000],
  ["M9", 266.580, 475.000],
  ["M9", 266.580, 483.000],
  ["M9", 329.080, 467.000],
  ["M9", 329.080, 475.000],
  ["M9", 329.080, 483.000],
  ["M9", 322.830, 467.000],
  ["M9", 322.830, 475.000],
  ["M9", 322.830, 483.000],
  ["M9", 316.580, 467.000],
  ["M9", 316.580, 475.000],
  ["M9", 316.580, 483.000],
  ["M9", 379.080, 467.000],
  ["M9", 379.080, 475.000],
  ["M9", 379.080, 483.000],
  ["M9", 372.830, 467.000],
  ["M9", 372.830, 475.000],
  ["M9", 372.830, 483.000],
  ["M9", 366.580, 467.000],
  ["M9", 366.580, 475.000],
  ["M9", 366.580, 483.000],
  ["M9", 29.080, 517.000],
  ["M9", 29.080, 525.000],
  ["M9", 29.080, 533.000],
  ["M9", 22.830, 517.000],
  ["M9", 22.830, 525.000],
  ["M9", 22.830, 533.000],
  ["M9", 16.580, 517.000],
  ["M9", 16.580, 525.000],
  ["M9", 16.580, 533.000],
  ["M9", 79.080, 517.000],
  ["M9", 79.080, 525.000],
  ["M9", 79.080, 533.000],
  ["M9", 72.830, 517.000],
  ["M9", 72.830, 525.000],
  ["M9", 72.830, 533.000],
  ["M9", 66.580, 517.000],
  ["M9", 66.580, 525.000],
  ["M9", 66.580, 533.000],
  ["M9", 129.080, 517.000],
  ["M9", 129.080, 525.000],
  ["M9", 129.080, 533.000],
  ["M9", 122.830, 517.000],
  ["M9", 122.830, 525.000],
  ["M9", 122.830, 533.000],
  ["M9", 116.580, 517.000],
  ["M9", 116.580, 525.000],
  ["M9", 116.580, 533.000],
  ["M9", 179.080, 517.000],
  ["M9", 179.080, 525.000],
  ["M9", 179.080, 533.000],
  ["M9", 172.830, 517.000],
  ["M9", 172.830, 525.000],
  ["M9", 172.830, 533.000],
  ["M9", 166.580, 517.000],
  ["M9", 166.580, 525.000],
  ["M9", 166.580, 533.000],
  ["M9", 229.080, 517.000],
  ["M9", 229.080, 525.000],
  ["M9", 229.080, 533.000],
  ["M9", 222.830, 517.000],
  ["M9", 222.830, 525.000],
  ["M9", 222.830, 533.000],
  ["M9", 216.580, 517.000],
  ["M9", 216.580, 525.000],
  ["M9", 216.580, 533.000],
  ["M9", 279.080, 517.000],
  ["M9", 279.080, 525.000],
  ["M9", 279.080, 533.000],
  ["M9", 272.830, 517.000],
  ["M9", 272.830, 525.000],
  ["M9", 272.830, 533.000],
  ["M9", 266.580, 517.000],
  ["M9", 266.580, 525.000],
  ["M9", 266.580, 533.000],
  ["M9", 329.080, 517.000],
  ["M9", 329.080, 525.000],
  ["M9", 329.080, 533.000],
  ["M9", 322.830, 517.000],
  ["M9", 322.830, 525.000],
  ["M9", 322.830, 533.000],
  ["M9", 316.580, 517.000],
  ["M9", 316.580, 525.000],
  ["M9", 316.580, 533.000],
  ["M9", 379.080, 517.000],
  ["M9", 379.080, 525.000],
  ["M9", 379.080, 533.000],
  ["M9", 372.830, 517.000],
  ["M9", 372.830, 525.000],
  ["M9", 372.830, 533.000],
  ["M9", 366.580, 517.000],
  ["M9", 366.580, 525.000],
  ["M9", 366.580, 533.000],
  ["M9", 29.080, 567.000],
  ["M9", 29.080, 575.000],
  ["M9", 29.080, 583.000],
  ["M9", 22.830, 567.000],
  ["M9", 22.830, 575.000],
  ["M9", 22.830, 583.000],
  ["M9", 16.580, 567.000],
  ["M9", 16.580, 575.000],
  ["M9", 16.580, 583.000],
  ["M9", 79.080, 567.000],
  ["M9", 79.080, 575.000],
  ["M9", 79.080, 583.000],
  ["M9", 72.830, 567.000],
  ["M9", 72.830, 575.000],
  ["M9", 72.830, 583.000],
  ["M9", 66.580, 567.000],
  ["M9", 66.580, 575.000],
  ["M9", 66.580, 583.000],
  ["M9", 129.080, 567.000],
  ["M9", 129.080, 575.000],
  ["M9", 129.080, 583.000],
  ["M9", 122.830, 567.000],
  ["M9", 122.830, 575.000],
  ["M9", 122.830, 583.000],
  ["M9", 116.580, 567.000],
  ["M9", 116.580, 575.000],
  ["M9", 116.580, 583.000],
  ["M9", 179.080, 567.000],
  ["M9", 179.080, 575.000],
  ["M9", 179.080, 583.000],
  ["M9", 172.830, 567.000],
  ["M9", 172.830, 575.000],
  ["M9", 172.830, 583.000],
  ["M9", 166.580, 567.000],
  ["M9", 166.580, 575.000],
  ["M9", 166.580, 583.000],
  ["M9", 229.080, 567.000],
  ["M9", 229.080, 575.000],
  ["M9", 229.080, 583.000],
  ["M9", 222.830, 567.000],
  ["M9", 222.830, 575.000],
  ["M9", 222.830, 583.000],
  ["M9", 216.580, 567.000],
  ["M9", 216.580, 575.000],
  ["M9", 216.580, 583.000],
  ["M9", 279.080, 567.000],
  ["M9", 279.080, 575.000],
  ["M9", 279.080, 583.000],
  ["M9", 272.830, 567.000],
  ["M9", 272.830, 575.000],
  ["M9", 272.830, 583.000],
  ["M9", 266.580, 567.000],
  ["M9", 266.580, 575.000],
  ["M9", 266.580, 583.000],
  ["M9", 329.080, 567.000],
  ["M9", 329.080, 575.000],
  ["M9", 329.080, 583.000],
  ["M9", 322.830, 567.000],
  ["M9", 322.830, 575.000],
  ["M9", 322.830, 583.000],
  ["M9", 316.580, 567.000],
  ["M9", 316.580, 575.000],
  ["M9", 316.580, 583.000],
  ["M9", 379.080, 567.000],
  ["M9", 379.080, 575.000],
  ["M9", 379.080, 583.000],
  ["M9", 372.830, 567.000],
  ["M9", 372.830, 575.000],
  ["M9", 372.830, 583.000],
  ["M9", 366.580, 567.000],
  ["M9", 366.580, 575.000],
  ["M9", 366.580, 583.000],
]
sources.VSS = [
  ["M9", 57.205, 42.000],
  ["M9", 57.205, 50.000],
  ["M9", 57.205, 58.000],
  ["M9", 50.955, 42.000],
  ["M9", 50.955, 50.000],
  ["M9", 50.955, 58.000],
  ["M9", 44.705, 42.000],
  ["M9", 44.705, 50.000],
  ["M9", 44.705, 58.000],
  ["M9", 107.205, 42.000],
  ["M9", 107.205, 50.000],
  ["M9", 107.205, 58.000],
  ["M9", 100.955, 42.000],
  ["M9", 100.955, 50.000],
  ["M9", 100.955, 58.000],
  ["M9", 94.705, 42.000],
  ["M9", 94.705, 50.000],
  ["M9", 94.705, 58.000],
  ["M9", 157.205, 42.000],
  ["M9", 157.205, 50.000],
  ["M9", 157.205, 58.000],
  ["M9", 150.955, 42.000],
  ["M9", 150.955, 50.000],
  ["M9", 150.955, 58.000],
  ["M9", 144.705, 42.000],
  ["M9", 144.705, 50.000],
  ["M9", 144.705, 58.000],
  ["M9", 207.205, 42.000],
  ["M9", 207.205, 50.000],
  ["M9", 207.205, 58.000],
  ["M9", 200.955, 42.000],
  ["M9", 200.955, 50.000],
  ["M9", 200.955, 58.000],
  ["M9", 194.705, 42.000],
  ["M9", 194.705, 50.000],
  ["M9", 194.705, 58.000],
  ["M9", 257.205, 42.000],
  ["M9", 257.205, 50.000],
  ["M9", 257.205, 58.000],
  ["M9", 250.955, 42.000],
  ["M9", 250.955, 50.000],
  ["M9", 250.955, 58.000],
  ["M9", 244.705, 42.000],
  ["M9", 244.705, 50.000],
  ["M9", 244.705, 58.000],
  ["M9", 307.205, 42.000],
  ["M9", 307.205, 50.000],
  ["M9", 307.205, 58.000],
  ["M9", 300.955, 42.000],
  ["M9", 300.955, 50.000],
  ["M9", 300.955, 58.000],
  ["M9", 294.705, 42.000],
  ["M9", 294.705, 50.000],
  ["M9", 294.705, 58.000],
  ["M9", 357.205, 42.000],
  ["M9", 357.205, 50.000],
  ["M9", 357.205, 58.000],
  ["M9", 350.955, 42.000],
  ["M9", 350.955, 50.000],
  ["M9", 350.955, 58.000],
  ["M9", 344.705, 42.000],
  ["M9", 344.705, 50.000],
  ["M9", 344.705, 58.000],
  ["M9", 57.205, 92.000],
  ["M9", 57.205, 100.000],
  ["M9", 57.205, 108.000],
  ["M9", 50.955, 92.000],
  ["M9", 50.955, 100.000],
  ["M9", 50.955, 108.000],
  ["M9", 44.705, 92.000],
  ["M9", 44.705, 100.000],
  ["M9", 44.705, 108.000],
  ["M9", 107.205, 92.000],
  ["M9", 107.205, 100.000],
  ["M9", 107.205, 108.000],
  ["M9", 100.955, 92.000],
  ["M9", 100.955, 100.000],
  ["M9", 100.955, 108.000],
  ["M9", 94.705, 92.000],
  ["M9", 94.705, 100.000],
  ["M9", 94.705, 108.000],
  ["M9", 157.205, 92.000],
  ["M9", 157.205, 100.000],
  ["M9", 157.205, 108.000],
  ["M9", 150.955, 92.000],
  ["M9", 150.955, 100.000],
  ["M9", 150.955, 108.000],
  ["M9", 144.705, 92.000],
  ["M9", 144.705, 100.000],
  ["M9", 144.705, 108.000],
  ["M9", 207.205, 92.000],
  ["M9", 207.205, 100.000],
  ["M9", 207.205, 108.000],
  ["M9", 200.955, 92.000],
  ["M9", 200.955, 100.000],
  ["M9", 200.955, 108.000],
  ["M9", 194.705, 92.000],
  ["M9", 194.705, 100.000],
  ["M9", 194.705, 108.000],
  ["M9", 257.205, 92.000],
  ["M9", 257.205, 100.000],
  ["M9", 257.205, 108.000],
  ["M9", 250.955, 92.000],
  ["M9", 250.955, 100.000],
  ["M9", 250.955, 108.000],
  ["M9", 244.705, 92.000],
  ["M9", 244.705, 100.000],
  ["M9", 244.705, 108.000],
  ["M9", 307.205, 92.000],
  ["M9", 307.205, 100.000],
  ["M9", 307.205, 108.000],
  ["M9", 300.955, 92.000],
  ["M9", 300.955, 100.000],
  ["M9", 300.955, 108.000],
  ["M9", 294.705, 92.000],
  ["M9", 294.705, 100.000],
  ["M9", 294.705, 108.000],
  ["M9", 357.205, 92.000],
  ["M9", 357.205, 100.000],
  ["M9", 357.205, 108.000],
  ["M9", 350.955, 92.000],
  ["M9", 350.955, 100.000],
  ["M9", 350.955, 108.000],
  ["M9", 344.705, 92.000],
  ["M9", 344.705, 100.000],
  ["M9", 344.705, 108.000],
  ["M9", 57.205, 142.000],
  ["M9", 57.205, 150.000],
  ["M9", 57.205, 158.000],
  ["M9", 50.955, 142.000],
  ["M9", 50.955, 150.000],
  ["M9", 50.955, 158.000],
  ["M9", 44.705, 142.000],
  ["M9", 44.705, 150.000],
  ["M9", 44.705, 158.000],
  ["M9", 107.205, 142.000],
  ["M9", 107.205, 150.000],
  ["M9", 107.205, 158.000],
  ["M9", 100.955, 142.000],
  ["M9", 100.955, 150.000],
  ["M9", 100.955, 158.000],
  ["M9", 94.705, 142.000],
  ["M9", 94.705, 150.000],
  ["M9", 94.705, 158.000],
  ["M9", 157.205, 142.000],
  ["M9", 157.205, 150.000],
  ["M9", 157.205, 158.000],
  ["M9", 150.955, 142.000],
  ["M9", 150.955, 150.000],
  ["M9", 150.955, 158.000],
  ["M9", 144.705, 142.000],
  ["M9", 144.705, 150.000],
  ["M9", 144.705, 158.000],
  ["M9", 207.205, 142.000],
  ["M9", 207.205, 150.000],
  ["M9", 207.205, 158.000],
  ["M9", 200.955, 142.000],
  ["M9", 200.955, 150.000],
  ["M9", 200.955, 158.000],
  ["M9", 194.705, 142.000],
  ["M9", 194.705, 150.000],
  ["M9", 194.705, 158.000],
  ["M9", 257.205, 142.000],
  ["M9", 257.205, 150.000],
  ["M9", 257.205, 158.000],
  ["M9", 250.955, 142.000],
  ["M9", 250.955, 150.000],
  ["M9", 250.955, 158.000],
  ["M9", 244.705, 142.000],
  ["M9", 244.705, 150.000],
  ["M9", 244.705, 158.000],
  ["M9", 307.205, 142.000],
  ["M9", 307.205, 150.000],
  ["M9", 307.205, 158.000],
  ["M9", 300.955, 142.000],
  ["M9", 300.955, 150.000],
  ["M9", 300.955, 158.000],
  ["M9", 294.705, 142.000],
  ["M9", 294.705, 150.000],
  ["M9", 294.705, 158.000],
  ["M9", 357.205, 142.000],
  ["M9", 357.205, 150.000],
  ["M9", 357.205, 158.000],
  ["M9", 350.955, 142.000],
  ["M9", 350.955, 150.000],
  ["M9", 350.955, 158.000],
  ["M9", 344.705, 142.000],
  ["M9", 344.705, 150.000],
  ["M9", 344.705, 158.000],
  ["M9", 57.205, 192.000],
  ["M9", 57.205, 200.000],
  ["M9", 57.205, 208.000],
  ["M9", 50.955, 192.000],
  ["M9", 50.955, 200.000],
  ["M9", 50.955, 208.000],
  ["M9", 44.705, 192.000],
  ["M9", 44.705, 200.000],
  ["M9", 44.705, 208.000],
  ["M9", 107.205, 192.000],
  ["M9", 107.205, 200.000],
  ["M9", 107.205, 208.000],
  ["M9", 100.955, 192.000],
  ["M9", 100.955, 200.000],
  ["M9", 100.955, 208.000],
  ["M9", 94.705, 192.000],
  ["M9", 94.705, 200.000],
  ["M9", 94.705, 208.000],
  ["M9", 157.205, 192.000],
  ["M9", 157.205, 200.000],
  ["M9", 157.205, 208.000],
  ["M9", 150.955, 192.000],
  ["M9", 150.955, 200.000],
  ["M9", 150.955, 208.000],
  ["M9", 144.705, 192.000],
  ["M9", 144.705, 200.000],
  ["M9", 144.705, 208.000],
  ["M9", 207.205, 192.000],
  ["M9", 207.205, 200.000],
  ["M9", 207.205, 208.000],
  ["M9", 200.955, 192.000],
  ["M9", 200.955, 200.000],
  ["M9", 200.955, 208.000],
  ["M9", 194.705, 192.000],
  ["M9", 194.705, 200.000],
  ["M9", 194.705, 208.000],
  ["M9", 257.205, 192.000],
  ["M9", 257.205, 200.000],
  ["M9", 257.205, 208.000],
  ["M9", 250.955, 192.000],
  ["M9", 250.955, 200.000],
  ["M9", 250.955, 208.000],
  ["M9", 244.705, 192.000],
  ["M9", 244.705, 200.000],
  ["M9", 244.705, 208.000],
  ["M9", 307.205, 192.000],
  ["M9", 307.205, 200.000],
  ["M9", 307.205, 208.000],
  ["M9", 300.955, 192.000],
  ["M9", 300.955, 200.000],
  ["M9", 300.955, 208.000],
  ["M9", 294.705, 192.000],
  ["M9", 294.705, 200.000],
  ["M9", 294.705, 208.000],
  ["M9", 357.205, 192.000],
  ["M9", 357.205, 200.000],
  ["M9", 357.205, 208.000],
  ["M9", 350.955, 192.000],
  ["M9", 350.955, 200.000],
  ["M9", 350.955, 208.000],
  ["M9", 344.705, 192.000],
  ["M9", 344.705, 200.000],
  ["M9", 344.705, 208.000],
  ["M9", 57.205, 242.000],
  ["M9", 57.205, 250.000],
  ["M9", 57.205, 258.000],
  ["M9", 50.955, 242.000],
  ["M9", 50.955, 250.000],
  ["M9", 50.955, 258.000],
  ["M9", 44.705, 242.000],
  ["M9", 44.705, 250.000],
  ["M9", 44.705, 258.000],
  ["M9", 107.205, 242.000],
  ["M9", 107.205, 250.000],
  ["M9", 107.205, 258.000],
  ["M9", 100.955, 242.000],
  ["M9", 100.955, 250.000],
  ["M9", 100.955, 258.000],
  ["M9", 94.705, 242.000],
  ["M9", 94.705, 250.000],
  ["M9", 94.705, 258.000],
  ["M9", 157.205, 242.000],
  ["M9", 157.205, 250.000],
  ["M9", 157.205, 258.000],
  ["M9", 150.955, 242.000],
  ["M9", 150.955, 250.000],
  ["M9", 150.955, 258.000],
  ["M9", 144.705, 242.000],
  ["M9", 144.705, 250.000],
  ["M9", 144.705, 258.000],
  ["M9", 207.205, 242.000],
  ["M9", 207.205, 250.000],
  ["M9", 207.205, 258.000],
  ["M9", 200.955, 242.000],
  ["M9", 200.955, 250.000],
  ["M9", 200.955, 258.000],
  ["M9", 194.705, 242.000],
  ["M9", 194.705, 250.000],
  ["M9", 194.705, 258.000],
  ["M9", 257.205, 242.000],
  ["M9", 257.205, 250.000],
  ["M9", 257.205, 258.000],
  ["M9", 250.955, 242.000],
  ["M9", 250.955, 250.000],
  ["M9", 250.955, 258.000],
  ["M9", 244.705, 242.000],
  ["M9", 244.705, 250.000],
  ["M9", 244.705, 258.000],
  ["M9", 307.205, 242.000],
  ["M9", 307.205, 250.000],
  ["M9", 307.205, 258.000],
  ["M9", 300.955, 242.000],
  ["M9", 300.955, 250.000],
  ["M9", 300.955, 258.000],
  ["M9", 294.705, 242.000],
  ["M9", 294.705, 250.000],
  ["M9", 294.705, 258.000],
  ["M9", 357.205, 242.000],
  ["M9", 357.205, 250.000],
  ["M9", 357.205, 258.000],
  ["M9", 350.955, 242.000],
  ["M9", 350.955, 250.000],
  ["M9", 350.955, 258.000],
  ["M9", 344.705, 242.000],
  ["M9", 344.705, 250.000],
  ["M9", 344.705, 258.000],
  ["M9", 57.205, 292.000],
  ["M9", 57.205, 300.000],
  ["M9", 57.205, 308.000],
  ["M9", 50.955, 292.000],
  ["M9", 50.955, 300.000],
  ["M9", 50.955, 308.000],
  ["M9", 44.705, 292.000],
  ["M9", 44.705, 300.000],
  ["M9", 44.705, 308.000],
  ["M9", 107.205, 292.000],
  ["M9", 107.205, 300.000],
  ["M9", 107.205, 308.000],
  ["M9", 100.955, 292.000],
  ["M9", 100.955, 300.000],
  ["M9", 100.955, 308.000],
  ["M9", 94.705, 292.000],
  ["M9", 94.705, 300.000],
  ["M9", 94.705, 308.000],
  ["M9", 157.205, 292.000],
  ["M9", 157.205, 300.000],
  ["M9", 157.205, 308.000],
  ["M9", 150.955, 292.000],
  ["M9", 150.955, 300.000],
  ["M9", 150.955, 308.000],
  ["M9", 144.705, 292.000],
  ["M9", 144.705, 300.000],
  ["M9", 144.705, 308.000],
  ["M9", 207.205, 292.000],
  ["M9", 207.205, 300.000],
  ["M9", 207.205, 308.000],
  ["M9", 200.955, 292.000],
  ["M9", 200.955, 300.000],
  ["M9", 200.955, 308.000],
  ["M9", 194.705, 292.000],
  ["M9", 194.705, 300.000],
  ["M9", 194.705, 308.000],
  ["M9", 257.205, 292.000],
  ["M9", 257.205, 300.000],
  ["M9", 257.205, 308.000],
  ["M9", 250.955, 292.000],
  ["M9", 250.955, 300.000],
  ["M9", 250.955, 308.000],
  ["M9", 244.705, 292.000],
  ["M9", 244.705, 300.000],
  ["M9", 244.705, 308.000],
  ["M9", 307.205, 292.000],
  ["M9", 307.205, 300.000],
  ["M9", 307.205, 308.000],
  ["M9", 300.955, 292.000],
  ["M9", 300.955, 300.000],
  ["M9", 300.955, 308.000],
  ["M9", 294.705, 292.000],
  ["M9", 294.705, 300.000],
  ["M9", 294.705, 308.000],
  ["M9", 357.205, 292.000],
  ["M9", 357.205, 300.000],
  ["M9", 357.205, 308.000],
  ["M9", 350.955, 292.000],
  ["M9", 350.955, 300.000],
  ["M9", 350.955, 308.000],
  ["M9", 344.705, 292.000],
  ["M9", 344.705, 300.000],
  ["M9", 344.705, 308.000],
  ["M9", 57.205, 342.000],
  ["M9", 57.205, 350.000],
  ["M9", 57.205, 358.000],
  ["M9", 50.955, 342.000],
  ["M9", 50.955, 350.000],
  ["M9", 50.955, 358.000],
  ["M9", 44.705, 342.000],
  ["M9", 44.705, 350.000],
  ["M9", 44.705, 358.000],
  ["M9", 107.205, 342.000],
  ["M9", 107.205, 350.000],
  ["M9", 107.205, 358.000],
  ["M9", 100.955, 342.000],
  ["M9", 100.955, 350.000],
  ["M9", 100.955, 358.000],
  ["M9", 94.705, 342.000],
  ["M9", 94.705, 350.000],
  ["M9", 94.705, 358.000],
  ["M9", 157.205, 342.000],
  ["M9", 157.205, 350.000],
  ["M9", 157.205, 358.000],
  ["M9", 150.955, 342.000],
  ["M9", 150.955, 350.000],
  ["M9", 150.955, 358.000],
  ["M9", 144.705, 342.000],
  ["M9", 144.705, 350.000],
  ["M9", 144.705, 358.000],
  ["M9", 207.205, 342.000],
  ["M9", 207.205, 350.000],
  ["M9", 207.205, 358.000],
  ["M9", 200.955, 342.000],
  ["M9", 200.955, 350.000],
  ["M9", 200.955, 358.000],
  ["M9", 194.705, 342.000],
  ["M9", 194.705, 350.000],
  ["M9", 194.705, 358.000],
  ["M9", 257.205, 342.000],
  ["M9", 257.205, 350.000],
  ["M9", 257.205, 358.000],
  ["M9", 250.955, 342.000],
  ["M9", 250.955, 350.000],
  ["M9", 250.955, 358.000],
  ["M9", 244.705, 342.000],
  ["M9", 244.705, 350.000],
  ["M9", 244.705, 358.000],
  ["M9", 307.205, 342.000],
  ["M9", 307.205, 350.000],
  ["M9", 307.205, 358.000],
  ["M9", 300.955, 342.000],
  ["M9", 300.955, 350.000],
  ["M9", 300.955, 358.000],
  ["M9", 294.705, 342.000],
  ["M9", 294.705, 350.000],
  ["M9", 294.705, 358.000],
  ["M9", 357.205, 342.000],
  ["M9", 357.205, 350.000],
  ["M9", 357.205, 358.000],
  ["M9", 350.955, 342.000],
  ["M9", 350.955, 350.000],
  ["M9", 350.955, 358.000],
  ["M9", 344.705, 342.000],
  ["M9", 344.705, 350.000],
  ["M9", 344.705, 358.000],
  ["M9", 57.205, 392.000],
  ["M9", 57.205, 400.000],
  ["M9", 57.205, 408.000],
  ["M9", 50.955, 392.000],
  ["M9", 50.955, 400.000],
  ["M9", 50.955, 408.000],
  ["M9", 44.705, 392.000],
  ["M9", 44.705, 400.000],
  ["M9", 44.705, 408.000],
  ["M9", 107.205, 392.000],
  ["M9", 107.205, 400.000],
  ["M9", 107.205, 408.000],
  ["M9", 100.955, 392.000],
  ["M9", 100.955, 400.000],
  ["M9", 100.955, 408.000],
  ["M9", 94.705, 392.000],
  ["M9", 94.705, 400.000],
  ["M9", 94.705, 408.000],
  ["M9", 157.205, 392.000],
  ["M9", 157.205, 400.000],
  ["M9", 157.205, 408.000],
  ["M9", 150.955, 392.000],
  ["M9", 150.955, 400.000],
  ["M9", 150.955, 408.000],
  ["M9", 144.705, 392.000],
  ["M9", 144.705, 400.000],
  ["M9", 144.705, 408.000],
  ["M9", 207.205, 392.000],
  ["M9", 207.205, 400.000],
  ["M9", 207.205, 408.000],
  ["M9", 200.955, 392.000],
  ["M9", 200.955, 400.000],
  ["M9", 200.955, 408.000],
  ["M9", 194.705, 392.000],
  ["M9", 194.705, 400.000],
  ["M9", 194.705, 408.000],
  ["M9", 257.205, 392.000],
  ["M9", 257.205, 400.000],
  ["M9", 257.205, 408.000],
  ["M9", 250.955, 392.000],
  ["M9", 250.955, 400.000],
  ["M9", 250.955, 408.000],
  ["M9", 244.705, 392.000],
  ["M9", 244.705, 400.000],
  ["M9", 244.705, 408.000],
  ["M9", 307.205, 392.000],
  ["M9", 307.205, 400.000],
  ["M9", 307.205, 408.000],
  ["M9", 300.955, 392.000],
  ["M9", 300.955, 400.000],
  ["M9", 300.955, 408.000],
  ["M9", 294.705, 392.000],
  ["M9", 294.705, 400.000],
  ["M9", 294.705, 408.000],
  ["M9", 357.205, 392.000],
  ["M9", 357.205, 400.000],
  ["M9", 357.205, 408.000],
  ["M9", 350.955, 392.000],
  ["M9", 350.955, 400.000],
  ["M9", 350.955, 408.000],
  ["M9", 344.705, 392.000],
  ["M9", 344.705, 400.000],
  ["M9", 344.705, 408.000],
  ["M9", 57.205, 442.000],
  ["M9", 57.205, 450.000],
  ["M9", 57.205, 458.000],
  ["M9", 50.955, 442.000],
  ["M9", 50.955, 450.000],
  ["M9", 50.955, 458.000],
  ["M9", 44.705, 442.000],
  ["M9", 44.705, 450.000],
  ["M9", 44.705, 458.000],
  ["M9", 107.205, 442.000],
  ["M9", 107.205, 450.000],
  ["M9", 107.205, 458.000],
  ["M9", 100.955, 442.000],
  ["M9", 100.955, 450.000],
  ["M9", 100.955, 458.000],
  ["M9", 94.705, 442.000],
  ["M9", 94.705, 450.000],
  ["M9", 94.705, 458.000],
  ["M9", 157.205, 442.000],
  ["M9", 157.205, 450.000],
  ["M9", 157.205, 458.000],
  ["M9", 150.955, 442.000],
  ["M9", 150.955, 450.000],
  ["M9", 150.955, 458.000],
  ["M9", 144.705, 442.000],
  ["M9", 144.705, 450.000],
  ["M9", 144.705, 458.000],
  ["M9", 207.205, 442.000],
  ["M9", 207.205, 450.000],
  ["M9", 207.205, 458.000],
  ["M9", 200.955, 442.000],
  ["M9", 200.955, 450.000],
  ["M9", 200.955, 458.000],
  ["M9", 194.705, 442.000],
  ["M9", 194.705, 450.000],
  ["M9", 194.705, 458.000],
  ["M9", 257.205, 442.000],
  ["M9", 257.205, 450.000],
  ["M9", 257.205, 458.000],
  ["M9", 250.955, 442.000],
  ["M9", 250.955, 450.000],
  ["M9", 250.955, 458.000],
  ["M9", 244.705, 442.000],
  ["M9", 244.705, 450.000],
  ["M9", 244.705, 458.000],
  ["M9", 307.205, 442.000],
  ["M9", 307.205, 450.000],
  ["M9", 307.205, 458.000],
  ["M9", 300.955, 442.000],
  ["M9", 300.955, 450.000],
  ["M9", 300.955, 458.000],
  ["M9", 294.705, 442.000],
  ["M9", 294.705, 450.000],
  ["M9", 294.705, 458.000],
  ["M9", 357.205, 442.000],
  ["M9", 357.205, 450.000],
  ["M9", 357.205, 458.000],
  ["M9", 350.955, 442.000],
  ["M9", 350.955, 450.000],
  ["M9", 350.955, 458.000],
  ["M9", 344.705, 442.000],
  ["M9", 344.705, 450.000],
  ["M9", 344.705, 458.000],
  ["M9", 57.205, 492.000],
  ["M9", 57.205, 500.000],
  ["M9", 57.205, 508.000],
  ["M9", 50.955, 492.000],
  ["M9", 50.955, 500.000],
  ["M9", 50.955, 508.000],
  ["M9", 44.705, 492.000],
  ["M9", 44.705, 500.000],
  ["M9", 44.705, 508.000],
  ["M9", 107.205, 492.000],
  ["M9", 107.205, 500.000],
  ["M9", 107.205, 508.000],
  ["M9", 100.955, 492.000],
  ["M9", 100.955, 500.000],
  ["M9", 100.955, 508.000],
  ["M9", 94.705, 492.000],
  ["M9", 94.705, 500.000],
  ["M9", 94.705, 508.000],
  ["M9", 157.205, 492.000],
  ["M9", 157.205, 500.000],
  ["M9", 157.205, 508.000],
  ["M9", 150.955, 492.000],
  ["M9", 150.955, 500.000],
  ["M9", 150.955, 508.000],
  ["M9", 144.705, 492.000],
  ["M9", 144.705, 500.000],
  ["M9", 144.705, 508.000],
  ["M9", 207.205, 492.000],
  ["M9", 207.205, 500.000],
  ["M9", 207.205, 508.000],
  ["M9", 200.955, 492.000],
  ["M9", 200.955, 500.000],
  ["M9", 200.955, 508.000],
  ["M9", 194.705, 492.000],
  ["M9", 194.705, 500.000],
  ["M9", 194.705, 508.000],
  ["M9", 257.205, 492.000],
  ["M9", 257.205, 500.000],
  ["M9", 257.205, 508.000],
  ["M9", 250.955, 492.000],
  ["M9", 250.955, 500.000],
  ["M9", 250.955, 508.000],
  ["M9", 244.705, 492.000],
  ["M9", 244.705, 500.000],
  ["M9", 244.705, 508.000],
  ["M9", 307.205, 492.000],
  ["M9", 307.205, 500.000],
  ["M9", 307.205, 508.000],
  ["M9", 300.955, 492.000],
  ["M9", 300.955, 500.000],
  ["M9", 300.955, 508.000],
  ["M9", 294.705, 492.000],
  ["M9", 294.705, 500.000],
  ["M9", 294.705, 508.000],
  ["M9", 357.205, 492.000],
  ["M9", 357.205, 500.000],
  ["M9", 357.205, 508.000],
  ["M9", 350.955, 492.000],
  ["M9", 350.955, 500.000],
  ["M9", 350.955, 508.000],
  ["M9", 344.705, 492.000],
  ["M9", 344.705, 500.000],
  ["M9", 344.705, 508.000],
  ["M9", 57.205, 542.000],
  ["M9", 57.205, 550.000],
  ["M9", 57.205, 558.000],
  ["M9", 50.955, 542.000],
  ["M9", 50.955, 550.000],
  ["M9", 50.955, 558.000],
  ["M9", 44.705, 542.000],
  ["M9", 44.705, 550.000],
  ["M9", 44.705, 558.000],
  ["M9", 107.205, 542.000],
  ["M9", 107.205, 550.000],
  ["M9", 107.205, 558.000],
  ["M9", 100.955, 542.000],
  ["M9", 100.955, 550.000],
  ["M9", 100.955, 558.000],
  ["M9", 94.705, 542.000],
  ["M9", 94.705, 550.000],
  ["M9", 94.705, 558.000],
  ["M9", 157.205, 542.000],
  ["M9", 157.205, 550.000],
  ["M9", 157.205, 558.000],
  ["M9", 150.955, 542.000],
  ["M9", 150.955, 550.000],
  ["M9", 150.955, 558.000],
  ["M9", 144.705, 542.000],
  ["M9", 144.705, 550.000],
  ["M9", 144.705, 558.000],
  ["M9", 207.205, 542.000],
  ["M9", 207.205, 550.000],
  ["M9", 207.205, 558.000],
  ["M9", 200.955, 542.000],
  ["M9", 200.955, 550.000],
  ["M9", 200.955, 558.000],
  ["M9", 194.705, 542.000],
  ["M9", 194.705, 550.000],
  ["M9", 194.705, 558.000],
  ["M9", 257.205, 542.000],
  ["M9", 257.205, 550.000],
  ["M9", 257.205, 558.000],
  ["M9", 250.955, 542.000],
  ["M9", 250.955, 550.000],
  ["M9", 250.955, 558.000],
  ["M9", 244.705, 542.000],
  ["M9", 244.705, 550.000],
  ["M9", 244.705, 558.000],
  ["M9", 307.205, 542.000],
  ["M9", 307.205, 550.000],
  ["M9", 307.205, 558.000],
  ["M9", 300.955, 542.000],
  ["M9", 300.955, 550.000],
  ["M9", 300.955, 558.000],
  ["M9", 294.705, 542.000],
  ["M9", 294.705, 550.000],
  ["M9", 294.705, 558.000],
  ["M9", 357.205, 542.000],
  ["M9", 357.205, 550.000],
  ["M9", 357.205, 558.000],
  ["M9", 350.955, 542.000],
  ["M9", 350.955, 550.000],
  ["M9", 350.955, 558.000],
  ["M9", 344.705, 542.000],
  ["M9", 344.705, 550.000],
  ["M9", 344.705, 558.000],
]
# <<< end of bump feed points
