# ============================================================================
# port_slacks.tcl  bif_top port input slacks of one corner
# ============================================================================

source flow/common/libraries.tcl
source flow/common/checks.tcl
source flow/bif_top/config.tcl
source flow/bif_top/constraints.tcl

set_thread_count 4
set results build/$level
set corner $::env(CORNER)

# ============================================================================
# Routed layout at one corner
# ============================================================================

read_physical_views [list $bank_lef $partition_lef]
read_timing_views $corner [list $bank_lib $partition_lib]
read_db $results/4_route.odb
apply_layout_hook

# The port budgets' reference pin is picked as the constraints are read.
# Read before extraction, they took another register than sign-off's, and
# a bit trimmed to 10 ps of hold at FF here kept 0.7 ps in sign-off. They
# are therefore read on the extracted layout, and the parasitics again
# after them, since a load set later is timed wrongly until then.
set_layout_defaults
extract_for_timing $results/parasitics/5_eco_ports_$corner.spef
set ::clock_tree_built 1
read_top_constraints $::env(SDC)
read_spef $results/parasitics/5_eco_ports_$corner.spef
if {[info exists ::core] && [lsearch $::core -reference_pin] >= 0} {
    puts "port budget reference at $corner: [get_full_name [lindex $::core [expr {[lsearch $::core -reference_pin] + 1}]]]"
}

# ============================================================================
# Slacks
# ============================================================================

# Setup at the slow corner and hold at the fast one, for every endpoint
# that a functional input reaches
set delay [expr {$corner eq $port_setup_corner ? "max" : "min"}]
set stream [open $results/reports/5_eco.ports_$corner w]
set count 0
foreach path [find_timing_paths -path_delay $delay -from [all_inputs -no_clocks] \
        -group_path_count 100000 -endpoint_path_count 1 -slack_max 100000] {
    puts $stream "[get_full_name [get_property $path endpoint]]\t[get_property $path slack]"
    incr count
}
close $stream
if {$count == 0} {
    error "no port input paths at $corner"
}
puts "port input endpoints at $corner ($delay): $count"
