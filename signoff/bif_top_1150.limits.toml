# ==============================================================================
# bif_top_1150.limits.toml  top level, 1.15 GHz speed grade limits
# ==============================================================================

kind  = "block"
kit   = "asap7"
cells = 32000

# Static IR drop adds to the partitions' own 0.5%, within 3% per rail.
[limits]
ir_drop_pct = 2.5

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# Crossings and asynchronous inputs settle within one core cycle of the grade.
[timing]
max_delay_ns = 0.870

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 0.870
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = "clk"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = "pclk"
modes          = ["func", "shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.030]

# ------------------------------------------------------------------------------
# Port budgets, functional mode
# ------------------------------------------------------------------------------

# Rasterizer ingress, west edge
[[timing.port]]
name      = "rin_*"
modes     = ["func"]
input_ns  = [0.0, 0.612]
output_ns = [0.0, 0.612]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

# Modulator codes, east edge
[[timing.port]]
name      = "mod_*"
modes     = ["func"]
output_ns = [0.0, 0.425]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

# Polygon controller, north edge
[[timing.port]]
name      = "pc_*"
modes     = ["func"]
input_ns  = [0.0, 0.470]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

# Register port, north edge, 40% of the APB clock
[[timing.port]]
name      = "apb_*"
modes     = ["func"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

# Clocks, resets and scan
[[timing.port]]
name      = "*"
modes     = ["func"]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

# ------------------------------------------------------------------------------
# Port budgets, scan shift
# ------------------------------------------------------------------------------

# Scan ports at 40% of the 100 MHz shift clock
[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

# ------------------------------------------------------------------------------
# Power and goals
# ------------------------------------------------------------------------------

# Pass-buffer banks, all active
[power]
macro_mw.fakeram_256x128 = 5.0

# 32 codes per cycle from 16 new pixels
[[goal]]
figure = "bench_codes_per_cycle"
min    = 32.0

# ------------------------------------------------------------------------------
# Outline at RTL freeze
# ------------------------------------------------------------------------------

# 352.134 x 219.780 um, 1.6:1 around four partitions and 12 um channels
[[goal]]
figure = "die_area_um2"
max    = 77393
