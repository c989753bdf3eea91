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
