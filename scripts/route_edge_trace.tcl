# ============================================================================
# route_edge_trace.tcl  routes over a gcell edge of the top's global route
# ============================================================================
#
# Repeats the top's first global route on its clock-tree database, with the
# route stage's layers and reserve, and lists every net whose guides cross
# the horizontal gcell boundaries at and around one point: layer, driver,
# loads and a class (clock, hold cell, spare, east pin, other). Run from
# the root of a checkout, whose own flow settings it reads.
#
#   DB     clock-tree database (3_cts.odb)
#   SDC    the constraints the route stage read
#   X, Y   the point in um (a corner of the congested gcell)
#   SPAN   neighbouring gcell columns and rows on each side (default 2)
#   OUT    tab-separated table of the crossings
#   GUIDES optional: file for the guides of every listed net
#   GRID   optional: CSV of the vertical routes over the upper edge of each
#          gcell in WINDOW ("x0 y0 x1 y1" in um), in percent of CAPACITY
#          tracks, with a net of a non-default rule counted as NDR_TRACKS
#          (3: the double-spaced clock roots, which gives the router's own
#          28 and 27 at the edge of 3.0 and 2.0); for congestion_band.py

source flow/common/libraries.tcl
source flow/common/checks.tcl
source flow/bif_top/config.tcl
source flow/bif_top/constraints.tcl

# The session is the route stage's own up to its first global route, since
# the router weighs nets by the constraints and the parasitics settings
set_thread_count 4
read_physical_views [list $bank_lef $partition_lef]
read_corner_views $corners [list $bank_lib $partition_lib]
read_db $::env(DB)
apply_layout_hook
set ::clock_tree_built 1
read_top_constraints $::env(SDC)
set_layout_defaults
set_wire_rc -clock -layer $clock_rc_layer

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment
utl::teeStringBegin
global_route -verbose
set text [utl::teeStringEnd]
if {![regexp -line {^Total\s+\d+\s+\d+\s+[0-9.]+%\s+\d+ /\s+\d+ /\s+(\d+)} $text -> overflow]} {
    error "global route: no congestion table"
}
puts "global route overflow: $overflow"

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set span [expr {[info exists ::env(SPAN)] ? $::env(SPAN) : 2}]

# The gcell grid from the guides themselves: the smallest guide side
set gcell 0
foreach net [$block getNets] {
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        set side [expr {min([$box dx], [$box dy])}]
        if {$side > 0 && ($gcell == 0 || $side < $gcell)} {
            set gcell $side
        }
    }
    if {$gcell > 0} {
        break
    }
}
if {$gcell == 0} {
    error "no guides after global route"
}
set x [ord::microns_to_dbu $::env(X)]
set y [ord::microns_to_dbu $::env(Y)]
puts "gcell [ord::dbu_to_microns $gcell] um"

# Class of a net by what it connects
proc net_class {net} {
    if {[$net getSigType] eq "CLOCK" || [string match clknet* [$net getName]]} {
        return clock
    }
    if {[llength [$net getBTerms]] > 0} {
        set pins [lmap term [$net getBTerms] {$term getName}]
        if {[llength [lsearch -all -inline -glob $pins mod_*]] > 0} {
            return east_pin
        }
        return pin
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match spare* [$inst getName]]} {
            return spare
        }
        if {[$iterm isOutputSignal] && [string match HB* $master]} {
            return hold_cell
        }
    }
    return other
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set inst [$iterm getInst]
            return "[$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] at [format %.1f,%.1f [ord::dbu_to_microns [[$inst getBBox] xMin]] [ord::dbu_to_microns [[$inst getBBox] yMin]]]"
        }
    }
    foreach term [$net getBTerms] {
        return "port [$term getName]"
    }
    return "-"
}

