# ============================================================================
# congestion_picture.tcl  global-route congestion grid of a placed layout
# ============================================================================

source flow/common/libraries.tcl
source flow/$::env(LEVEL)/config.tcl

read_physical_views $macro_lefs
read_def $::env(DEF)

# The stage log holds the router's own figures. This session repeats the
# global route with the stage's layers and reserve and writes the usage of
# each gcell and the macro outlines for the picture.
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment
global_route -allow_congestion
gui::dump_heatmap Routing $::env(GRID)

set file [open $::env(GRID).macros w]
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isBlock]} {
        set box [$inst getBBox]
        puts $file [join [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}] ,]
    }
}
close $file
