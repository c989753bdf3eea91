# ============================================================================
# abstract.tcl  beam_group LEF abstract for the top
# ============================================================================

source flow/common/libraries.tcl
source flow/beam_group/config.tcl
source flow/common/abstract.tcl

set_thread_count 4
set results build/$level

read_physical_views [list $sram_lef]
read_db $results/6_final.odb

# Each layer the partition uses is closed over its whole outline, which
# leaves the top M7 and above, and the M6 supply straps as pins
file mkdir $results/views
write_abstract_lef -bloat_occupied_layers $results/views/$level.lef

# ============================================================================
# Code pin layer
# ============================================================================

# The closed layers reach 17 nm past the north and south edges, as far as
# the via stacks on the edge rails, and so cover the outer end of every
# code pin, which the top then cannot reach without a short. The pin layer
# is closed over the die only, plus the supply wires that stand past it.
set block [ord::get_db_block]
set die [$block getDieArea]
set pin_rects [list [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]]
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne $north_layer} {
                continue
            }
            if {[$box yMax] > [$die yMax]} {
                lappend pin_rects [list [$box xMin] [$die yMax] [$box xMax] [$box yMax]]
            }
            if {[$box yMin] < [$die yMin]} {
                lappend pin_rects [list [$box xMin] [$box yMin] [$box xMax] [$die yMin]]
            }
        }
    }
}

set file [open $results/views/$level.lef]
set lines [split [read $file] \n]
close $file

set output {}
set in_obstruction 0
set in_layer 0
foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
        set in_obstruction 1
    } elseif {[regexp {^\s*END\s*$} $line]} {
        set in_obstruction 0
    }
    if {$in_obstruction && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> name]} {
        set in_layer [expr {$name eq $north_layer}]
        lappend output $line
        if {$in_layer} {
            foreach rect $pin_rects {
                lappend output [format "     RECT  %s %s %s %s ;" {*}[lmap value $rect {ord::dbu_to_microns $value}]]
            }
        }
        continue
    }
    if {$in_layer && [regexp {^\s*RECT\s} $line]} {
        continue
    }
    set in_layer 0
    lappend output $line
}

set file [open $results/views/$level.lef w]
puts -nonewline $file [join $output \n]
close $file
puts "code pin layer closed by [llength $pin_rects] rectangles"
keep_supply_layer $results/views/$level.lef M6
