# ============================================================================
# layout_picture.tcl  PNG picture of a layout from its DEF
# ============================================================================

source flow/common/libraries.tcl
source flow/$::env(LEVEL)/config.tcl

read_physical_views $macro_lefs
read_def $::env(DEF)

# Supply wires hidden, so that cells and macros stay readable
save_image -width $::env(WIDTH) \
    -display_option {{Nets/Power} false} \
    -display_option {{Nets/Ground} false} \
    $::env(IMAGE)
