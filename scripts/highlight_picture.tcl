# ============================================================================
# highlight_picture.tcl  cell outlines of a layout, some marked
# ============================================================================

# Writes x0,y0,x1,y1,kind in um for every macro (macro), standard cell
# (cell) and listed cell (marked), fill and taps aside. A listed name that
# the layout lacks fails.

source flow/common/libraries.tcl
source flow/$::env(LEVEL)/config.tcl

read_physical_views $macro_lefs
read_def $::env(DEF)

set stream [open $::env(HIGHLIGHT)]
set marked {}
foreach name [split [string trim [read $stream]] \n] {
    dict set marked $name 1
}
close $stream

set block [ord::get_db_block]
set out [open $::env(BOXES) w]
puts $out "x0,y0,x1,y1,kind"
set found 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
        continue
    }
    if {[dict exists $marked [$inst getName]]} {
        set kind marked
        incr found
    } elseif {[$inst isBlock]} {
        set kind macro
    } else {
        set kind cell
    }
    set box [$inst getBBox]
    puts $out [join [concat [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}] $kind] ,]
}
close $out
if {$found != [dict size $marked]} {
    error "[expr {[dict size $marked] - $found}] listed cells are not in the layout"
}
puts "marked cells: $found"
