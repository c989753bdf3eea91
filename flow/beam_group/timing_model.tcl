# ============================================================================
# timing_model.tcl  beam_group Liberty view of one corner
# ============================================================================

source flow/common/libraries.tcl
source flow/beam_group/config.tcl
source flow/common/clocks.tcl

set_thread_count 4
set results build/$level
set corner $::env(CORNER)

read_physical_views [list $sram_lef]
read_timing_views $corner [list $sram_lib]
read_db $results/6_final.odb

# The port drivers are left out, or every arc of the view would carry the
# clock port's driver a second time at the top
file mkdir $results/views
set source [open $::env(SDC)]
set filtered [open $results/views/${level}_model.sdc w]
foreach line [split [read $source] \n] {
    if {![string match *set_driving_cell* $line]} {
        puts $filtered $line
    }
}
close $source
close $filtered

# Parasitics first, so that the port budgets find their mean arrival on
# the extracted tree
set_layout_defaults
read_spef $results/final.spef
set ::clock_tree_built 1
read_sdc $results/views/${level}_model.sdc

write_timing_model -cell_name $level -library_name ${level}_$corner $results/views/${level}_$corner.lib

# ============================================================================
# Register latency
# ============================================================================

# The view gives only the earliest and latest clock path, and the early
# SRAM taps pull the first down, so their middle lay 40 ps under the mean
# register latency. The top balances its registers to this mean instead.
set latencies {}
foreach pin [all_registers -clock_pins] {
    if {![string match fakeram* [get_property [get_property $pin instance] ref_name]]} {
        lappend latencies [clock_arrival $pin]
    }
}
set file [open $results/views/${level}_latency_$corner.txt w]
puts $file [format "clk_mean_ps %.1f\nregisters %d" [mean_of $latencies] [llength $latencies]]
close $file
puts [format "mean register latency at %s: %.1f ps over %d registers" $corner [mean_of $latencies] [llength $latencies]]
