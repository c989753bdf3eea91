# ============================================================================
# spares.tcl  spare-cell groups placed by query
# ============================================================================

# Group contents
set spare_cells {
    inv    INVx2_ASAP7_75t_L   2
    buf    BUFx4_ASAP7_75t_L   2
    nand2  NAND2x1_ASAP7_75t_L 2
    nor2   NOR2x1_ASAP7_75t_L  2
    aoi22  AOI22x1_ASAP7_75t_L 1
    oai22  OAI22x1_ASAP7_75t_L 1
    xor2   XOR2x1_ASAP7_75t_L  1
}
set spare_flop_master SDFHx1_ASAP7_75t_L
set spare_tie_master  TIELOx1_ASAP7_75t_L

# ============================================================================
# Queries on the placed cells
# ============================================================================

# Centre of an instance in database units
proc inst_centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Placed standard cells whose names, read without escapes, begin with one
# of the prefixes and with none of the exclusions
proc unit_cells {prefixes {exclusions {}}} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
            continue
        }
        set name [string map {\\ ""} [$inst getName]]
        set hit 0
        foreach prefix $prefixes {
            if {$prefix eq "" || [string first $prefix $name] == 0} {
                set hit 1
            }
        }
        foreach prefix $exclusions {
            if {[string first $prefix $name] == 0} {
                set hit 0
            }
        }
        if {$hit} {
            lappend cells $inst
        }
    }
    return $cells
}

