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

# The budgets hold in all eight placements (make port-budgets). The
# drain, credit and status outputs of the northern rows leave the top less
# time, and those of row 0 must stay 30 ps longer for the top's hold.
[[timing.port]]
name      = ["bc_line*", "bc_data*"]
modes     = ["func"]
input_ns  = [0.0, 0.600]

[[timing.port]]
name      = ["scan_in*"]
modes     = ["func"]
input_ns  = [0.0, 0.580]

[[timing.port]]
name      = ["rst_n", "bc_valid*", "cfg_*", "drain_ready", "scan_en"]
modes     = ["func"]
input_ns  = [0.0, 0.550]

[[timing.port]]
name      = ["drain_valid", "drain_src*", "drain_line*", "drain_data*", "drain_chunk_end"]
modes     = ["func"]
output_ns = [-0.030, 0.630]

[[timing.port]]
name      = ["credit_return*"]
modes     = ["func"]
output_ns = [-0.030, 0.600]

[[timing.port]]
name      = ["err_duplicate*", "idle"]
modes     = ["func"]
output_ns = [-0.030, 0.580]

[[timing.port]]
name      = ["scan_out*"]
modes     = ["func"]
output_ns = [0.0, 0.600]

# Scan data crosses the top's own 3 ns budget and the spine.
[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["shift"]
input_ns  = [0.0, 3.8]
output_ns = [0.0, 3.8]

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
