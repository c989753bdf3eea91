# ============================================================================
# route.tcl  detailed routing of the trial fix's nets
# ============================================================================

source flow/common/libraries.tcl
source flow/common/checks.tcl
source flow/common/reports.tcl
source flow/bif_top/config.tcl
source flow/bif_top/constraints.tcl
source flow/bif_top_trial/config.tcl

set_thread_count 4

read_physical_views [list $bank_lef $partition_lef]
read_corner_views $corners [list $bank_lib $partition_lib]
read_db $trial_results/1_edit.odb
apply_layout_hook

set ::clock_tree_built 1
read_top_constraints $::env(SDC)
set_layout_defaults
set_wire_rc -clock -layer $clock_rc_layer
set_routing_layers -signal $signal_layers -clock $clock_layers

# ============================================================================
# Detailed route
# ============================================================================

# Only the nets without wires are routed; the base layers stay as they are,
# so no cell can be added or moved to repair what the route gives
detailed_route -output_drc $trial_results/reports/2_route.drc \
    -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer
set stream [open $trial_results/reports/2_route.drc]
set violations [regexp -all {violation type:} [read $stream]]
close $stream
puts "detailed route violations: $violations"
check_antennas -report_file $trial_results/reports/2_route.antenna
extract_for_timing $trial_results/parasitics/2_route.spef

# Wire length of each net that the fix touched, before and after
set stream [open $trial_results/reports/wiring_before.tsv]
set table [open $trial_results/reports/wiring.tsv w]
puts $table "net\tbefore_um\tafter_um"
set total_before 0.0
set total_after 0.0
foreach line [split [string trim [read $stream]] \n] {
    lassign [split $line \t] name before
    set net [[ord::get_db_block] findNet $name]
    set after [expr {[$net getWire] eq "NULL" ? 0.0 : [ord::dbu_to_microns [[$net getWire] getLength]]}]
    puts $table [format "%s\t%.2f\t%.2f" $name $before $after]
    set total_before [expr {$total_before + $before}]
    set total_after [expr {$total_after + $after}]
}
close $stream
puts $table [format "total\t%.2f\t%.2f" $total_before $total_after]
close $table
puts [format "wire of the touched nets: %.1f um before, %.1f um after" $total_before $total_after]

# ============================================================================
# Paths of the fix
# ============================================================================

# Setup at SS and hold at FF into the spare flop and into the sequencer's
# acceptance, on the routed wires
set stream [open $trial_results/reports/used_spares.txt]
set used [split [string trim [read $stream]] \n]
close $stream
set flop_pins {}
foreach name $used {
    if {[string match *_flop $name]} {
        lappend flop_pins [get_pins $name/D]
    }
}
set table [open $trial_results/reports/trial_paths.tsv w]
foreach {group pins} [list hold_register $flop_pins acceptance [get_pins -of_objects [get_nets trial_enable_held_n] -filter "direction == input"]] {
    set line [list $group]
    foreach {delay corner} {max SS min FF} {
        set paths [find_timing_paths -path_delay $delay -through $pins -corner $corner -group_path_count 1]
        if {$paths eq {}} {
            error "no $delay path through $group at $corner"
        }
        lappend line [format %.1f [get_property [lindex $paths 0] slack]]
    }
    puts $table [join $line \t]
    puts "paths through $group: setup SS [lindex $line 1] ps, hold FF [lindex $line 2] ps"
}
close $table

# ============================================================================
# Results
# ============================================================================

report_stage $trial_results/reports/2_route
write_db  $trial_results/2_route.odb
write_def $trial_results/2_route.def
