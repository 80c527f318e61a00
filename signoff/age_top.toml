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
  ["M9", 16.580, 17.000],
  ["M9", 16.580, 25.000],
  ["M9", 16.580, 33.000],
  ["M9", 79.080, 17.000],
  ["M9", 79.080, 25.000],
  ["M9", 79.080, 33.000],
  ["M9", 66.580, 17.000],
  ["M9", 66.580, 25.000],
  ["M9", 66.580, 33.000],
  ["M9", 129.080, 17.000],
  ["M9", 129.080, 25.000],
  ["M9", 129.080, 33.000],
  ["M9", 116.580, 17.000],
  ["M9", 116.580, 25.000],
  ["M9", 116.580, 33.000],
  ["M9", 179.080, 17.000],
  ["M9", 179.080, 25.000],
  ["M9", 179.080, 33.000],
  ["M9", 166.580, 17.000],
  ["M9", 166.580, 25.000],
  ["M9", 166.580, 33.000],
  ["M9", 229.080, 17.000],
  ["M9", 229.080, 25.000],
  ["M9", 229.080, 33.000],
  ["M9", 216.580, 17.000],
  ["M9", 216.580, 25.000],
  ["M9", 216.580, 33.000],
  ["M9", 279.080, 17.000],
  ["M9", 279.080, 25.000],
  ["M9", 279.080, 33.000],
  ["M9", 266.580, 17.000],
  ["M9", 266.580, 25.000],
  ["M9", 266.580, 33.000],
  ["M9", 329.080, 17.000],
  ["M9", 329.080, 25.000],
  ["M9", 329.080, 33.000],
  ["M9", 316.580, 17.000],
  ["M9", 316.580, 25.000],
  ["M9", 316.580, 33.000],
  ["M9", 379.080, 17.000],
  ["M9", 379.080, 25.000],
  ["M9", 379.080, 33.000],
  ["M9", 366.580, 17.000],
  ["M9", 366.580, 25.000],
  ["M9", 366.580, 33.000],
  ["M9", 29.080, 67.000],
  ["M9", 29.080, 75.000],
  ["M9", 29.080, 83.000],
  ["M9", 16.580, 67.000],
  ["M9", 16.580, 75.000],
  ["M9", 16.580, 83.000],
  ["M9", 79.080, 67.000],
  ["M9", 79.080, 75.000],
  ["M9", 79.080, 83.000],
  ["M9", 66.580, 67.000],
  ["M9", 66.580, 75.000],
  ["M9", 66.580, 83.000],
  ["M9", 129.080, 67.000],
  ["M9", 129.080, 75.000],
  ["M9", 129.080, 83.000],
  ["M9", 116.580, 67.000],
  ["M9", 116.580, 75.000],
  ["M9", 116.580, 83.000],
  ["M9", 179.080, 67.000],
  ["M9", 179.080, 75.000],
  ["M9", 179.080, 83.000],
  ["M9", 166.580, 67.000],
  ["M9", 166.580, 75.000],
  ["M9", 166.580, 83.000],
  ["M9", 229.080, 67.000],
  ["M9", 229.080, 75.000],
  ["M9", 229.080, 83.000],
  ["M9", 216.580, 67.000],
  ["M9", 216.580, 75.000],
  ["M9", 216.580, 83.000],
  ["M9", 279.080, 67.000],
  ["M9", 279.080, 75.000],
  ["M9", 279.080, 83.000],
  ["M9", 266.580, 67.000],
  ["M9", 266.580, 75.000],
  ["M9", 266.580, 83.000],
  ["M9", 329.080, 67.000],
  ["M9", 329.080, 75.000],
  ["M9", 329.080, 83.000],
  ["M9", 316.580, 67.000],
  ["M9", 316.580, 75.000],
  ["M9", 316.580, 83.000],
  ["M9", 379.080, 67.000],
  ["M9", 379.080, 75.000],
  ["M9", 379.080, 83.000],
  ["M9", 366.580, 67.000],
  ["M9", 366.580, 75.000],
  ["M9", 366.580, 83.000],
  ["M9", 29.080, 117.000],
  ["M9", 29.080, 125.000],
  ["M9", 29.080, 133.000],
  ["M9", 16.580, 117.000],
  ["M9", 16.580, 125.000],
  ["M9", 16.580, 133.000],
  ["M9", 79.080, 117.000],
  ["M9", 79.080, 125.000],
  ["M9", 79.080, 133.000],
  ["M9", 66.580, 117.000],
  ["M9", 66.580, 125.000],
  ["M9", 66.580, 133.000],
  ["M9", 129.080, 117.000],
  ["M9", 129.080, 125.000],
  ["M9", 129.080, 133.000],
  ["M9", 116.580, 117.000],
  ["M9", 116.580, 125.000],
  ["M9", 116.580, 133.000],
  ["M9", 179.080, 117.000],
  ["M9", 179.080, 125.000],
  ["M9", 179.080, 133.000],
  ["M9", 166.580, 117.000],
  ["M9", 166.580, 125.000],
  ["M9", 166.580, 133.000],
  ["M9", 229.080, 117.000],
  ["M9", 229.080, 125.000],
  ["M9", 229.080, 133.000],
  ["M9", 216.580, 117.000],
  ["M9", 216.580, 125.000],
  ["M9", 216.580, 133.000],
  ["M9", 279.080, 117.000],
  ["M9", 279.080, 125.000],
  ["M9", 279.080, 133.000],
  ["M9", 266.580, 117.000],
  ["M9", 266.580, 125.000],
  ["M9", 266.580, 133.000],
  ["M9", 329.080, 117.000],
  ["M9", 329.080, 125.000],
  ["M9", 329.080, 133.000],
  ["M9", 316.580, 117.000],
  ["M9", 316.580, 125.000],
  ["M9", 316.580, 133.000],
  ["M9", 379.080, 117.000],
  ["M9", 379.080, 125.000],
  ["M9", 379.080, 133.000],
  ["M9", 366.580, 117.000],
  ["M9", 366.580, 125.000],
  ["M9", 366.580, 133.000],
  ["M9", 29.080, 167.000],
  ["M9", 29.080, 175.000],
  ["M9", 29.080, 183.000],
  ["M9", 16.580, 167.000],
  ["M9", 16.580, 175.000],
  ["M9", 16.580, 183.000],
  ["M9", 79.080, 167.000],
  ["M9", 79.080, 175.000],
  ["M9", 79.080, 183.000],
  ["M9", 66.580, 167.000],
  ["M9", 66.580, 175.000],
  ["M9", 66.580, 183.000],
  ["M9", 129.080, 167.000],
  ["M9", 129.080, 175.000],
  ["M9", 129.080, 183.000],
  ["M9", 116.580, 167.000],
  ["M9", 116.580, 175.000],
  ["M9", 116.580, 183.000],
  ["M9", 179.080, 167.000],
  ["M9", 179.080, 175.000],
  ["M9", 179.080, 183.000],
  ["M9", 166.580, 167.000],
  ["M9", 166.580, 175.000],
  ["M9", 166.580, 183.000],
  ["M9", 229.080, 167.000],
  ["M9", 229.080, 175.000],
  ["M9", 229.080, 183.000],
  ["M9", 216.580, 167.000],
  ["M9", 216.580, 175.000],
  ["M9", 216.580, 183.000],
  ["M9", 279.080, 167.000],
  ["M9", 279.080, 175.000],
  ["M9", 279.080, 183.000],
  ["M9", 266.580, 167.000],
  ["M9", 266.580, 175.000],
  ["M9", 266.580, 183.000],
  ["M9", 329.080, 167.000],
  ["M9", 329.080, 175.000],
  ["M9", 329.080, 183.000],
  ["M9", 316.580, 167.000],
  ["M9", 316.580, 175.000],
  ["M9", 316.580, 183.000],
  ["M9", 379.080, 167.000],
  ["M9", 379.080, 175.000],
  ["M9", 379.080, 183.000],
  ["M9", 366.580, 167.000],
  ["M9", 366.580, 175.000],
  ["M9", 366.580, 183.000],
  ["M9", 29.080, 217.000],
  ["M9", 29.080, 225.000],
  ["M9", 29.080, 233.000],
  ["M9", 16.580, 217.000],
  ["M9", 16.580, 225.000],
  ["M9", 16.580, 233.000],
  ["M9", 79.080, 217.000],
  ["M9", 79.080, 225.000],
  ["M9", 79.080, 233.000],
  ["M9", 66.580, 217.000],
  ["M9", 66.580, 225.000],
  ["M9", 66.580, 233.000],
  ["M9", 129.080, 217.000],
  ["M9", 129.080, 225.000],
  ["M9", 129.080, 233.000],
  ["M9", 116.580, 217.000],
  ["M9", 116.580, 225.000],
  ["M9", 116.580, 233.000],
  ["M9", 179.080, 217.000],
  ["M9", 179.080, 225.000],
  ["M9", 179.080, 233.000],
  ["M9", 166.580, 217.000],
  ["M9", 166.580, 225.000],
  ["M9", 166.580, 233.000],
  ["M9", 229.080, 217.000],
  ["M9", 229.080, 225.000],
  ["M9", 229.080, 233.000],
  ["M9", 216.580, 217.000],
  ["M9", 216.580, 225.000],
  ["M9", 216.580, 233.000],
  ["M9", 279.080, 217.000],
  ["M9", 279.080, 225.000],
  ["M9", 279.080, 233.000],
  ["M9", 266.580, 217.000],
  ["M9", 266.580, 225.000],
  ["M9", 266.580, 233.000],
  ["M9", 329.080, 217.000],
  ["M9", 329.080, 225.000],
  ["M9", 329.080, 233.000],
  ["M9", 316.580, 217.000],
  ["M9", 316.580, 225.000],
  ["M9", 316.580, 233.000],
  ["M9", 379.080, 217.000],
  ["M9", 379.080, 225.000],
  ["M9", 379.080, 233.000],
  ["M9", 366.580, 217.000],
  ["M9", 366.580, 225.000],
  ["M9", 366.580, 233.000],
  ["M9", 29.080, 267.000],
  ["M9", 29.080, 275.000],
  ["M9", 29.080, 283.000],
  ["M9", 16.580, 267.000],
  ["M9", 16.580, 275.000],
  ["M9", 16.580, 283.000],
  ["M9", 79.080, 267.000],
  ["M9", 79.080, 275.000],
  ["M9", 79.080, 283.000],
  ["M9", 66.580, 267.000],
  ["M9", 66.580, 275.000],
  ["M9", 66.580, 283.000],
  ["M9", 129.080, 267.000],
  ["M9", 129.080, 275.000],
  ["M9", 129.080, 283.000],
  ["M9", 116.580, 267.000],
  ["M9", 116.580, 275.000],
  ["M9", 116.580, 283.000],
  ["M9", 179.080, 267.000],
  ["M9", 179.080, 275.000],
  ["M9", 179.080, 283.000],
  ["M9", 166.580, 267.000],
  ["M9", 166.580, 275.000],
  ["M9", 166.580, 283.000],
  ["M9", 229.080, 267.000],
  ["M9", 229.080, 275.000],
  ["M9", 229.080, 283.000],
  ["M9", 216.580, 267.000],
  ["M9", 216.580, 275.000],
  ["M9", 216.580, 283.000],
  ["M9", 279.080, 267.000],
  ["M9", 279.080, 275.000],
  ["M9", 279.080, 283.000],
  ["M9", 266.580, 267.000],
  ["M9", 266.580, 275.000],
  ["M9", 266.580, 283.000],
  ["M9", 329.080, 267.000],
  ["M9", 329.080, 275.000],
  ["M9", 329.080, 283.000],
  ["M9", 316.580, 267.000],
  ["M9", 316.580, 275.000],
  ["M9", 316.580, 283.000],
  ["M9", 379.080, 267.000],
  ["M9", 379.080, 275.000],
  ["M9", 379.080, 283.000],
  ["M9", 366.580, 267.000],
  ["M9", 366.580, 275.000],
  ["M9", 366.580, 283.000],
  ["M9", 29.080, 317.000],
  ["M9", 29.080, 325.000],
  ["M9", 29.080, 333.000],
  ["M9", 16.580, 317.000],
  ["M9", 16.580, 325.000],
  ["M9", 16.580, 333.000],
  ["M9", 79.080, 317.000],
  ["M9", 79.080, 325.000],
  ["M9", 79.080, 333.000],
  ["M9", 66.580, 317.000],
  ["M9", 66.580, 325.000],
  ["M9", 66.580, 333.000],
  ["M9", 129.080, 317.000],
  ["M9", 129.080, 325.000],
  ["M9", 129.080, 333.000],
  ["M9", 116.580, 317.000],
  ["M9", 116.580, 325.000],
  ["M9", 116.580, 333.000],
  ["M9", 179.080, 317.000],
  ["M9", 179.080, 325.000],
  ["M9", 179.080, 333.000],
  ["M9", 166.580, 317.000],
  ["M9", 166.580, 325.000],
  ["M9", 166.580, 333.000],
  ["M9", 229.080, 317.000],
  ["M9", 229.080, 325.000],
  ["M9", 229.080, 333.000],
  ["M9", 216.580, 317.000],
  ["M9", 216.580, 325.000],
  ["M9", 216.580, 333.000],
  ["M9", 279.080, 317.000],
  ["M9", 279.080, 325.000],
  ["M9", 279.080, 333.000],
  ["M9", 266.580, 317.000],
  ["M9", 266.580, 325.000],
  ["M9", 266.580, 333.000],
  ["M9", 329.080, 317.000],
  ["M9", 329.080, 325.000],
  ["M9", 329.080, 333.000],
  ["M9", 316.580, 317.000],
  ["M9", 316.580, 325.000],
  ["M9", 316.580, 333.000],
  ["M9", 379.080, 317.000],
  ["M9", 379.080, 325.000],
  ["M9", 379.080, 333.000],
  ["M9", 366.580, 317.000],
  ["M9", 366.580, 325.000],
  ["M9", 366.580, 333.000],
  ["M9", 29.080, 367.000],
  ["M9", 29.080, 375.000],
  ["M9", 29.080, 383.000],
  ["M9", 16.580, 367.000],
  ["M9", 16.580, 375.000],
  ["M9", 16.580, 383.000],
  ["M9", 79.080, 367.000],
  ["M9", 79.080, 375.000],
  ["M9", 79.080, 383.000],
  ["M9", 66.580, 367.000],
  ["M9", 66.580, 375.000],
  ["M9", 66.580, 383.000],
  ["M9", 129.080, 367.000],
  ["M9", 129.080, 375.000],
  ["M9", 129.080, 383.000],
  ["M9", 116.580, 367.000],
  ["M9", 116.580, 375.000],
  ["M9", 116.580, 383.000],
  ["M9", 179.080, 367.000],
  ["M9", 179.080, 375.000],
  ["M9", 179.080, 383.000],
  ["M9", 166.580, 367.000],
  ["M9", 166.580, 375.000],
  ["M9", 166.580, 383.000],
  ["M9", 229.080, 367.000],
  ["M9", 229.080, 375.000],
  ["M9", 229.080, 383.000],
  ["M9", 216.580, 367.000],
  ["M9", 216.580, 375.000],
  ["M9", 216.580, 383.000],
  ["M9", 279.080, 367.000],
  ["M9", 279.080, 375.000],
  ["M9", 279.080, 383.000],
  ["M9", 266.580, 367.000],
  ["M9", 266.580, 375.000],
  ["M9", 266.580, 383.000],
  ["M9", 329.080, 367.000],
  ["M9", 329.080, 375.000],
  ["M9", 329.080, 383.000],
  ["M9", 316.580, 367.000],
  ["M9", 316.580, 375.000],
  ["M9", 316.580, 383.000],
  ["M9", 379.080, 367.000],
  ["M9", 379.080, 375.000],
  ["M9", 379.080, 383.000],
  ["M9", 366.580, 367.000],
  ["M9", 366.580, 375.000],
  ["M9", 366.580, 383.000],
  ["M9", 29.080, 417.000],
  ["M9", 29.080, 425.000],
  ["M9", 29.080, 433.000],
  ["M9", 16.580, 417.000],
  ["M9", 16.580, 425.000],
  ["M9", 16.580, 433.000],
  ["M9", 79.080, 417.000],
  ["M9", 79.080, 425.000],
  ["M9", 79.080, 433.000],
  ["M9", 66.580, 417.000],
  ["M9", 66.580, 425.000],
  ["M9", 66.580, 433.000],
  ["M9", 129.080, 417.000],
  ["M9", 129.080, 425.000],
  ["M9", 129.080, 433.000],
  ["M9", 116.580, 417.000],
  ["M9", 116.580, 425.000],
  ["M9", 116.580, 433.000],
  ["M9", 179.080, 417.000],
  ["M9", 179.080, 425.000],
  ["M9", 179.080, 433.000],
  ["M9", 166.580, 417.000],
  ["M9", 166.580, 425.000],
  ["M9", 166.580, 433.000],
  ["M9", 229.080, 417.000],
  ["M9", 229.080, 425.000],
  ["M9", 229.080, 433.000],
  ["M9", 216.580, 417.000],
  ["M9", 216.580, 425.000],
  ["M9", 216.580, 433.000],
  ["M9", 279.080, 417.000],
  ["M9", 279.080, 425.000],
  ["M9", 279.080, 433.000],
  ["M9", 266.580, 417.000],
  ["M9", 266.580, 425.000],
  ["M9", 266.580, 433.000],
  ["M9", 329.080, 417.000],
  ["M9", 329.080, 425.000],
  ["M9", 329.080, 433.000],
  ["M9", 316.580, 417.000],
  ["M9", 316.580, 425.000],
  ["M9", 316.580, 433.000],
  ["M9", 379.080, 417.000],
  ["M9", 379.080, 425.000],
  ["M9", 379.080, 433.000],
  ["M9", 366.580, 417.000],
  ["M9", 366.580, 425.000],
  ["M9", 366.580, 433.000],
  ["M9", 29.080, 467.000],
  ["M9", 29.080, 475.000],
  ["M9", 29.080, 483.000],
  ["M9", 16.580, 467.000],
  ["M9", 16.580, 475.000],
  ["M9", 16.580, 483.000],
  ["M9", 79.080, 467.000],
  ["M9", 79.080, 475.000],
  ["M9", 79.080, 483.000],
  ["M9", 66.580, 467.000],
  ["M9", 66.580, 475.000],
  ["M9", 66.580, 483.000],
  ["M9", 129.080, 467.000],
  ["M9", 129.080, 475.000],
  ["M9", 129.080, 483.000],
  ["M9", 116.580, 467.000],
  ["M9", 116.580, 475.000],
  ["M9", 116.580, 483.000],
  ["M9", 179.080, 467.000],
  ["M9", 179.080, 475.000],
  ["M9", 179.080, 483.000],
  ["M9", 166.580, 467.000],
  ["M9", 166.580, 475.000],
  ["M9", 166.580, 483.000],
  ["M9", 229.080, 467.000],
  ["M9", 229.080, 475.000],
  ["M9", 229.080, 483.000],
  ["M9", 216.580, 467.000],
  ["M9", 216.580, 475.000],
  ["M9", 216.580, 483.000],
  ["M9", 279.080, 467.000],
  ["M9", 279.080, 475.000],
  ["M9", 279.080, 483.000],
  ["M9", 266.580, 467.000],
  ["M9", 266.580, 475.000],
  ["M9", 266.580, 483.000],
  ["M9", 329.080, 467.000],
  ["M9", 329.080, 475.000],
  ["M9", 329.080, 483.000],
  ["M9", 316.580, 467.000],
  ["M9", 316.580, 475.000],
  ["M9", 316.580, 483.000],
  ["M9", 379.080, 467.000],
  ["M9", 379.080, 475.000],
  ["M9", 379.080, 483.000],
  ["M9", 366.580, 467.000],
  ["M9", 366.580, 475.000],
  ["M9", 366.580, 483.000],
  ["M9", 29.080, 517.000],
  ["M9", 29.080, 525.000],
  ["M9", 29.080, 533.000],
  ["M9", 16.580, 517.000],
  ["M9", 16.580, 525.000],
  ["M9", 16.580, 533.000],
  ["M9", 79.080, 517.000],
  ["M9", 79.080, 525.000],
  ["M9", 79.080, 533.000],
  ["M9", 66.580, 517.000],
  ["M9", 66.580, 525.000],
  ["M9", 66.580, 533.000],
  ["M9", 129.080, 517.000],
  ["M9", 129.080, 525.000],
  ["M9", 129.080, 533.000],
  ["M9", 116.580, 517.000],
  ["M9", 116.580, 525.000],
  ["M9", 116.580, 533.000],
  ["M9", 179.080, 517.000],
  ["M9", 179.080, 525.000],
  ["M9", 179.080, 533.000],
  ["M9", 166.580, 517.000],
  ["M9", 166.580, 525.000],
  ["M9", 166.580, 533.000],
  ["M9", 229.080, 517.000],
  ["M9", 229.080, 525.000],
  ["M9", 229.080, 533.000],
  ["M9", 216.580, 517.000],
  ["M9", 216.580, 525.000],
  ["M9", 216.580, 533.000],
  ["M9", 279.080, 517.000],
  ["M9", 279.080, 525.000],
  ["M9", 279.080, 533.000],
  ["M9", 266.580, 517.000],
  ["M9", 266.580, 525.000],
  ["M9", 266.580, 533.000],
  ["M9", 329.080, 517.000],
  ["M9", 329.080, 525.000],
  ["M9", 329.080, 533.000],
  ["M9", 316.580, 517.000],
  ["M9", 316.580, 525.000],
  ["M9", 316.580, 533.000],
  ["M9", 379.080, 517.000],
  ["M9", 379.080, 525.000],
  ["M9", 379.080, 533.000],
  ["M9", 366.580, 517.000],
  ["M9", 366.580, 525.000],
  ["M9", 366.580, 533.000],
  ["M9", 29.080, 567.000],
  ["M9", 29.080, 575.000],
  ["M9", 29.080, 583.000],
  ["M9", 16.580, 567.000],
  ["M9", 16.580, 575.000],
  ["M9", 16.580, 583.000],
  ["M9", 79.080, 567.000],
  ["M9", 79.080, 575.000],
  ["M9", 79.080, 583.000],
  ["M9", 66.580, 567.000],
  ["M9", 66.580, 575.000],
  ["M9", 66.580, 583.000],
  ["M9", 129.080, 567.000],
  ["M9", 129.080, 575.000],
  ["M9", 129.080, 583.000],
  ["M9", 116.580, 567.000],
  ["M9", 116.580, 575.000],
  ["M9", 116.580, 583.000],
  ["M9", 179.080, 567.000],
  ["M9", 179.080, 575.000],
  ["M9", 179.080, 583.000],
  ["M9", 166.580, 567.000],
  ["M9", 166.580, 575.000],
  ["M9", 166.580, 583.000],
  ["M9", 229.080, 567.000],
  ["M9", 229.080, 575.000],
  ["M9", 229.080, 583.000],
  ["M9", 216.580, 567.000],
  ["M9", 216.580, 575.000],
  ["M9", 216.580, 583.000],
  ["M9", 279.080, 567.000],
  ["M9", 279.080, 575.000],
  ["M9", 279.080, 583.000],
  ["M9", 266.580, 567.000],
  ["M9", 266.580, 575.000],
  ["M9", 266.580, 583.000],
  ["M9", 329.080, 567.000],
  ["M9", 329.080, 575.000],
  ["M9", 329.080, 583.000],
  ["M9", 316.580, 567.000],
  ["M9", 316.580, 575.000],
  ["M9", 316.580, 583.000],
  ["M9", 379.080, 567.000],
  ["M9", 379.080, 575.000],
  ["M9", 379.080, 583.000],
  ["M9", 366.580, 567.000],
  ["M9", 366.580, 575.000],
  ["M9", 366.580, 583.000],
]
sources.VSS = [
  ["M9", 47.830, 42.000],
  ["M9", 47.830, 50.000],
  ["M9", 47.830, 58.000],
  ["M9", 97.830, 42.000],
  ["M9", 97.830, 50.000],
  ["M9", 97.830, 58.000],
  ["M9", 147.830, 42.000],
  ["M9", 147.830, 50.000],
  ["M9", 147.830, 58.000],
  ["M9", 197.830, 42.000],
  ["M9", 197.830, 50.000],
  ["M9", 197.830, 58.000],
  ["M9", 247.830, 42.000],
  ["M9", 247.830, 50.000],
  ["M9", 247.830, 58.000],
  ["M9", 297.830, 42.000],
  ["M9", 297.830, 50.000],
  ["M9", 297.830, 58.000],
  ["M9", 347.830, 42.000],
  ["M9", 347.830, 50.000],
  ["M9", 347.830, 58.000],
  ["M9", 47.830, 92.000],
  ["M9", 47.830, 100.000],
  ["M9", 47.830, 108.000],
  ["M9", 97.830, 92.000],
  ["M9", 97.830, 100.000],
  ["M9", 97.830, 108.000],
  ["M9", 147.830, 92.000],
  ["M9", 147.830, 100.000],
  ["M9", 147.830, 108.000],
  ["M9", 197.830, 92.000],
  ["M9", 197.830, 100.000],
  ["M9", 197.830, 108.000],
  ["M9", 247.830, 92.000],
  ["M9", 247.830, 100.000],
  ["M9", 247.830, 108.000],
  ["M9", 297.830, 92.000],
  ["M9", 297.830, 100.000],
  ["M9", 297.830, 108.000],
  ["M9", 347.830, 92.000],
  ["M9", 347.830, 100.000],
  ["M9", 347.830, 108.000],
  ["M9", 47.830, 142.000],
  ["M9", 47.830, 150.000],
  ["M9", 47.830, 158.000],
  ["M9", 97.830, 142.000],
  ["M9", 97.830, 150.000],
  ["M9", 97.830, 158.000],
  ["M9", 147.830, 142.000],
  ["M9", 147.830, 150.000],
  ["M9", 147.830, 158.000],
  ["M9", 197.830, 142.000],
  ["M9", 197.830, 150.000],
  ["M9", 197.830, 158.000],
  ["M9", 247.830, 142.000],
  ["M9", 247.830, 150.000],
  ["M9", 247.830, 158.000],
  ["M9", 297.830, 142.000],
  ["M9", 297.830, 150.000],
  ["M9", 297.830, 158.000],
  ["M9", 347.830, 142.000],
  ["M9", 347.830, 150.000],
  ["M9", 347.830, 158.000],
  ["M9", 47.830, 192.000],
  ["M9", 47.830, 200.000],
  ["M9", 47.830, 208.000],
  ["M9", 97.830, 192.000],
  ["M9", 97.830, 200.000],
  ["M9", 97.830, 208.000],
  ["M9", 147.830, 192.000],
  ["M9", 147.830, 200.000],
  ["M9", 147.830, 208.000],
  ["M9", 197.830, 192.000],
  ["M9", 197.830, 200.000],
  ["M9", 197.830, 208.000],
  ["M9", 247.830, 192.000],
  ["M9", 247.830, 200.000],
  ["M9", 247.830, 208.000],
  ["M9", 297.830, 192.000],
  ["M9", 297.830, 200.000],
  ["M9", 297.830, 208.000],
  ["M9", 347.830, 192.000],
  ["M9", 347.830, 200.000],
  ["M9", 347.830, 208.000],
  ["M9", 47.830, 242.000],
  ["M9", 47.830, 250.000],
  ["M9", 47.830, 258.000],
  ["M9", 97.830, 242.000],
  ["M9", 97.830, 250.000],
  ["M9", 97.830, 258.000],
  ["M9", 147.830, 242.000],
  ["M9", 147.830, 250.000],
  ["M9", 147.830, 258.000],
  ["M9", 197.830, 242.000],
  ["M9", 197.830, 250.000],
  ["M9", 197.830, 258.000],
  ["M9", 247.830, 242.000],
  ["M9", 247.830, 250.000],
  ["M9", 247.830, 258.000],
  ["M9", 297.830, 242.000],
  ["M9", 297.830, 250.000],
  ["M9", 297.830, 258.000],
  ["M9", 347.830, 242.000],
  ["M9", 347.830, 250.000],
  ["M9", 347.830, 258.000],
  ["M9", 47.830, 292.000],
  ["M9", 47.830, 300.000],
  ["M9", 47.830, 308.000],
  ["M9", 97.830, 292.000],
  ["M9", 97.830, 300.000],
  ["M9", 97.830, 308.000],
  ["M9", 147.830, 292.000],
  ["M9", 147.830, 300.000],
  ["M9", 147.830, 308.000],
  ["M9", 197.830, 292.000],
  ["M9", 197.830, 300.000],
  ["M9", 197.830, 308.000],
  ["M9", 247.830, 292.000],
  ["M9", 247.830, 300.000],
  ["M9", 247.830, 308.000],
  ["M9", 297.830, 292.000],
  ["M9", 297.830, 300.000],
  ["M9", 297.830, 308.000],
  ["M9", 347.830, 292.000],
  ["M9", 347.830, 300.000],
  ["M9", 347.830, 308.000],
  ["M9", 47.830, 342.000],
  ["M9", 47.830, 350.000],
  ["M9", 47.830, 358.000],
  ["M9", 97.830, 342.000],
  ["M9", 97.830, 350.000],
  ["M9", 97.830, 358.000],
  ["M9", 147.830, 342.000],
  ["M9", 147.830, 350.000],
  ["M9", 147.830, 358.000],
  ["M9", 197.830, 342.000],
  ["M9", 197.830, 350.000],
  ["M9", 197.830, 358.000],
  ["M9", 247.830, 342.000],
  ["M9", 247.830, 350.000],
  ["M9", 247.830, 358.000],
  ["M9", 297.830, 342.000],
  ["M9", 297.830, 350.000],
  ["M9", 297.830, 358.000],
  ["M9", 347.830, 342.000],
  ["M9", 347.830, 350.000],
  ["M9", 347.830, 358.000],
  ["M9", 47.830, 392.000],
  ["M9", 47.830, 400.000],
  ["M9", 47.830, 408.000],
  ["M9", 97.830, 392.000],
  ["M9", 97.830, 400.000],
  ["M9", 97.830, 408.000],
  ["M9", 147.830, 392.000],
  ["M9", 147.830, 400.000],
  ["M9", 147.830, 408.000],
  ["M9", 197.830, 392.000],
  ["M9", 197.830, 400.000],
  ["M9", 197.830, 408.000],
  ["M9", 247.830, 392.000],
  ["M9", 247.830, 400.000],
  ["M9", 247.830, 408.000],
  ["M9", 297.830, 392.000],
  ["M9", 297.830, 400.000],
  ["M9", 297.830, 408.000],
  ["M9", 347.830, 392.000],
  ["M9", 347.830, 400.000],
  ["M9", 347.830, 408.000],
  ["M9", 47.830, 442.000],
  ["M9", 47.830, 450.000],
  ["M9", 47.830, 458.000],
  ["M9", 97.830, 442.000],
  ["M9", 97.830, 450.000],
  ["M9", 97.830, 458.000],
  ["M9", 147.830, 442.000],
  ["M9", 147.830, 450.000],
  ["M9", 147.830, 458.000],
  ["M9", 197.830, 442.000],
  ["M9", 197.830, 450.000],
  ["M9", 197.830, 458.000],
  ["M9", 247.830, 442.000],
  ["M9", 247.830, 450.000],
  ["M9", 247.830, 458.000],
  ["M9", 297.830, 442.000],
  ["M9", 297.830, 450.000],
  ["M9", 297.830, 458.000],
  ["M9", 347.830, 442.000],
  ["M9", 347.830, 450.000],
  ["M9", 347.830, 458.000],
  ["M9", 47.830, 492.000],
  ["M9", 47.830, 500.000],
  ["M9", 47.830, 508.000],
  ["M9", 97.830, 492.000],
  ["M9", 97.830, 500.000],
  ["M9", 97.830, 508.000],
  ["M9", 147.830, 492.000],
  ["M9", 147.830, 500.000],
  ["M9", 147.830, 508.000],
  ["M9", 197.830, 492.000],
  ["M9", 197.830, 500.000],
  ["M9", 197.830, 508.000],
  ["M9", 247.830, 492.000],
  ["M9", 247.830, 500.000],
  ["M9", 247.830, 508.000],
  ["M9", 297.830, 492.000],
  ["M9", 297.830, 500.000],
  ["M9", 297.830, 508.000],
  ["M9", 347.830, 492.000],
  ["M9", 347.830, 500.000],
  ["M9", 347.830, 508.000],
  ["M9", 47.830, 542.000],
  ["M9", 47.830, 550.000],
  ["M9", 47.830, 558.000],
  ["M9", 97.830, 542.000],
  ["M9", 97.830, 550.000],
  ["M9", 97.830, 558.000],
  ["M9", 147.830, 542.000],
  ["M9", 147.830, 550.000],
  ["M9", 147.830, 558.000],
  ["M9", 197.830, 542.000],
  ["M9", 197.830, 550.000],
  ["M9", 197.830, 558.000],
  ["M9", 247.830, 542.000],
  ["M9", 247.830, 550.000],
  ["M9", 247.830, 558.000],
  ["M9", 297.830, 542.000],
  ["M9", 297.830, 550.000],
  ["M9", 297.830, 558.000],
  ["M9", 347.830, 542.000],
  ["M9", 347.830, 550.000],
  ["M9", 347.830, 558.000],
]
# <<< end of bump feed points
