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
]
sources.VSS = [
  ["M9", 57.205, 17.000],
  ["M9", 57.205, 25.000],
  ["M9", 57.205, 33.000],
  ["M9", 50.955, 17.000],
  ["M9", 50.955, 25.000],
  ["M9", 50.955, 33.000],
  ["M9", 44.705, 17.000],
  ["M9", 44.705, 25.000],
  ["M9", 44.705, 33.000],
  ["M9", 107.205, 17.000],
  ["M9", 107.205, 25.000],
  ["M9", 107.205, 33.000],
  ["M9", 100.955, 17.000],
  ["M9", 100.955, 25.000],
  ["M9", 100.955, 33.000],
  ["M9", 94.705, 17.000],
  ["M9", 94.705, 25.000],
  ["M9", 94.705, 33.000],
  ["M9", 157.205, 17.000],
  ["M9", 157.205, 25.000],
  ["M9", 157.205, 33.000],
  ["M9", 150.955, 17.000],
  ["M9", 150.955, 25.000],
  ["M9", 150.955, 33.000],
  ["M9", 144.705, 17.000],
  ["M9", 144.705, 25.000],
  ["M9", 144.705, 33.000],
  ["M9", 207.205, 17.000],
  ["M9", 207.205, 25.000],
  ["M9", 207.205, 33.000],
  ["M9", 200.955, 17.000],
  ["M9", 200.955, 25.000],
  ["M9", 200.955, 33.000],
  ["M9", 194.705, 17.000],
  ["M9", 194.705, 25.000],
  ["M9", 194.705, 33.000],
  ["M9", 257.205, 17.000],
  ["M9", 257.205, 25.000],
  ["M9", 257.205, 33.000],
  ["M9", 250.955, 17.000],
  ["M9", 250.955, 25.000],
  ["M9", 250.955, 33.000],
  ["M9", 244.705, 17.000],
  ["M9", 244.705, 25.000],
  ["M9", 244.705, 33.000],
  ["M9", 307.205, 17.000],
  ["M9", 307.205, 25.000],
  ["M9", 307.205, 33.000],
  ["M9", 300.955, 17.000],
  ["M9", 300.955, 25.000],
  ["M9", 300.955, 33.000],
  ["M9", 294.705, 17.000],
  ["M9", 294.705, 25.000],
  ["M9", 294.705, 33.000],
  ["M9", 57.205, 67.000],
  ["M9", 57.205, 75.000],
  ["M9", 57.205, 83.000],
  ["M9", 50.955, 67.000],
  ["M9", 50.955, 75.000],
  ["M9", 50.955, 83.000],
  ["M9", 44.705, 67.000],
  ["M9", 44.705, 75.000],
  ["M9", 44.705, 83.000],
  ["M9", 107.205, 67.000],
  ["M9", 107.205, 75.000],
  ["M9", 107.205, 83.000],
  ["M9", 100.955, 67.000],
  ["M9", 100.955, 75.000],
  ["M9", 100.955, 83.000],
  ["M9", 94.705, 67.000],
  ["M9", 94.705, 75.000],
  ["M9", 94.705, 83.000],
  ["M9", 157.205, 67.000],
  ["M9", 157.205, 75.000],
  ["M9", 157.205, 83.000],
  ["M9", 150.955, 67.000],
  ["M9", 150.955, 75.000],
  ["M9", 150.955, 83.000],
  ["M9", 144.705, 67.000],
  ["M9", 144.705, 75.000],
  ["M9", 144.705, 83.000],
  ["M9", 207.205, 67.000],
  ["M9", 207.205, 75.000],
  ["M9", 207.205, 83.000],
  ["M9", 200.955, 67.000],
  ["M9", 200.955, 75.000],
  ["M9", 200.955, 83.000],
  ["M9", 194.705, 67.000],
  ["M9", 194.705, 75.000],
  ["M9", 194.705, 83.000],
  ["M9", 257.205, 67.000],
  ["M9", 257.205, 75.000],
  ["M9", 257.205, 83.000],
  ["M9", 250.955, 67.000],
  ["M9", 250.955, 75.000],
  ["M9", 250.955, 83.000],
  ["M9", 244.705, 67.000],
  ["M9", 244.705, 75.000],
  ["M9", 244.705, 83.000],
  ["M9", 307.205, 67.000],
  ["M9", 307.205, 75.000],
  ["M9", 307.205, 83.000],
  ["M9", 300.955, 67.000],
  ["M9", 300.955, 75.000],
  ["M9", 300.955, 83.000],
  ["M9", 294.705, 67.000],
  ["M9", 294.705, 75.000],
  ["M9", 294.705, 83.000],
  ["M9", 57.205, 117.000],
  ["M9", 57.205, 125.000],
  ["M9", 57.205, 133.000],
  ["M9", 50.955, 117.000],
  ["M9", 50.955, 125.000],
  ["M9", 50.955, 133.000],
  ["M9", 44.705, 117.000],
  ["M9", 44.705, 125.000],
  ["M9", 44.705, 133.000],
  ["M9", 107.205, 117.000],
  ["M9", 107.205, 125.000],
  ["M9", 107.205, 133.000],
  ["M9", 100.955, 117.000],
  ["M9", 100.955, 125.000],
  ["M9", 100.955, 133.000],
  ["M9", 94.705, 117.000],
  ["M9", 94.705, 125.000],
  ["M9", 94.705, 133.000],
  ["M9", 157.205, 117.000],
  ["M9", 157.205, 125.000],
  ["M9", 157.205, 133.000],
  ["M9", 150.955, 117.000],
  ["M9", 150.955, 125.000],
  ["M9", 150.955, 133.000],
  ["M9", 144.705, 117.000],
  ["M9", 144.705, 125.000],
  ["M9", 144.705, 133.000],
  ["M9", 207.205, 117.000],
  ["M9", 207.205, 125.000],
  ["M9", 207.205, 133.000],
  ["M9", 200.955, 117.000],
  ["M9", 200.955, 125.000],
  ["M9", 200.955, 133.000],
  ["M9", 194.705, 117.000],
  ["M9", 194.705, 125.000],
  ["M9", 194.705, 133.000],
  ["M9", 257.205, 117.000],
  ["M9", 257.205, 125.000],
  ["M9", 257.205, 133.000],
  ["M9", 250.955, 117.000],
  ["M9", 250.955, 125.000],
  ["M9", 250.955, 133.000],
  ["M9", 244.705, 117.000],
  ["M9", 244.705, 125.000],
  ["M9", 244.705, 133.000],
  ["M9", 307.205, 117.000],
  ["M9", 307.205, 125.000],
  ["M9", 307.205, 133.000],
  ["M9", 300.955, 117.000],
  ["M9", 300.955, 125.000],
  ["M9", 300.955, 133.000],
  ["M9", 294.705, 117.000],
  ["M9", 294.705, 125.000],
  ["M9", 294.705, 133.000],
  ["M9", 57.205, 167.000],
  ["M9", 57.205, 175.000],
  ["M9", 57.205, 183.000],
  ["M9", 50.955, 167.000],
  ["M9", 50.955, 175.000],
  ["M9", 50.955, 183.000],
  ["M9", 44.705, 167.000],
  ["M9", 44.705, 175.000],
  ["M9", 44.705, 183.000],
  ["M9", 107.205, 167.000],
  ["M9", 107.205, 175.000],
  ["M9", 107.205, 183.000],
  ["M9", 100.955, 167.000],
  ["M9", 100.955, 175.000],
  ["M9", 100.955, 183.000],
  ["M9", 94.705, 167.000],
  ["M9", 94.705, 175.000],
  ["M9", 94.705, 183.000],
  ["M9", 157.205, 167.000],
  ["M9", 157.205, 175.000],
  ["M9", 157.205, 183.000],
  ["M9", 150.955, 167.000],
  ["M9", 150.955, 175.000],
  ["M9", 150.955, 183.000],
  ["M9", 144.705, 167.000],
  ["M9", 144.705, 175.000],
  ["M9", 144.705, 183.000],
  ["M9", 207.205, 167.000],
  ["M9", 207.205, 175.000],
  ["M9", 207.205, 183.000],
  ["M9", 200.955, 167.000],
  ["M9", 200.955, 175.000],
  ["M9", 200.955, 183.000],
  ["M9", 194.705, 167.000],
  ["M9", 194.705, 175.000],
  ["M9", 194.705, 183.000],
  ["M9", 257.205, 167.000],
  ["M9", 257.205, 175.000],
  ["M9", 257.205, 183.000],
  ["M9", 250.955, 167.000],
  ["M9", 250.955, 175.000],
  ["M9", 250.955, 183.000],
  ["M9", 244.705, 167.000],
  ["M9", 244.705, 175.000],
  ["M9", 244.705, 183.000],
  ["M9", 307.205, 167.000],
  ["M9", 307.205, 175.000],
  ["M9", 307.205, 183.000],
  ["M9", 300.955, 167.000],
  ["M9", 300.955, 175.000],
  ["M9", 300.955, 183.000],
  ["M9", 294.705, 167.000],
  ["M9", 294.705, 175.000],
  ["M9", 294.705, 183.000],
  ["M9", 57.205, 217.000],
  ["M9", 57.205, 225.000],
  ["M9", 57.205, 233.000],
  ["M9", 50.955, 217.000],
  ["M9", 50.955, 225.000],
  ["M9", 50.955, 233.000],
  ["M9", 44.705, 217.000],
  ["M9", 44.705, 225.000],
  ["M9", 44.705, 233.000],
  ["M9", 107.205, 217.000],
  ["M9", 107.205, 225.000],
  ["M9", 107.205, 233.000],
  ["M9", 100.955, 217.000],
  ["M9", 100.955, 225.000],
  ["M9", 100.955, 233.000],
  ["M9", 94.705, 217.000],
  ["M9", 94.705, 225.000],
  ["M9", 94.705, 233.000],
  ["M9", 157.205, 217.000],
  ["M9", 157.205, 225.000],
  ["M9", 157.205, 233.000],
  ["M9", 150.955, 217.000],
  ["M9", 150.955, 225.000],
  ["M9", 150.955, 233.000],
  ["M9", 144.705, 217.000],
  ["M9", 144.705, 225.000],
  ["M9", 144.705, 233.000],
  ["M9", 207.205, 217.000],
  ["M9", 207.205, 225.000],
  ["M9", 207.205, 233.000],
  ["M9", 200.955, 217.000],
  ["M9", 200.955, 225.000],
  ["M9", 200.955, 233.000],
  ["M9", 194.705, 217.000],
  ["M9", 194.705, 225.000],
  ["M9", 194.705, 233.000],
  ["M9", 257.205, 217.000],
  ["M9", 257.205, 225.000],
  ["M9", 257.205, 233.000],
  ["M9", 250.955, 217.000],
  ["M9", 250.955, 225.000],
  ["M9", 250.955, 233.000],
  ["M9", 244.705, 217.000],
  ["M9", 244.705, 225.000],
  ["M9", 244.705, 233.000],
  ["M9", 307.205, 217.000],
  ["M9", 307.205, 225.000],
  ["M9", 307.205, 233.000],
  ["M9", 300.955, 217.000],
  ["M9", 300.955, 225.000],
  ["M9", 300.955, 233.000],
  ["M9", 294.705, 217.000],
  ["M9", 294.705, 225.000],
  ["M9", 294.705, 233.000],
  ["M9", 57.205, 267.000],
  ["M9", 57.205, 275.000],
  ["M9", 57.205, 283.000],
  ["M9", 50.955, 267.000],
  ["M9", 50.955, 275.000],
  ["M9", 50.955, 283.000],
  ["M9", 44.705, 267.000],
  ["M9", 44.705, 275.000],
  ["M9", 44.705, 283.000],
  ["M9", 107.205, 267.000],
  ["M9", 107.205, 275.000],
  ["M9", 107.205, 283.000],
  ["M9", 100.955, 267.000],
  ["M9", 100.955, 275.000],
  ["M9", 100.955, 283.000],
  ["M9", 94.705, 267.000],
  ["M9", 94.705, 275.000],
  ["M9", 94.705, 283.000],
  ["M9", 157.205, 267.000],
  ["M9", 157.205, 275.000],
  ["M9", 157.205, 283.000],
  ["M9", 150.955, 267.000],
  ["M9", 150.955, 275.000],
  ["M9", 150.955, 283.000],
  ["M9", 144.705, 267.000],
  ["M9", 144.705, 275.000],
  ["M9", 144.705, 283.000],
  ["M9", 207.205, 267.000],
  ["M9", 207.205, 275.000],
  ["M9", 207.205, 283.000],
  ["M9", 200.955, 267.000],
  ["M9", 200.955, 275.000],
  ["M9", 200.955, 283.000],
  ["M9", 194.705, 267.000],
  ["M9", 194.705, 275.000],
  ["M9", 194.705, 283.000],
  ["M9", 257.205, 267.000],
  ["M9", 257.205, 275.000],
  ["M9", 257.205, 283.000],
  ["M9", 250.955, 267.000],
  ["M9", 250.955, 275.000],
  ["M9", 250.955, 283.000],
  ["M9", 244.705, 267.000],
  ["M9", 244.705, 275.000],
  ["M9", 244.705, 283.000],
  ["M9", 307.205, 267.000],
  ["M9", 307.205, 275.000],
  ["M9", 307.205, 283.000],
  ["M9", 300.955, 267.000],
  ["M9", 300.955, 275.000],
  ["M9", 300.955, 283.000],
  ["M9", 294.705, 267.000],
  ["M9", 294.705, 275.000],
  ["M9", 294.705, 283.000],
  ["M9", 57.205, 317.000],
  ["M9", 57.205, 325.000],
  ["M9", 57.205, 333.000],
  ["M9", 50.955, 317.000],
  ["M9", 50.955, 325.000],
  ["M9", 50.955, 333.000],
  ["M9", 44.705, 317.000],
  ["M9", 44.705, 325.000],
  ["M9", 44.705, 333.000],
  ["M9", 107.205, 317.000],
  ["M9", 107.205, 325.000],
  ["M9", 107.205, 333.000],
  ["M9", 100.955, 317.000],
  ["M9", 100.955, 325.000],
  ["M9", 100.955, 333.000],
  ["M9", 94.705, 317.000],
  ["M9", 94.705, 325.000],
  ["M9", 94.705, 333.000],
  ["M9", 157.205, 317.000],
  ["M9", 157.205, 325.000],
  ["M9", 157.205, 333.000],
  ["M9", 150.955, 317.000],
  ["M9", 150.955, 325.000],
  ["M9", 150.955, 333.000],
  ["M9", 144.705, 317.000],
  ["M9", 144.705, 325.000],
  ["M9", 144.705, 333.000],
  ["M9", 207.205, 317.000],
  ["M9", 207.205, 325.000],
  ["M9", 207.205, 333.000],
  ["M9", 200.955, 317.000],
  ["M9", 200.955, 325.000],
  ["M9", 200.955, 333.000],
  ["M9", 194.705, 317.000],
  ["M9", 194.705, 325.000],
  ["M9", 194.705, 333.000],
  ["M9", 257.205, 317.000],
  ["M9", 257.205, 325.000],
  ["M9", 257.205, 333.000],
  ["M9", 250.955, 317.000],
  ["M9", 250.955, 325.000],
  ["M9", 250.955, 333.000],
  ["M9", 244.705, 317.000],
  ["M9", 244.705, 325.000],
  ["M9", 244.705, 333.000],
  ["M9", 307.205, 317.000],
  ["M9", 307.205, 325.000],
  ["M9", 307.205, 333.000],
  ["M9", 300.955, 317.000],
  ["M9", 300.955, 325.000],
  ["M9", 300.955, 333.000],
  ["M9", 294.705, 317.000],
  ["M9", 294.705, 325.000],
  ["M9", 294.705, 333.000],
  ["M9", 57.205, 367.000],
  ["M9", 57.205, 375.000],
  ["M9", 57.205, 383.000],
  ["M9", 50.955, 367.000],
  ["M9", 50.955, 375.000],
  ["M9", 50.955, 383.000],
  ["M9", 44.705, 367.000],
  ["M9", 44.705, 375.000],
  ["M9", 44.705, 383.000],
  ["M9", 107.205, 367.000],
  ["M9", 107.205, 375.000],
  ["M9", 107.205, 383.000],
  ["M9", 100.955, 367.000],
  ["M9", 100.955, 375.000],
  ["M9", 100.955, 383.000],
  ["M9", 94.705, 367.000],
  ["M9", 94.705, 375.000],
  ["M9", 94.705, 383.000],
  ["M9", 157.205, 367.000],
  ["M9", 157.205, 375.000],
  ["M9", 157.205, 383.000],
  ["M9", 150.955, 367.000],
  ["M9", 150.955, 375.000],
  ["M9", 150.955, 383.000],
  ["M9", 144.705, 367.000],
  ["M9", 144.705, 375.000],
  ["M9", 144.705, 383.000],
  ["M9", 207.205, 367.000],
  ["M9", 207.205, 375.000],
  ["M9", 207.205, 383.000],
  ["M9", 200.955, 367.000],
  ["M9", 200.955, 375.000],
  ["M9", 200.955, 383.000],
  ["M9", 194.705, 367.000],
  ["M9", 194.705, 375.000],
  ["M9", 194.705, 383.000],
  ["M9", 257.205, 367.000],
  ["M9", 257.205, 375.000],
  ["M9", 257.205, 383.000],
  ["M9", 250.955, 367.000],
  ["M9", 250.955, 375.000],
  ["M9", 250.955, 383.000],
  ["M9", 244.705, 367.000],
  ["M9", 244.705, 375.000],
  ["M9", 244.705, 383.000],
  ["M9", 307.205, 367.000],
  ["M9", 307.205, 375.000],
  ["M9", 307.205, 383.000],
  ["M9", 300.955, 367.000],
  ["M9", 300.955, 375.000],
  ["M9", 300.955, 383.000],
  ["M9", 294.705, 367.000],
  ["M9", 294.705, 375.000],
  ["M9", 294.705, 383.000],
  ["M9", 57.205, 417.000],
  ["M9", 57.205, 425.000],
  ["M9", 57.205, 433.000],
  ["M9", 50.955, 417.000],
  ["M9", 50.955, 425.000],
  ["M9", 50.955, 433.000],
  ["M9", 44.705, 417.000],
  ["M9", 44.705, 425.000],
  ["M9", 44.705, 433.000],
  ["M9", 107.205, 417.000],
  ["M9", 107.205, 425.000],
  ["M9", 107.205, 433.000],
  ["M9", 100.955, 417.000],
  ["M9", 100.955, 425.000],
  ["M9", 100.955, 433.000],
  ["M9", 94.705, 417.000],
  ["M9", 94.705, 425.000],
  ["M9", 94.705, 433.000],
  ["M9", 157.205, 417.000],
  ["M9", 157.205, 425.000],
  ["M9", 157.205, 433.000],
  ["M9", 150.955, 417.000],
  ["M9", 150.955, 425.000],
  ["M9", 150.955, 433.000],
  ["M9", 144.705, 417.000],
  ["M9", 144.705, 425.000],
  ["M9", 144.705, 433.000],
  ["M9", 207.205, 417.000],
  ["M9", 207.205, 425.000],
  ["M9", 207.205, 433.000],
  ["M9", 200.955, 417.000],
  ["M9", 200.955, 425.000],
  ["M9", 200.955, 433.000],
  ["M9", 194.705, 417.000],
  ["M9", 194.705, 425.000],
  ["M9", 194.705, 433.000],
  ["M9", 257.205, 417.000],
  ["M9", 257.205, 425.000],
  ["M9", 257.205, 433.000],
  ["M9", 250.955, 417.000],
  ["M9", 250.955, 425.000],
  ["M9", 250.955, 433.000],
  ["M9", 244.705, 417.000],
  ["M9", 244.705, 425.000],
  ["M9", 244.705, 433.000],
  ["M9", 307.205, 417.000],
  ["M9", 307.205, 425.000],
  ["M9", 307.205, 433.000],
  ["M9", 300.955, 417.000],
  ["M9", 300.955, 425.000],
  ["M9", 300.955, 433.000],
  ["M9", 294.705, 417.000],
  ["M9", 294.705, 425.000],
  ["M9", 294.705, 433.000],
  ["M9", 57.205, 467.000],
  ["M9", 57.205, 475.000],
  ["M9", 57.205, 483.000],
  ["M9", 50.955, 467.000],
  ["M9", 50.955, 475.000],
  ["M9", 50.955, 483.000],
  ["M9", 44.705, 467.000],
  ["M9", 44.705, 475.000],
  ["M9", 44.705, 483.000],
  ["M9", 107.205, 467.000],
  ["M9", 107.205, 475.000],
  ["M9", 107.205, 483.000],
  ["M9", 100.955, 467.000],
  ["M9", 100.955, 475.000],
  ["M9", 100.955, 483.000],
  ["M9", 94.705, 467.000],
  ["M9", 94.705, 475.000],
  ["M9", 94.705, 483.000],
  ["M9", 157.205, 467.000],
  ["M9", 157.205, 475.000],
  ["M9", 157.205, 483.000],
  ["M9", 150.955, 467.000],
  ["M9", 150.955, 475.000],
  ["M9", 150.955, 483.000],
  ["M9", 144.705, 467.000],
  ["M9", 144.705, 475.000],
  ["M9", 144.705, 483.000],
  ["M9", 207.205, 467.000],
  ["M9", 207.205, 475.000],
  ["M9", 207.205, 483.000],
  ["M9", 200.955, 467.000],
  ["M9", 200.955, 475.000],
  ["M9", 200.955, 483.000],
  ["M9", 194.705, 467.000],
  ["M9", 194.705, 475.000],
  ["M9", 194.705, 483.000],
  ["M9", 257.205, 467.000],
  ["M9", 257.205, 475.000],
  ["M9", 257.205, 483.000],
  ["M9", 250.955, 467.000],
  ["M9", 250.955, 475.000],
  ["M9", 250.955, 483.000],
  ["M9", 244.705, 467.000],
  ["M9", 244.705, 475.000],
  ["M9", 244.705, 483.000],
  ["M9", 307.205, 467.000],
  ["M9", 307.205, 475.000],
  ["M9", 307.205, 483.000],
  ["M9", 300.955, 467.000],
  ["M9", 300.955, 475.000],
  ["M9", 300.955, 483.000],
  ["M9", 294.705, 467.000],
  ["M9", 294.705, 475.000],
  ["M9", 294.705, 483.000],
  ["M9", 57.205, 517.000],
  ["M9", 57.205, 525.000],
  ["M9", 57.205, 533.000],
  ["M9", 50.955, 517.000],
  ["M9", 50.955, 525.000],
  ["M9", 50.955, 533.000],
  ["M9", 44.705, 517.000],
  ["M9", 44.705, 525.000],
  ["M9", 44.705, 533.000],
  ["M9", 107.205, 517.000],
  ["M9", 107.205, 525.000],
  ["M9", 107.205, 533.000],
  ["M9", 100.955, 517.000],
  ["M9", 100.955, 525.000],
  ["M9", 100.955, 533.000],
  ["M9", 94.705, 517.000],
  ["M9", 94.705, 525.000],
  ["M9", 94.705, 533.000],
  ["M9", 157.205, 517.000],
  ["M9", 157.205, 525.000],
  ["M9", 157.205, 533.000],
  ["M9", 150.955, 517.000],
  ["M9", 150.955, 525.000],
  ["M9", 150.955, 533.000],
  ["M9", 144.705, 517.000],
  ["M9", 144.705, 525.000],
  ["M9", 144.705, 533.000],
  ["M9", 207.205, 517.000],
  ["M9", 207.205, 525.000],
  ["M9", 207.205, 533.000],
  ["M9", 200.955, 517.000],
  ["M9", 200.955, 525.000],
  ["M9", 200.955, 533.000],
  ["M9", 194.705, 517.000],
  ["M9", 194.705, 525.000],
  ["M9", 194.705, 533.000],
  ["M9", 257.205, 517.000],
  ["M9", 257.205, 525.000],
  ["M9", 257.205, 533.000],
  ["M9", 250.955, 517.000],
  ["M9", 250.955, 525.000],
  ["M9", 250.955, 533.000],
  ["M9", 244.705, 517.000],
  ["M9", 244.705, 525.000],
  ["M9", 244.705, 533.000],
  ["M9", 307.205, 517.000],
  ["M9", 307.205, 525.000],
  ["M9", 307.205, 533.000],
  ["M9", 300.955, 517.000],
  ["M9", 300.955, 525.000],
  ["M9", 300.955, 533.000],
  ["M9", 294.705, 517.000],
  ["M9", 294.705, 525.000],
  ["M9", 294.705, 533.000],
  ["M9", 57.205, 567.000],
  ["M9", 57.205, 575.000],
  ["M9", 57.205, 583.000],
  ["M9", 50.955, 567.000],
  ["M9", 50.955, 575.000],
  ["M9", 50.955, 583.000],
  ["M9", 44.705, 567.000],
  ["M9", 44.705, 575.000],
  ["M9", 44.705, 583.000],
  ["M9", 107.205, 567.000],
  ["M9", 107.205, 575.000],
  ["M9", 107.205, 583.000],
  ["M9", 100.955, 567.000],
  ["M9", 100.955, 575.000],
  ["M9", 100.955, 583.000],
  ["M9", 94.705, 567.000],
  ["M9", 94.705, 575.000],
  ["M9", 94.705, 583.000],
  ["M9", 157.205, 567.000],
  ["M9", 157.205, 575.000],
  ["M9", 157.205, 583.000],
  ["M9", 150.955, 567.000],
  ["M9", 150.955, 575.000],
  ["M9", 150.955, 583.000],
  ["M9", 144.705, 567.000],
  ["M9", 144.705, 575.000],
  ["M9", 144.705, 583.000],
  ["M9", 207.205, 567.000],
  ["M9", 207.205, 575.000],
  ["M9", 207.205, 583.000],
  ["M9", 200.955, 567.000],
  ["M9", 200.955, 575.000],
  ["M9", 200.955, 583.000],
  ["M9", 194.705, 567.000],
  ["M9", 194.705, 575.000],
  ["M9", 194.705, 583.000],
  ["M9", 257.205, 567.000],
  ["M9", 257.205, 575.000],
  ["M9", 257.205, 583.000],
  ["M9", 250.955, 567.000],
  ["M9", 250.955, 575.000],
  ["M9", 250.955, 583.000],
  ["M9", 244.705, 567.000],
  ["M9", 244.705, 575.000],
  ["M9", 244.705, 583.000],
  ["M9", 307.205, 567.000],
  ["M9", 307.205, 575.000],
  ["M9", 307.205, 583.000],
  ["M9", 300.955, 567.000],
  ["M9", 300.955, 575.000],
  ["M9", 300.955, 583.000],
  ["M9", 294.705, 567.000],
  ["M9", 294.705, 575.000],
  ["M9", 294.705, 583.000],
]
# <<< end of bump feed points
