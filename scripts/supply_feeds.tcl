# ============================================================================
# supply_feeds.tcl  top straps and bump feed points for sign-off
# ============================================================================

source flow/common/libraries.tcl
source flow/bif_top/config.tcl

read_physical_views $macro_lefs
read_def $::env(DEF)

set layer      M9
set bump_pitch 50.0
set pad_side   16.0
set point_step 3.5

# ============================================================================
# Straps
# ============================================================================

set block [ord::get_db_block]
set die [$block getDieArea]
set height [ord::dbu_to_microns [$die dy]]

set straps {}
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} {
                continue
            }
            lappend straps [list $net_name [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]] \
                [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box yMax]]]
        }
    }
}
set straps [lsort -real -index 1 $straps]
foreach strap $straps {
    puts [format "strap %-4s %s x %8.3f to %8.3f  y %8.3f to %8.3f" [lindex $strap 0] $layer {*}[lrange $strap 1 end]]
}

# ============================================================================
# Feed points
# ============================================================================

# Each net's straps are 25 um apart, so its bumps take every other one
# and stand 50 um apart both ways. The VSS rows are set half a pitch above
# the VDD rows, so that pads of the two nets never meet. Points run along
# the strap under each pad.
set rows [expr {int(floor(($height - $pad_side) / $bump_pitch)) + 1}]
set first [expr {($height - ($rows - 1) * $bump_pitch) / 2.0}]
foreach net_name {VDD VSS} {
    set points {}
    set shift [expr {$net_name eq "VSS" ? $bump_pitch / 2.0 : 0.0}]
    set index 0
    foreach strap $straps {
        lassign $strap strap_net x0 x1 y0 y1
        if {$strap_net ne $net_name || [incr index] % 2 == 0} {
            continue
        }
        set x [expr {($x0 + $x1) / 2.0}]
        for {set row 0} {$row < $rows} {incr row} {
            set centre [expr {$first + $shift + $row * $bump_pitch}]
            if {$centre - $pad_side / 2.0 < $y0 || $centre + $pad_side / 2.0 > $y1} {
                continue
            }
            for {set offset -2} {$offset <= 2} {incr offset} {
                lappend points [format {["%s", %.3f, %.3f]} $layer $x [expr {$centre + $offset * $point_step}]]
            }
        }
    }
    puts "$net_name [expr {[llength $points] / 5}] bumps"
    puts "$net_name = \[[join $points {, }]\]"
}
