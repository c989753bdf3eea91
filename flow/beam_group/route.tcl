# ============================================================================
# route.tcl  beam_group global and detailed routing
# ============================================================================

source flow/common/libraries.tcl
source flow/common/checks.tcl
source flow/common/reports.tcl
source flow/beam_group/config.tcl

set_thread_count 4
set results build/$level

# ============================================================================
# Clock tree and constraints
# ============================================================================

read_physical_views [list $sram_lef]
read_corner_views $corners [list $sram_lib]
read_db $results/3_cts.odb

set ::clock_tree_built 1
read_constraints_strictly $::env(SDC)
set_layout_defaults
set_wire_rc -clock -layer $clock_rc_layer

# ============================================================================
# Global route
# ============================================================================

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment

# Overflow stops the stage here, with the congestion report for reading
if {[catch {global_route -verbose -congestion_report_file $results/reports/4_route.congestion} message]} {
    error "global route: $message"
}

# ============================================================================
# Repair on global routes
# ============================================================================

estimate_parasitics -global_routing
repair_antennas -iterations $antenna_rounds

global_route -start_incremental
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $results/reports/4_route.congestion

estimate_parasitics -global_routing
check_placement
report_stage $results/reports/4_groute

set wns [worst_slack -max]
if {$wns < $route_wns_floor} {
    error "setup at global route is [format %.1f $wns] ps, below $route_wns_floor ps"
}

# ============================================================================
# Detailed route
# ============================================================================

detailed_route -output_drc $results/reports/4_route.drc -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer
check_antennas -report_file $results/reports/4_route.antenna

# ============================================================================
# Results
# ============================================================================

write_db  $results/4_route.odb
write_def $results/4_route.def

extract_for_timing $results/parasitics/4_route.spef
report_stage $results/reports/4_route
