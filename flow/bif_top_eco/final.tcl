# ============================================================================
# final.tcl  full-scale flag ECO fill, layout, netlist and parasitics
# ============================================================================

source flow/common/libraries.tcl
source flow/common/checks.tcl
source flow/common/reports.tcl
source flow/bif_top/config.tcl
source flow/bif_top/constraints.tcl
source flow/bif_top_eco/config.tcl

set_thread_count 4

read_physical_views [list $bank_lef $partition_lef]
read_timing_views SS [list $bank_lib $partition_lib]
read_db $eco_results/2_route.odb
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

# Every cell of 1.1 carries dont_touch from the edit stage, so the others
# are the ECO's, fill aside
set block [ord::get_db_block]
set stream [open $eco_results/reports/eco_cells.txt w]
foreach inst [$block getInsts] {
    if {![$inst isDoNotTouch] && [[$inst getMaster] getType] ne "CORE_SPACER"} {
        puts $stream [$inst getName]
    }
}
close $stream

# ============================================================================
# Layout and netlist
# ============================================================================

write_db  $eco_results/3_final.odb
write_def $eco_results/3_final.def
write_def $eco_results/final.def
write_verilog -remove_cells [concat $fill_cells $tap_master] $eco_results/final.v

# ============================================================================
# Parasitics and summary
# ============================================================================

extract_for_timing $eco_results/final.spef
report_stage $eco_results/reports/3_final
