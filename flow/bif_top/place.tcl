# ============================================================================
# place.tcl  bif_top placement, scan stitching and repair
# ============================================================================

source flow/common/libraries.tcl
source flow/common/checks.tcl
source flow/common/regions.tcl
source flow/common/reports.tcl
source flow/common/spares.tcl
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
# Spare cells
# ============================================================================

# Groups by unit, each at the centre of its share of the unit's cells. The
# APB bridge's flop takes pclk. Each bank pin channel gets a group as a
# member of its region, since the legalizer keeps other cells out.
set spare_list {}
set enable_net [port_net scan_en]
set group      0

foreach {unit count clock prefixes exclusions} {
    reg_block          2  clk   {u_reg_block.}              {u_reg_block.gen_facet}
    apb_bridge         1  pclk  {u_apb_bridge.}             {}
    sequencer          1  clk   {u_sequencer.}              {}
    splitter_crossbar  3  clk   {u_splitter. u_crossbar.}   {}
    ingress            2  clk   {u_ingress.}                {}
    egress             2  clk   {u_egress.}                 {}
    gain_table         1  clk   {u_reg_block.gen_facet}     {}
} {
    foreach place [unit_places [unit_cells $prefixes $exclusions] $count] {
        create_spare_group [format g%02d $group] $unit $place [port_net $clock] $enable_net NULL
        incr group
    }
}

set block [ord::get_db_block]
for {set channel 0} {$channel < 4} {incr channel} {
    set region [$block findRegion "bank_channel_$channel"]
    set place [central_place [$region getRegionInsts] $region]
    create_spare_group [format g%02d $group] "channel\[$channel\]" $place [port_net clk] $enable_net $region
    incr group
}
write_spare_list $results/reports/spares.tsv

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
