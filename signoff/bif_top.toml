# ==============================================================================
# bif_top.toml  sign-off configuration of the Lacewing-BIF top level
# ==============================================================================

include = "signoff/bif_top.limits.toml"
design  = "designs/bif_top.json"

[files]
synth = "build/bif_top/synth/bif_top.v"
def   = "build/bif_top/final.def"
gds   = "build/bif_top/final.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/bif_top_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/bif_top_shift.sdc"]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

# Pass-buffer bank, simulated by the project's own model
[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v", "tb/models/sram_model.v"]

# Line-delay SRAM inside each partition
[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v", "tb/models/sram_model.v"]

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched after placement"
