# ============================================================================
# congestion_picture.tcl  global-route congestion map of a placed layout
# ============================================================================

source flow/common/libraries.tcl
source flow/$::env(LEVEL)/config.tcl

read_physical_views $macro_lefs
read_def $::env(DEF)

# The router's own figures are in the stage log; this picture repeats
# its global route with the stage's layers and adjustment
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment
global_route -allow_congestion
gui::set_heatmap Routing rebuild
gui::set_heatmap Routing ShowNumbers 0

save_image -width $::env(WIDTH) \
    -display_option {{Nets/Power} false} \
    -display_option {{Nets/Ground} false} \
    -display_option {{Nets/Signal} false} \
    -display_option {{Nets/Clock} false} \
    -display_option {{Heat Maps/Routing Congestion} true} \
    $::env(IMAGE)
