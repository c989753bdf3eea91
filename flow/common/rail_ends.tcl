# ============================================================================
# rail_ends.tcl  clock buffers off the dead ends of the rails
# ============================================================================

# Rail segments of a supply net on one layer, each with the x of the via
# stacks that join it to the straps: {y x0 x1 {x ...}}, in database units
proc rail_segments {net_name rail_layer stack_layer} {
    set block [ord::get_db_block]
    set net [$block findNet $net_name]
    set rails {}
    set stacks {}
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia]} {
                set via [$sbox getBlockVia]
                if {$via eq "NULL" || $via eq ""} {
                    set via [$sbox getTechVia]
                }
                if {$via ne "NULL" && $via ne "" && [[$via getBottomLayer] getName] eq $stack_layer} {
                    lappend stacks [list [expr {([$sbox xMin] + [$sbox xMax]) / 2}] [expr {([$sbox yMin] + [$sbox yMax]) / 2}]]
                }
            } elseif {[[$sbox getTechLayer] getName] eq $rail_layer && [$sbox getDX] > [$sbox getDY]} {
                lappend rails [list [expr {([$sbox yMin] + [$sbox yMax]) / 2}] [$sbox xMin] [$sbox xMax]]
            }
        }
    }
    if {![llength $rails] || ![llength $stacks]} {
        error "rail_segments: $net_name has no $rail_layer rails or no stacks from $stack_layer"
    }

    set tolerance [ord::microns_to_dbu 0.05]
    set segments {}
    foreach rail $rails {
        lassign $rail y x0 x1
        set on_rail {}
        foreach stack $stacks {
            lassign $stack x stack_y
            if {abs($stack_y - $y) <= $tolerance && $x >= $x0 && $x <= $x1} {
                lappend on_rail $x
            }
        }
        lappend segments [list $y $x0 $x1 [lsort -integer -unique $on_rail]]
    }
    return $segments
}

# Clock buffers whose centre lies more than reach beyond the stacks of
# their rails are moved onto the nearest stack, ahead of a detailed
# placement. Both rails of a cell count, and where their stacks leave no
# common span, the first net's alone. Returns the moved cells.
proc clear_rail_ends {net_names rail_layer stack_layer patterns reach} {
    set block [ord::get_db_block]
    foreach net_name $net_names {
        dict set segments $net_name [rail_segments $net_name $rail_layer $stack_layer]
    }
    set reach [ord::microns_to_dbu $reach]
    set tolerance [ord::microns_to_dbu 0.05]
    set moved {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set match 0
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set match 1
            }
        }
        if {!$match || [$inst isFixed]} {
            continue
        }
        set box [$inst getBBox]
        set centre [expr {([$box xMin] + [$box xMax]) / 2}]

        # Span between the outer stacks of each net's rail under the cell
        set spans {}
        foreach net_name $net_names {
            foreach edge [list [$box yMin] [$box yMax]] {
                foreach segment [dict get $segments $net_name] {
                    lassign $segment y x0 x1 stacks
                    if {abs($y - $edge) <= $tolerance && $centre >= $x0 && $centre <= $x1 && [llength $stacks]} {
                        lappend spans [list [lindex $stacks 0] [lindex $stacks end]]
                    }
                }
            }
        }
        if {![llength $spans]} {
            continue
        }
        set low  [tcl::mathfunc::max {*}[lmap span $spans {lindex $span 0}]]
        set high [tcl::mathfunc::min {*}[lmap span $spans {lindex $span 1}]]
        if {$low > $high} {
            lassign [lindex $spans 0] low high
        }
        if {$centre < $low - $reach} {
            set target $low
        } elseif {$centre > $high + $reach} {
            set target $high
        } else {
            continue
        }
        lassign [$inst getLocation] x y
        $inst setLocation [expr {$x + $target - $centre}] $y
        lappend moved $name
    }
    return $moved
}
