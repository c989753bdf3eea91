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
# The ECO stage reads the routed layout; make ingress-ports reads the
# final one (DB, OUT)
set layout [expr {[info exists ::env(DB)] ? $::env(DB) : "$results/4_route.odb"}]
set output [expr {[info exists ::env(OUT)] ? $::env(OUT) : "$results/reports/5_eco.ports_$corner"}]
read_db $layout
apply_layout_hook

# The port budgets' reference pin is picked as the constraints are read,
# from the clock arrivals, so the parasitics come first, and again after
# the constraints, since a load set later is timed wrongly until then.
# They are OpenROAD's extraction of the routed layout, as sign-off's are
# (scripts/open_parasitics.tcl): on the layout tool's own extraction the
# ingress registers' clock came 10.6 ps earlier at FF than on sign-off's,
# and a bit held to 10 ps here kept 2.2 ps in sign-off.
set_layout_defaults
read_spef $::env(PORT_SPEF)
set ::clock_tree_built 1
read_top_constraints $::env(SDC)
read_spef $::env(PORT_SPEF)
if {[info exists ::core] && [lsearch $::core -reference_pin] >= 0} {
    puts "port budget reference at $corner: [get_full_name [lindex $::core [expr {[lsearch $::core -reference_pin] + 1}]]]"
}

# ============================================================================
# Slacks
# ============================================================================

# Setup at the slow corner and hold at the fast one, for every endpoint
# that a functional input reaches
set delay [expr {$corner eq $port_setup_corner ? "max" : "min"}]
file mkdir [file dirname $output]
set stream [open $output w]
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
