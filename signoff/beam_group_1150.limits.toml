# ==============================================================================
# beam_group_1150.limits.toml  partition, 1.15 GHz speed grade limits
# ==============================================================================

kind  = "block"
kit   = "asap7"
cells = 32000

# Static IR drop adds to the top's 2.5%, within 3% per rail.
[limits]
ir_drop_pct = 0.5

[routing]
top_layer        = "M6"
top_supply_layer = "M6"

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

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------

# Line-delay SRAMs, all active
[power]
macro_mw.fakeram_256x64 = 3.0

# ------------------------------------------------------------------------------
# Outline at RTL freeze
# ------------------------------------------------------------------------------

# 103.95 x 103.95 um, from 54% utilization of the frozen netlist
[[goal]]
figure = "die_area_um2"
max    = 10806
