# ============================================================================
# final.tcl  trial fix layout, netlist and parasitics
# ============================================================================

source flow/common/libraries.tcl
source flow/common/checks.tcl
source flow/common/reports.tcl
source flow/bif_top/config.tcl
source flow/bif_top/constraints.tcl
source flow/bif_top_trial/config.tcl

set_thread_count 4

read_physical_views [list $bank_lef $partition_lef]
read_timing_views SS [list $bank_lib $partition_lib]
read_db $trial_results/2_route.odb
apply_layout_hook

set ::clock_tree_built 1
read_top_constraints $::env(SDC)
set_layout_defaults

# The fill of the routed top stays; no cell was added or moved
check_placement
check_supplies {VDD VSS}

write_db  $trial_results/3_final.odb
write_def $trial_results/3_final.def
write_def $trial_results/final.def
write_verilog -remove_cells [concat $fill_cells $tap_master] $trial_results/final.v

extract_for_timing $trial_results/final.spef
report_stage $trial_results/reports/3_final
