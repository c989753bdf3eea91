# ============================================================================
# route.tcl  routing of the full-scale flag ECO and its repair round
# ============================================================================

source flow/common/libraries.tcl
source flow/common/checks.tcl
source flow/common/eco.tcl
source flow/common/reports.tcl
source flow/bif_top/config.tcl
source flow/bif_top/constraints.tcl
source flow/bif_top_eco/config.tcl

set_thread_count 4

read_physical_views [list $bank_lef $partition_lef]
read_corner_views $corners [list $bank_lib $partition_lib]
read_db $eco_results/1_edit.odb
apply_layout_hook

set ::clock_tree_built 1
read_top_constraints $::env(SDC)
set_layout_defaults
set_wire_rc -clock -layer $clock_rc_layer
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment

set block [ord::get_db_block]

# ============================================================================
# Detailed route
# ============================================================================

# The new nets and the nets of 1.1 that gained a pin have guides and no
# wires; every other wire of 1.1 stays where it is
proc route_changed {drc} {
    detailed_route -output_drc $drc -bottom_routing_layer $::bottom_layer -top_routing_layer $::top_layer
    set file [open $drc]
    set violations [regexp -all {violation type:} [read $file]]
    close $file
    puts "detailed route violations: $violations"
    return $violations
}

route_changed $eco_results/reports/2_route.drc
extract_for_timing $eco_results/parasitics/2_route.spef

# Findings with scan_en free for the electrical limits, as in the flow's
# own ECO stage
proc electrical_findings {} {
    unset_case_analysis [get_ports scan_en]
    set counts [dict create \
        slew        [sta::max_slew_violation_count] \
        capacitance [sta::max_capacitance_violation_count] \
        fanout      [sta::max_fanout_violation_count]]
    set_case_analysis 0 [get_ports scan_en]
    return $counts
}

set_max_transition $eco_max_slew [current_design]
set findings [dict merge [eco_findings] [electrical_findings]]
puts "findings on the routed ECO: $findings"

# ============================================================================
# Repair round
# ============================================================================

# Cells and nets of 1.1 carry dont_touch from the edit stage, so the round
# changes new cells and nets only. The cells of 1.1 are locked while the
# new ones are legalized.
# Overflow of the edit's route, and of the route that detailed routing
# last followed: the round's if it ran, else the edit's own
set stream [open $eco_results/reports/1_edit.overflow]
if {![regexp {^edit (\d+)$} [string trim [read $stream]] -> overflow]} {
    error "no overflow figure from the edit stage"
}
close $stream
set edit_overflow $overflow

if {[eco_total $findings] > 0} {
    set record [placement_record]
    set released_cells {}
    foreach inst [$block getInsts] {
        if {[$inst isDoNotTouch] && [$inst getPlacementStatus] eq "PLACED"} {
            lappend released_cells $inst
        }
    }

    global_route -start_incremental
    unset_case_analysis [get_ports scan_en]
    repair_design
    set_case_analysis 0 [get_ports scan_en]
    set repair_options {-skip_pin_swap -skip_gate_cloning -skip_cell_moves -skip_last_gasp -skip_placing_again}
    repair_timing -setup {*}$repair_options
    repair_timing -hold -hold_margin $eco_hold_margin {*}$repair_options
    repair_antennas -iterations $antenna_rounds
    foreach inst $released_cells {
        $inst setPlacementStatus LOCKED
    }
    detailed_placement
    foreach inst $released_cells {
        $inst setPlacementStatus PLACED
    }
    puts "nets cleared for rerouting: [clear_changed_wires $record]"
    file delete $eco_results/reports/2_route.congestion
    global_route -end_incremental -congestion_report_file $eco_results/reports/2_route.congestion
    set overflow [congestion_total $eco_results/reports/2_route.congestion]
    puts "global route overflow after the round: $overflow"

    route_changed $eco_results/reports/2_route.drc
    extract_for_timing $eco_results/parasitics/2_route.spef
    puts "findings after the round: [dict merge [eco_findings] [electrical_findings]]"
}

set figures [open $eco_results/reports/2_route.overflow w]
puts $figures "edit $edit_overflow"
puts $figures "routed $overflow"
close $figures

# The new paths and the code and strobe outputs on the routed wires
set flag_pins {}
set read_pins {}
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {![$inst isDoNotTouch] && [[$inst getMaster] isSequential]} {
        lappend flag_pins {*}[get_pins -of_objects [get_cells $name] -filter "direction == input"]
    } elseif {[string first "$rdata_reg\[" $name] == 0 && [regexp {^[^\[]*\[(\d+)\]} $name -> bit] && $bit < $flag_width} {
        lappend read_pins [get_pins -of_objects [get_cells $name] -filter "name == D"]
    }
}
set path_table $eco_results/reports/eco_paths.tsv
report_endpoints $path_table routed flags $flag_pins
report_endpoints $path_table routed read_data $read_pins
report_endpoints $path_table routed mod_code [get_ports {mod_code[*]}]
report_endpoints $path_table routed mod_strobe [get_ports mod_strobe]

global_connect
check_placement
check_antennas -report_file $eco_results/reports/2_route.antenna

# ============================================================================
# Results
# ============================================================================

report_stage $eco_results/reports/2_route
write_db  $eco_results/2_route.odb
write_def $eco_results/2_route.def
