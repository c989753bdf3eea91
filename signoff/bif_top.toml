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

# Hardened partition, four placed copies. Its own run is named, since the
# 1.15 GHz grade's run of the same GDS stands beside it with more power.
[[macro]]
name = "beam_group"
lef  = "build/beam_group/views/beam_group.lef"
gds  = "build/beam_group/final.gds"
lib  = { slow = "build/beam_group/views/beam_group_SS.lib", fast = "build/beam_group/views/beam_group_FF.lib", typical = "build/beam_group/views/beam_group_TT.lib" }
report = "build/signoff/beam_group/report.json"

# Line-delay SRAM inside each partition
[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v", "tb/models/sram_model.v"]

# ------------------------------------------------------------------------------
# Benches beside the design's own
# ------------------------------------------------------------------------------

# Register values through each reset, read at the register port, from a
# power-up state that the simulator randomises
[[extra_bench]]
top      = "register_reset_tb"
files    = ["tests/register_reset/register_reset_tb.sv"]
plusargs = ["+test=resets +verilator+rand+reset+2 +verilator+seed+11"]

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched after placement"

# ------------------------------------------------------------------------------
# Clock-domain crossings
# ------------------------------------------------------------------------------

# Reset pins, each through a two-stage synchronizer in its own domain
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_core_reset.stage1"]
reason = "asynchronous core reset pin"

[[crossing]]
scheme = "reset"
from   = ["presetn"]
to     = ["u_port_reset.stage1"]
reason = "asynchronous register-port reset pin"

# The register port sees the core's reset state through its own synchronizer
[[crossing]]
scheme = "reset"
from   = ["u_core_reset.stage2"]
reason = "synchronized core reset, taken again on pclk to refuse accesses"

# Four-phase handshake of the APB bridge
[[crossing]]
scheme = "synchroniser"
from   = ["u_apb_bridge.acknowledge", "u_apb_bridge.request"]
reason = "request and acknowledge levels of the four-phase handshake"

# Address, write data and read data are held for the whole handshake
[[crossing]]
scheme = "qualified"
from   = ["u_apb_bridge.held_address", "u_apb_bridge.held_wdata", "u_apb_bridge.held_write"]
reason = "held on pclk while the request is high, used on clk after the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_reg_block.access_rdata"]
to     = ["u_apb_bridge.read_data"]
reason = "held on clk while the acknowledge is high, taken on pclk after the synchronized acknowledge"

# ------------------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["apb_prdata[28]", "apb_prdata[29]", "apb_prdata[30]", "apb_prdata[31]"]
reason = "no register has bits 31 to 28, which read zero"

[[allow]]
what   = "unread_input"
names  = ["apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "registers are word-aligned and at most 28 bits wide"
