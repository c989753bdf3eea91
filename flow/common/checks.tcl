# ============================================================================
# checks.tcl  constraint, macro and supply checks that stop the flow
# ============================================================================

# ============================================================================
# Constraints
# ============================================================================

# Reads the constraints and fails on any warning, since a pattern that
# matches nothing drops its constraint without an error
proc read_constraints_strictly {sdc} {
    utl::teeStringBegin
    read_sdc $sdc
    set text [utl::teeStringEnd]
    set warnings [regexp -all -inline -line {^\[WARNING STA-[0-9]+\].*$} $text]
    if {$warnings ne {}} {
        error "constraints $sdc: [llength $warnings] warnings, first: [lindex $warnings 0]"
    }
}

proc check_timing_setup {{open_pin ""}} {
    utl::teeStringBegin
    set clean [check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops]
    set text [utl::teeStringEnd]
    if {$clean} {
        return
    }

    # Scan inputs that the chains will reach later may stand open; every
    # other line of the report stops the flow
    set others 0
    foreach line [split $text \n] {
        set pin [string trim $line]
        if {$pin eq "" || [regexp {unconstrained endpoints\.?$} $pin] ||
            ($open_pin ne "" && [string match $open_pin $pin] && [string first " " $pin] < 0)} {
            continue
        }
        incr others
    }
    if {$open_pin eq "" || $others > 0} {
        error "unconstrained or unclocked endpoints"
    }
}

# ============================================================================
# Macros
# ============================================================================

# Fixed, inside the die, on the manufacturing grid and clear of each other
proc check_macros {} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set boxes {}
    set faults 0

    foreach inst [$block getInsts] {
        if {![$inst isBlock]} {
            continue
        }
        set name [$inst getName]
        set box [$inst getBBox]
        if {[lsearch {FIRM LOCKED FIXED COVER} [$inst getPlacementStatus]] < 0} {
            puts "macro $name is not fixed"
            incr faults
        }
        if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin]
            || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
            puts "macro $name leaves the die"
            incr faults
        }
        if {[$box xMin] % $grid || [$box yMin] % $grid} {
            puts "macro $name is off the manufacturing grid"
            incr faults
        }
        foreach other $boxes {
            lassign $other other_name x0 y0 x1 y1
            if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
                puts "macro $name overlaps $other_name"
                incr faults
            }
        }
        lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }

    if {$faults} {
        error "$faults macro faults"
    }
    return [llength $boxes]
}

# ============================================================================
# Supplies
# ============================================================================

# Every supply pin sits on a net, and each supply net is one grid with pins
proc check_supplies {nets} {
    set block [ord::get_db_block]
    set faults 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            if {[lsearch {POWER GROUND} [$iterm getSigType]] < 0} {
                continue
            }
            if {[$iterm getNet] eq "NULL"} {
                puts "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
                incr faults
            }
        }
    }
    foreach net $nets {
        if {[catch {check_power_grid -net $net} message]} {
            puts "grid of $net: $message"
            incr faults
        }
    }
    if {$faults} {
        error "$faults supply faults"
    }
}