# Every vertical guide that crosses a horizontal gcell boundary in the window
set rows {}
set output [open $::env(OUT) w]
puts $output "column_um\tboundary_um\tlayer\tnet\tclass\tndr\tdriver\tloads\tports"
set listed {}
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set guides [$net getGuides]
    if {[llength $guides] == 0} {
        continue
    }
    set name [$net getName]
    foreach guide $guides {
        set layer [$guide getLayer]
        if {[$layer getDirection] ne "VERTICAL"} {
            continue
        }
        set box [$guide getBox]
        for {set i -$span} {$i <= $span} {incr i} {
            set cx [expr {$x + $i * $gcell + $gcell / 2}]
            if {[$box xMin] > $cx || [$box xMax] < $cx} {
                continue
            }
            for {set j -$span} {$j <= $span} {incr j} {
                set by [expr {$y + $j * $gcell}]
                if {[$box yMin] < $by && [$box yMax] > $by} {
                    set ndr [expr {[$net getNonDefaultRule] eq "NULL" ? "-" : [[$net getNonDefaultRule] getName]}]
                    set loads [expr {[llength [$net getITerms]] - 1}]
                    set ports [join [lmap t [$net getBTerms] {$t getName}] ,]
                    puts $output [join [list [format %.2f [ord::dbu_to_microns [expr {$x + $i * $gcell}]]] \
                        [format %.2f [ord::dbu_to_microns $by]] [$layer getName] $name [net_class $net] $ndr \
                        [net_driver $net] $loads $ports] \t]
                    dict set listed $name 1
                }
            }
        }
    }
}
close $output

if {[info exists ::env(GUIDES)]} {
    set file [open $::env(GUIDES) w]
    foreach name [dict keys $listed] {
        set net [$block findNet $name]
        foreach guide [$net getGuides] {
            set box [$guide getBox]
            puts $file [join [list $name [[$guide getLayer] getName] {*}[lmap v [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $v}]] \t]
        }
    }
    close $file
}
puts "nets listed: [dict size $listed]"

if {[info exists ::env(GRID)]} {
    lassign [lmap v $::env(WINDOW) {ord::microns_to_dbu $v}] wx0 wy0 wx1 wy1
    set capacity $::env(CAPACITY)
    set ndr_tracks $::env(NDR_TRACKS)
    # gcell columns and boundaries on the grid of the point traced
    set i0 [expr {($wx0 - $x) / $gcell - 1}]
    set i1 [expr {($wx1 - $x) / $gcell + 1}]
    set j0 [expr {($wy0 - $y) / $gcell - 1}]
    set j1 [expr {($wy1 - $y) / $gcell + 1}]
    set use {}
    foreach net [$block getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set weight [expr {[$net getNonDefaultRule] eq "NULL" ? 1 : $ndr_tracks}]
        set crossed {}
        foreach guide [$net getGuides] {
            if {[[$guide getLayer] getDirection] ne "VERTICAL"} {
                continue
            }
            set box [$guide getBox]
            if {[$box xMax] < $wx0 || [$box xMin] > $wx1 || [$box yMax] < $wy0 || [$box yMin] > $wy1} {
                continue
            }
            set a [expr {max($i0, int(floor(double([$box xMin] - $x) / $gcell)))}]
            set b [expr {min($i1, int(ceil(double([$box xMax] - $x) / $gcell)) - 1)}]
            set c [expr {max($j0, int(ceil(double([$box yMin] - $y) / $gcell)))}]
            set d [expr {min($j1, int(floor(double([$box yMax] - $y) / $gcell)))}]
            for {set i $a} {$i <= $b} {incr i} {
                for {set j $c} {$j <= $d} {incr j} {
                    set by [expr {$y + $j * $gcell}]
                    if {[$box yMin] < $by && [$box yMax] > $by} {
                        dict set crossed "$i $j" 1
                    }
                }
            }
        }
        foreach key [dict keys $crossed] {
            dict incr use $key $weight
        }
    }
    set file [open $::env(GRID) w]
    puts $file "x0,y0,x1,y1,usage"
    for {set i $i0} {$i <= $i1} {incr i} {
        for {set j $j0} {$j <= $j1} {incr j} {
            set count [expr {[dict exists $use "$i $j"] ? [dict get $use "$i $j"] : 0}]
            set gx [expr {$x + $i * $gcell}]
            set gy [expr {$y + ($j - 1) * $gcell}]
            puts $file [join [list [ord::dbu_to_microns $gx] [ord::dbu_to_microns $gy] \
                [ord::dbu_to_microns [expr {$gx + $gcell}]] [ord::dbu_to_microns [expr {$gy + $gcell}]] \
                [format %.1f [expr {100.0 * $count / $capacity}]]] ,]
        }
    }
    close $file
    set file [open $::env(GRID).macros w]
    foreach inst [$block getInsts] {
        if {[$inst isBlock]} {
            set box [$inst getBBox]
            puts $file [join [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}] ,]
        }
    }
    close $file
    puts "grid of vertical routes: $::env(GRID)"
}