# Global placement leaves some cells in channels without rows or inside a
# region that they don't belong to, where the legalizer would not keep a
# group. A place is taken only where a row lies and, outside the group's
# own region, no region.
proc legal_spot {x y region} {
    global spare_rows spare_regions
    if {![info exists spare_rows]} {
        set spare_rows [dict create]
        foreach row [[ord::get_db_block] getRows] {
            set box [$row getBBox]
            dict lappend spare_rows [$box yMin] [list [$box xMin] [$box xMax] [$box yMax]]
        }
        set spare_regions {}
        foreach other [[ord::get_db_block] getRegions] {
            foreach box [$other getBoundaries] {
                lappend spare_regions [list $other [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    set on_row 0
    set height [[[lindex [[ord::get_db_block] getRows] 0] getSite] getHeight]
    set first [tcl::mathfunc::min {*}[dict keys $spare_rows]]
    set bottom [expr {$first + ($y - $first) / $height * $height}]
    if {[dict exists $spare_rows $bottom]} {
        foreach span [dict get $spare_rows $bottom] {
            lassign $span left right top
            if {$y < $top && $x >= $left && $x < $right} {
                set on_row 1
            }
        }
    }
    if {!$on_row} {
        return 0
    }
    foreach entry $spare_regions {
        lassign $entry other left bottom right top
        set inside [expr {$x >= $left && $x < $right && $y >= $bottom && $y < $top}]
        if {$inside && $other ne $region} {
            return 0
        }
    }
    if {$region ne "NULL"} {
        foreach entry $spare_regions {
            lassign $entry other left bottom right top
            if {$other eq $region && $x >= $left && $x < $right && $y >= $bottom && $y < $top} {
                return 1
            }
        }
        return 0
    }
    return 1
}

# The cell nearest to the centre of the given cells, as a place that the
# logic already uses. Clock gates are passed over, since the tree moves
# them.
proc central_place {cells {region NULL}} {
    if {$cells eq {}} {
        error "spare group without cells to serve"
    }
    set sum_x 0.0
    set sum_y 0.0
    foreach inst $cells {
        lassign [inst_centre $inst] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set centre_x [expr {$sum_x / [llength $cells]}]
    set centre_y [expr {$sum_y / [llength $cells]}]
    set best {}
    foreach inst $cells {
        lassign [inst_centre $inst] x y
        if {[string match ICG* [[$inst getMaster] getName]] || ![legal_spot $x $y $region]} {
            continue
        }
        set gap [expr {hypot($x - $centre_x, $y - $centre_y)}]
        if {$best eq {} || $gap < $best_gap} {
            set best [list $x $y]
            set best_gap $gap
        }
    }
    if {$best eq {}} {
        error "no legal place among [llength $cells] cells"
    }
    return $best
}

# Places for several groups of one unit: the cells cut into equal slices
# along the unit's longer side, one place in each
proc unit_places {cells count} {
    set xs {}
    set ys {}
    set keyed {}
    foreach inst $cells {
        lassign [inst_centre $inst] x y
        lappend xs $x
        lappend ys $y
        lappend keyed [list $x $y $inst]
    }
    set spread_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set spread_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$spread_x >= $spread_y ? 0 : 1}]
    set sorted {}
    foreach entry [lsort -integer -index $axis $keyed] {
        lappend sorted [lindex $entry 2]
    }
    set places {}
    set total [llength $sorted]
    for {set slice 0} {$slice < $count} {incr slice} {
        set first [expr {$slice * $total / $count}]
        set last  [expr {($slice + 1) * $total / $count - 1}]
        lappend places [central_place [lrange $sorted $first $last]]
    }
    return $places
}

# ============================================================================
# Group creation
# ============================================================================

# Creates one group at a place (database units). Every input is tied low
# by the group's own tie cell and the combinational cells are dont_touch.
# The flop takes the clock net and the scan enable, and its SI stays open
# for the chain.
proc create_spare_group {group unit place clock_net enable_net region} {
    global spare_cells spare_flop_master spare_tie_master spare_list
    set db    [ord::get_db]
    set block [ord::get_db_block]
    lassign $place x y
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set y [expr {$y - $y % $row_height}]

    set members {}
    set tie [odb::dbInst_create $block [$db findMaster $spare_tie_master] "spare_${group}_tie"]
    set tie_net [odb::dbNet_create $block "spare_${group}_tie_low"]
    [$tie findITerm L] connect $tie_net
    $tie_net setSigType SIGNAL
    lappend members $tie -

    foreach {kind master count} $spare_cells {
        for {set index 0} {$index < $count} {incr index} {
            set inst [odb::dbInst_create $block [$db findMaster $master] "spare_${group}_${kind}_$index"]
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} {
                    $iterm connect $tie_net
                }
            }
            lappend members $inst -
        }
    }

    set flop [odb::dbInst_create $block [$db findMaster $spare_flop_master] "spare_${group}_flop"]
    [$flop findITerm D] connect $tie_net
    [$flop findITerm SE] connect $enable_net
    [$flop findITerm CLK] connect $clock_net
    lappend members $flop [$clock_net getName]

    # Two rows of about 3 um, which the legalizer then fits into free sites
    set offset 0
    set row 0
    foreach {inst clock} $members {
        $inst setLocation [expr {$x + $offset}] [expr {$y + $row * $row_height}]
        incr offset [[$inst getMaster] getWidth]
        if {$offset > [ord::microns_to_dbu 3.0]} {
            set offset 0
            incr row
        }
        $inst setPlacementStatus PLACED
        if {$inst ne $flop} {
            $inst setDoNotTouch 1
        }
        if {$region ne "NULL"} {
            $region addInst $inst
        }
        lappend spare_list [list [$inst getName] [[$inst getMaster] getName] $group $unit $clock \
            [format %.3f [ord::dbu_to_microns $x]] [format %.3f [ord::dbu_to_microns $y]]]
    }
    $tie_net setDoNotTouch 1
    return $members
}

# The port's net, which the clock tree is built from
proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "no net on port $name"
    }
    $bterm getNet
}

proc write_spare_list {file} {
    global spare_list
    file mkdir [file dirname $file]
    set channel [open $file w]
    puts $channel [join {cell master group unit clock x_um y_um} "\t"]
    foreach entry $spare_list {
        puts $channel [join $entry "\t"]
    }
    close $channel
    puts "spare cells: [llength $spare_list] in [expr {[llength $spare_list] / 13}] groups, listed in $file"
}
