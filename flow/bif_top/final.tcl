# ============================================================================
# final.tcl  bif_top fill, final layout, netlist and parasitics
# ============================================================================

source flow/common/libraries.tcl
source flow/common/checks.tcl
source flow/common/reports.tcl
source flow/bif_top/config.tcl
source flow/bif_top/constraints.tcl

set_thread_count 4
set results build/$level

read_physical_views [list $bank_lef $partition_lef]
read_timing_views SS [list $bank_lib $partition_lib]
read_db $results/5_eco.odb
apply_layout_hook

set ::clock_tree_built 1
read_top_constraints $::env(SDC)
set_layout_defaults

# ============================================================================
# Fill
# ============================================================================

filler_placement $fill_cells
global_connect
check_placement
check_supplies {VDD VSS}

# ============================================================================
# Layout and netlist
# ============================================================================

# The layout is written before extraction, which drops the router's patches
write_db  $results/6_final.odb
write_def $results/6_final.def
write_def $results/final.def
write_verilog -remove_cells [concat $fill_cells $tap_master] $results/final.v

# ============================================================================
# Parasitics and summary
# ============================================================================

extract_for_timing $results/final.spef
report_stage $results/reports/6_final
