# ------------------------------------------------------------------
# age_slice.toml            Slice sign-off configuration
# ------------------------------------------------------------------
include = "signoff/age_slice.limits.toml"
design  = "designs/age_slice.json"

[files]
synth = "build/age_slice/1_synth.v"
def   = "build/age_slice/final.def"
gds   = "build/age_slice/final.gds"

# ==================================================================
# Modes
# ==================================================================
[[mode]]
name = "func"
sdc  = ["constraints/age_slice_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/age_slice_shift.sdc"]

# ==================================================================
# Port budgets
# ==================================================================

# spine ports, first cut for all eight placements
[[timing.port]]
name      = ["rst_n", "bc_*", "cfg_*", "drain_*", "credit_return*", "err_duplicate*", "idle", "scan_*"]
modes     = ["func"]
input_ns  = [0.0, 0.550]
output_ns = [0.0, 0.550]

# every port in scan shift
[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]

# drive and load of every port
[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# ==================================================================
# Macros and scan
# ==================================================================

# Simulate with the project's model, because the kit's ORs each
# write into the old word.
[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"
