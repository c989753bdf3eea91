# ============================================================================
# layout_picture.tcl  PNG picture of a layout from its DEF
# ============================================================================

source flow/common/libraries.tcl
source flow/$::env(LEVEL)/config.tcl

read_physical_views $macro_lefs
read_def $::env(DEF)

# Cells named in a list, such as an ECO's, are highlighted
if {[info exists ::env(HIGHLIGHT)] && $::env(HIGHLIGHT) ne ""} {
    set stream [open $::env(HIGHLIGHT)]
    set names [split [string trim [read $stream]] \n]
    close $stream
    set block [ord::get_db_block]
    foreach name $names {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            error "no cell $name to highlight"
        }
        gui::highlight_inst $inst 0
    }
    puts "highlighted cells: [llength $names]"
}

# Supply wires hidden, so that cells and macros stay readable
save_image -width $::env(WIDTH) \
    -display_option {{Nets/Power} false} \
    -display_option {{Nets/Ground} false} \
    $::env(IMAGE)
