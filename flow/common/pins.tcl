# ============================================================================
# pins.tcl  ports placed in rows along one die edge
# ============================================================================

# Signal ports in the order of the patterns, bus bits in index order
proc matching_ports {patterns} {
    set block [ord::get_db_block]
    set ordered {}
    foreach pattern $patterns {
        set names {}
        foreach bterm [$block getBTerms] {
            if {[$bterm getSigType] ne "SIGNAL"} {
                continue
            }
            if {[string match $pattern [$bterm getName]]} {
                lappend names [$bterm getName]
            }
        }
        if {$names eq {}} {
            error "no port matches $pattern"
        }
        lappend ordered {*}[lsort -dictionary $names]
    }
    return $ordered
}

# Ports are set one step apart starting at the given distance along the
# edge. West and east rows run from north to south, north and south rows
# from west to east.
proc place_port_row {patterns edge layer first step} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set width [ord::dbu_to_microns [$die dx]]
    set height [ord::dbu_to_microns [$die dy]]
    set position $first
    set names [matching_ports $patterns]

    foreach name $names {
        switch $edge {
            west  { set location [list 0.0 $position] }
            east  { set location [list $width $position] }
            north { set location [list $position $height] }
            south { set location [list $position 0.0] }
        }
        place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
        if {$edge eq "west" || $edge eq "east"} {
            set position [expr {$position - $step}]
        } else {
            set position [expr {$position + $step}]
        }
    }
    return [llength $names]
}

# The same row, centred on a point of the edge
proc place_port_row_centred {patterns edge layer centre step} {
    set span [expr {([llength [matching_ports $patterns]] - 1) * $step}]
    if {$edge eq "west" || $edge eq "east"} {
        set first [expr {$centre + $span / 2.0}]
    } else {
        set first [expr {$centre - $span / 2.0}]
    }
    set first [expr {round($first / $step) * $step}]
    return [place_port_row $patterns $edge $layer $first $step]
}

# Supply wires on a layer that reach the north or south edge, as x spans
proc edge_supply_spans {layer_name edge} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set spans {}
    foreach net [$block getNets] {
        if {![$net isSpecial]} {
            continue
        }
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [[$box getTechLayer] getName] ne $layer_name} {
                    continue
                }
                if {($edge eq "north" && [$box yMax] >= [$die yMax]) ||
                    ($edge eq "south" && [$box yMin] <= [$die yMin])} {
                    lappend spans [list [$box xMin] [$box xMax]]
                }
            }
        }
    }
    return $spans
}

# A row of ports on a north or south edge, on the layer's tracks and at
# least the clearance from every supply wire that reaches the edge. Ports
# are at least one step apart and skip the tracks that a strap shadows.
proc place_port_row_clear {patterns edge layer first step clearance} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set routing [[ord::get_db_tech] findLayer $layer]
    set half [expr {[$routing getWidth] / 2}]
    set gap [ord::microns_to_dbu $clearance]
    set spans [edge_supply_spans $layer $edge]
    set tracks [lsort -integer [[$block findTrackGrid $routing] getGridX]]
    set y [expr {$edge eq "north" ? [$die yMax] : [$die yMin]}]

    set next [ord::microns_to_dbu $first]
    set names [matching_ports $patterns]
    set index 0
    foreach x $tracks {
        if {$index == [llength $names]} {
            break
        }
        if {$x < $next} {
            continue
        }
        set clear 1
        foreach span $spans {
            if {$x + $half + $gap > [lindex $span 0] && $x - $half - $gap < [lindex $span 1]} {
                set clear 0
                break
            }
        }
        if {!$clear} {
            continue
        }
        place_pin -pin_name [lindex $names $index] -layer $layer \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -force_to_die_boundary
        set next [expr {$x + [ord::microns_to_dbu $step]}]
        incr index
    }
    if {$index < [llength $names]} {
        error "only $index of [llength $names] ports fit on the $edge edge"
    }
    return $index
}
