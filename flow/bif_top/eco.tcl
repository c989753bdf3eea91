# ============================================================================
# eco.tcl  bif_top last repairs on the routed layout
# ============================================================================

source flow/common/libraries.tcl
source flow/common/checks.tcl
source flow/common/regions.tcl
source flow/common/eco.tcl
source flow/common/reports.tcl
source flow/bif_top/config.tcl
source flow/bif_top/constraints.tcl

set_thread_count 4
set results build/$level

# ============================================================================
# Routed layout
# ============================================================================

read_physical_views [list $bank_lef $partition_lef]
read_corner_views $corners [list $bank_lib $partition_lib]
read_db $results/4_route.odb
apply_layout_hook

set ::clock_tree_built 1
read_top_constraints $::env(SDC)
set_layout_defaults
extract_for_timing $results/parasitics/5_eco_before.spef

# Sign-off read one repair buffer's input at 343 ps, over the cells' limit
# of 320 ps, which this session's extraction had kept under it, so the
# round repairs slew to a tighter limit of its own
set_max_transition $eco_max_slew [current_design]

# ============================================================================
# Findings
# ============================================================================

# Sign-off also holds the slew of nets that case analysis makes constant,
# such as the scan enable in func mode, which this timer leaves out. The
# electrical findings and repair therefore run with scan_en free.
proc electrical_findings {} {
    unset_case_analysis [get_ports scan_en]
    set counts [dict create \
        slew        [sta::max_slew_violation_count] \
        capacitance [sta::max_capacitance_violation_count] \
        fanout      [sta::max_fanout_violation_count]]
    set_case_analysis 0 [get_ports scan_en]
    return $counts
}

set findings [dict merge [eco_findings] [electrical_findings]]
puts "ECO findings: $findings"

# The port budgets count from the mean clock arrival, which this session
# reads with both corners loaded and sign-off with one. At the fast corner
# the first flop of the pclk chain met hold by 7.2 ps here and missed it by
# 0.6 ps in sign-off, so port inputs are held to a margin at that corner.
proc port_hold_endpoints {margin corner} {
    set pins {}
    foreach path [find_timing_paths -path_delay min -from [all_inputs -no_clocks] -corner $corner \
            -slack_max $margin -group_path_count 10000 -endpoint_path_count 1] {
        lappend pins [get_full_name [get_property $path endpoint]]
    }
    return [lsort -unique $pins]
}
set port_pins [port_hold_endpoints $port_hold_margin $port_hold_corner]
dict set findings port_hold [llength $port_pins]
puts "port inputs under the hold margin at $port_hold_corner: [llength $port_pins]"

# ============================================================================
# Repair round
# ============================================================================

# Only a layout with something to repair is changed, so that a clean one
# passes through with its wires untouched
if {[eco_total $findings] > 0} {
    set record [placement_record]

    global_route -start_incremental
    foreach pin $port_pins {
        insert_buffer -buffer_cell $port_hold_cell -load_pins [list $pin] -buffer_name port_hold -net_name port_hold
    }
    unset_case_analysis [get_ports scan_en]
    repair_design
    set_case_analysis 0 [get_ports scan_en]
    repair_timing -setup
    repair_timing -hold -hold_margin $route_hold_margin
    join_regions
    repair_antennas -iterations $antenna_rounds
    detailed_placement
    puts "nets cleared for rerouting: [clear_changed_wires $record]"
    global_route -end_incremental

    detailed_route -output_drc $results/reports/5_eco.drc -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer
    global_connect
    check_placement

    extract_for_timing $results/parasitics/5_eco.spef
    puts "ECO findings after the round: [dict merge [eco_findings] [electrical_findings]]"
}

# ============================================================================
# Results
# ============================================================================

report_stage $results/reports/5_eco
write_db  $results/5_eco.odb
write_def $results/5_eco.def
