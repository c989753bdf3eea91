# ============================================================================
# write_constraints.tcl  stand-alone SDC of the ECO layout and a mode
# ============================================================================

source flow/common/libraries.tcl
source flow/bif_top/config.tcl
source flow/bif_top_eco/config.tcl

set_thread_count 4
set results $eco_results
set mode $::env(MODE)

read_physical_views $macro_lefs
read_timing_views SS $macro_libs
read_db $results/3_final.odb
set_layout_defaults
read_spef $results/final.spef

# The timer writes back what it read, with the budgets that the helpers
# compute from the built tree as plain numbers
set ::clock_tree_built 1
read_sdc constraints/${level}_$mode.sdc
file mkdir $results/views
write_sdc -no_timestamp -digits 4 $results/views/${level}_$mode.sdc

# The written file must read alone, without the helpers
set file [open $results/views/${level}_$mode.sdc]
set text [read $file]
close $file
set commands [join [lsearch -all -inline -not -regexp [split $text \n] {^\s*#}] \n]
if {[regexp {source|at_mean_arrival|mean_clock_arrival|\$[A-Za-z:]} $commands] || [string first "\$\{" $commands] >= 0} {
    error "written constraints still call a helper or a variable"
}
puts "wrote $results/views/${level}_$mode.sdc, [llength [split $text \n]] lines"
