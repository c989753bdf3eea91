# ============================================================================
# place.tcl  bif_top placement, scan stitching and repair
# ============================================================================

source flow/common/libraries.tcl
source flow/common/checks.tcl
source flow/common/regions.tcl
source flow/common/reports.tcl
source flow/bif_top/config.tcl

set_thread_count 4
set results build/$level

# ============================================================================
# Floorplan and constraints
# ============================================================================

read_physical_views [list $bank_lef $partition_lef]
read_timing_views SS [list $bank_lib $partition_lib]
read_db $results/1_floorplan.odb
apply_layout_hook

set ::clock_tree_built 0
read_constraints_strictly $::env(SDC)
set_layout_defaults

# ============================================================================
# Global placement
# ============================================================================

# The placer judges congestion from global routes, so it takes the route
# stage's layers and reserve; against the full capacity the middle band
# looked routable and overflowed at global route. It aims below the
# reserve by the share of cells that the tree and the repairs add later.
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment
global_placement -timing_driven -routability_driven -density $place_density \
    -routability_target_rc_metric $place_route_target

# The scan inputs stay open until the chains are stitched behind the tree
check_timing_setup */SI

# ============================================================================
# Repair and legalization
# ============================================================================

# Every input gets its own buffer, the reset and select pins among them,
# which otherwise meet a synchronizer or gate straight from the pin. The
# outputs leave from the egress registers.
buffer_ports -inputs
estimate_parasitics -placement
repair_design -case_ports
join_regions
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
