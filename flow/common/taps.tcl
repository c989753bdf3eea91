# ============================================================================
# taps.tcl  tap cells for row pieces the tap command skipped
# ============================================================================

# The stock tap command leaves rows under 14 um beside a macro without a
# tap, which would strand the pin-channel cells. Each row piece that has
# none gets one in its middle, so no cell stands further than half the
# piece from it.
proc add_missing_taps {master_name} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]

    set taps {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lassign [$inst getLocation] x y
            dict lappend taps $y $x
        }
    }

    set added 0
    foreach row [$block getRows] {
        set box [$row getBBox]
        set y [$box yMin]
        set covered 0
        if {[dict exists $taps $y]} {
            foreach x [dict get $taps $y] {
                if {$x >= [$box xMin] && $x < [$box xMax]} {
                    set covered 1
                    break
                }
            }
        }
        if {$covered} {
            continue
        }

        set site [[$row getSite] getWidth]
        set x [expr {[$box xMin] + ([$box dx] / 2 / $site) * $site}]
        set tap [odb::dbInst_create $block $master "TAP_ADDED_$added"]
        $tap setOrient [$row getOrient]
        $tap setLocation $x $y
        $tap setPlacementStatus FIRM
        incr added
    }
    return $added
}
