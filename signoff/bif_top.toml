# ==============================================================================
# bif_top.toml  sign-off configuration of the Lacewing-BIF top level
# ==============================================================================

include = ["signoff/bif_top.limits.toml", "signoff/bif_top.feeds.toml"]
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
# Port budgets beyond the locked ones
# ------------------------------------------------------------------------------

# Scan pins in functional mode, 40% of their clock
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.376]
output_ns = [0.0, 0.376]

# Functional ports in shift mode keep their functional budgets
[[timing.port]]
name      = "rin_*"
modes     = ["shift"]
input_ns  = [0.0, 0.612]
output_ns = [0.0, 0.612]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "mod_*"
modes     = ["shift"]
output_ns = [0.0, 0.425]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "pc_*"
modes     = ["shift"]
input_ns  = [0.0, 0.470]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "apb_*"
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "*"
modes     = ["shift"]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

# Pass-buffer bank, simulated by the project's own model
[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v", "tb/models/sram_model.v"]

# Hardened partition, four placed copies
[[macro]]
name = "beam_group"
lef  = "build/beam_group/views/beam_group.lef"
gds  = "build/beam_group/final.gds"
lib  = { slow = "build/beam_group/views/beam_group_SS.lib", fast = "build/beam_group/views/beam_group_FF.lib", typical = "build/beam_group/views/beam_group_TT.lib" }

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
