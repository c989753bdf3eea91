# ============================================================================
# eco.tcl  findings and wire clean-up of a routed ECO round
# ============================================================================

# ============================================================================
# Findings
# ============================================================================

# Violations that an ECO round repairs, by kind
proc eco_findings {} {
    dict create \
        setup       [expr {[worst_slack -max] < 0 ? [llength [find_timing_paths -path_delay max -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]] : 0}] \
        hold        [expr {[worst_slack -min] < 0 ? [llength [find_timing_paths -path_delay min -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]] : 0}] \
        slew        [sta::max_slew_violation_count] \
        capacitance [sta::max_capacitance_violation_count] \
        fanout      [sta::max_fanout_violation_count] \
        antenna     [check_antennas]
}

proc eco_total {findings} {
    tcl::mathop::+ {*}[dict values $findings]
}

# ============================================================================
# Placement record
# ============================================================================

# Master and location of every instance, to find what a repair changed
proc placement_record {} {
    set record {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set record [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
    return $record
}

# Removes the wires of every net on an instance that is new, resized or
# moved since the record, so that the router builds them again
proc clear_changed_wires {record} {
    set nets {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
        if {[dict exists $record $name] && [dict get $record $name] eq $now} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set nets [$net getName] $net
            }
        }
    }
    dict for {name net} $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    return [dict size $nets]
}
