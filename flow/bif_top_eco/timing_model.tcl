# ============================================================================
# timing_model.tcl  full-scale flag ECO Liberty view of one corner
# ============================================================================

source flow/common/libraries.tcl
source flow/bif_top/config.tcl
source flow/bif_top_eco/config.tcl
source flow/bif_top/constraints.tcl

set_thread_count 4
set results $eco_results
set corner $::env(CORNER)

read_physical_views $macro_lefs
read_timing_views $corner $macro_libs
read_db $results/3_final.odb

# The view is checked against flat timing, which times the inputs of a gate
# that share a net one by one. The layout hook sets the router's timer to
# do the same in this session only.
set timing_view 1
apply_layout_hook

# As for the partition, the port drivers are left out of the view's arcs
file mkdir $results/views
set source [open $::env(SDC)]
set filtered [open $results/views/${level}_model_$corner.sdc w]
foreach line [split [read $source] \n] {
    if {![string match *set_driving_cell* $line]} {
        puts $filtered $line
    }
}
close $source
close $filtered

set_layout_defaults
read_spef $results/final.spef
set ::clock_tree_built 1
read_top_constraints $results/views/${level}_model_$corner.sdc

write_timing_model -cell_name $level -library_name ${level}_$corner $results/views/${level}_$corner.lib
