# ==============================================================================
# beam_group_1150.toml  partition sign-off, 1.15 GHz speed grade
# ==============================================================================

include = "signoff/beam_group_1150.limits.toml"
design  = "designs/beam_group_1150.json"

[files]
synth = "build/beam_group/synth/beam_group.v"
def   = "build/beam_group/final.def"
gds   = "build/beam_group/final.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/beam_group_1150_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/beam_group_1150_shift.sdc"]

# ------------------------------------------------------------------------------
# Port budgets, one set for all four placements
# ------------------------------------------------------------------------------

# Inputs come from launch registers at the top, outputs go to the egress band
[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 0.450]
output_ns = [0.0, 0.600]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

# Scan ports at 40% of the 100 MHz shift clock
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

# Line-delay SRAM, simulated by the project's own model
[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v", "tb/models/sram_model.v"]

# Pass-buffer bank of the top, needed by the bench that tests the partition
[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v", "tb/models/sram_model.v"]

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched after placement"
