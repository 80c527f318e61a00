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
