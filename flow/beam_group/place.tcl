# ============================================================================
# place.tcl  beam_group placement, scan stitching and repair
# ============================================================================

source flow/common/libraries.tcl
source flow/common/scan.tcl
source flow/common/checks.tcl
source flow/common/reports.tcl
source flow/beam_group/config.tcl

set_thread_count 4
set results build/$level

# ============================================================================
# Floorplan and constraints
# ============================================================================

read_physical_views [list $sram_lef]
read_timing_views SS [list $sram_lib]
read_db $results/1_floorplan.odb

set ::clock_tree_built 0
read_constraints_strictly $::env(SDC)
set_layout_defaults

# ============================================================================
# Global placement
# ============================================================================

global_placement -timing_driven -density $place_density

# ============================================================================
# Scan chains
# ============================================================================

set block  [ord::get_db_block]
set domain [clock_domain_flops clk]
set chains [split_balanced [order_by_location $domain $scan_band] $scan_chains]

for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set source [$block findBTerm "scan_in\[$chain\]"]
    if {[$source getNet] eq "NULL"} {
        $source connect [odb::dbNet_create $block [$source getName]]
    }
    set length [stitch_chain [lindex $chains $chain] [$source getNet] "scan_out\[$chain\]" $domain {}]
    puts "scan chain $chain: $length flops"
}

# Open SI pins count as unconstrained until the chains exist
check_timing_setup

# ============================================================================
# Repair and legalization
# ============================================================================

# Every switching port gets its own buffer. The scan enable, held by case
# analysis, is skipped here and has its buffer tree from repair.
buffer_ports -inputs -outputs
estimate_parasitics -placement
repair_design -case_ports
detailed_placement
improve_placement
check_placement
check_macros

# ============================================================================
# Results
# ============================================================================

estimate_parasitics -placement
report_stage $results/reports/2_place

write_db  $results/2_place.odb
write_def $results/2_place.def
write_verilog $results/2_place.v
