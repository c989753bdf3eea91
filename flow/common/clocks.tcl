# ============================================================================
# clocks.tcl  SRAM clock taps and clock pin latencies
# ============================================================================

# ============================================================================
# SRAM clock pins
# ============================================================================

# Takes the clock pins of every instance of the master off their net, so
# that the tree builder does not balance them with the registers. Returns
# the instance names.
proc detach_macro_clocks {master_name pin_name} {
    set block [ord::get_db_block]
    set names {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $master_name} {
            continue
        }
        set iterm [$inst findITerm $pin_name]
        if {[$iterm getNet] ne "NULL"} {
            $iterm disconnect
        }
        lappend names [$inst getName]
    }
    return [lsort -dictionary $names]
}

# Registers whose outputs reach the data and control pins of a macro,
# as their clock pins
proc port_register_clock_pins {inst_name clock_pin} {
    set inputs {}
    foreach pin [get_pins -of_objects [get_cells $inst_name] -filter "direction == input"] {
        if {[get_property $pin lib_pin_name] ne $clock_pin} {
            lappend inputs $pin
        }
    }
    set clock_pins {}
    foreach start [get_fanin -to $inputs -startpoints_only -flat] {
        set cell [$start instance]
        if {$cell eq "NULL" || ![get_property [$start instance] is_sequential]} {
            continue
        }
        if {[[sta::sta_to_db_inst $cell] isBlock]} {
            continue
        }
        foreach pin [get_pins -of_objects $cell] {
            if {[sta::is_clock $pin] && [get_property $pin direction] eq "input"} {
                lappend clock_pins $pin
            }
        }
    }
    return [lsort -unique $clock_pins]
}

proc mean_of {values} {
    expr {[tcl::mathop::+ 0.0 {*}$values] / max(1, [llength $values])}
}

# The middle of early and late rising arrival, as the port budgets count
# it. Where several corners are loaded, arrival_scene names the one read.
proc clock_arrival {pin} {
    if {![info exists ::arrival_scene]} {
        return [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
    }
    with_output_to_variable text {report_arrival -scene $::arrival_scene -digits 3 $pin}
    if {![regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "no rising arrival at [get_full_name $pin]"
    }
    expr {($early + $late) / 2.0}
}

# ============================================================================
# Tree nets
# ============================================================================

# A tree net can take a tap when no clock gate or other tap lies between
# it and the clock port. Returns {net x y arrival} for the output of every such
# buffer, in microns and ps.
proc free_tree_nets {clock_port} {
    set block [ord::get_db_block]
    set root [[$block findBTerm $clock_port] getNet]
    set found {}
    set frontier [list $root]
    while {$frontier ne {}} {
        set next {}
        foreach net $frontier {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                set master [$inst getMaster]
                if {![regexp {^(BUF|INV)} [$master getName]]} {
                    continue
                }

                # A tap must never feed another tap, or its own input
                if {[string match *clock_tap* [$inst getName]]} {
                    continue
                }
                foreach output [$inst getITerms] {
                    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
                        continue
                    }
                    set pin [get_pins [$inst getName]/[[$output getMTerm] getName]]
                    lassign [$inst getLocation] x y
                    lappend found [list [$output getNet] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] \
                        [clock_arrival $pin]]
                    lappend next [$output getNet]
                }
            }
        }
        set frontier $next
    }
    return $found
}

# ============================================================================
# Early taps
# ============================================================================

# Picks the free tree net whose arrival plus the tap's own delay comes
# nearest the target, among those within the reach of the pin
proc nearest_tree_net {tree pin_x pin_y reach target tap_delay} {
    set best {}
    foreach candidate $tree {
        lassign $candidate net x y arrival
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$distance > $reach} {
            continue
        }
        set miss [expr {abs($arrival + $tap_delay - $target)}]
        if {$best eq {} || $miss < [lindex $best 1]} {
            set best [list $net $miss $arrival $distance]
        }
    }
    return $best
}

# Each SRAM gets its own buffer beside its clock pin, fed from a free tree
# net. The target is the mean arrival at its port registers less
# the lead. Nets beyond the reach are left out, so that a tap adds no
# long wire to the tree. Returns {instance tap} pairs.
proc add_macro_taps {inst_names clock_pin clock_port buffer_master reach lead tap_delay} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set master [$db findMaster $buffer_master]
    set tree [free_tree_nets $clock_port]
    set taps {}

    foreach name $inst_names {
        set iterm [[$block findInst $name] findITerm $clock_pin]
        set box [$iterm getBBox]
        set pin_x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
        set pin_y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
        set registers [port_register_clock_pins $name $clock_pin]
        set target [expr {[mean_of [lmap pin $registers {clock_arrival $pin}]] - $lead}]

        set best [nearest_tree_net $tree $pin_x $pin_y $reach $target $tap_delay]
        if {$best eq {}} {
            error "no free tree net within $reach um of $name/$clock_pin"
        }

        set index [llength $taps]
        set buffer [odb::dbInst_create $block $master "sram_clock_tap_$index"]
        $buffer setLocation [ord::microns_to_dbu $pin_x] [ord::microns_to_dbu $pin_y]
        $buffer setPlacementStatus PLACED
        set tap_net [odb::dbNet_create $block "sram_clock_$index"]
        $tap_net setSigType CLOCK
        [$buffer findITerm A] connect [lindex $best 0]
        [$buffer findITerm Y] connect $tap_net
        $iterm connect $tap_net
        lappend taps [list $name [$buffer getName] $pin_x $pin_y $target]
    }
    return $taps
}

# Moves each tap to the tree net that its measured delay asks for, after
# the taps are placed and the parasitics estimated again. Where even the
# best net leaves the tap late or early by more than the tolerance, the
# tap takes the next faster or slower of the masters, which run from
# slowest to fastest. Returns the largest predicted miss in ps.
proc tune_macro_taps {taps clock_pin clock_port reach masters tolerance} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set tree [free_tree_nets $clock_port]
    set worst 0.0
    foreach tap $taps {
        lassign $tap name buffer_name pin_x pin_y target
        set buffer [$block findInst $buffer_name]
        set input [$buffer findITerm A]
        set arrival [clock_arrival [get_pins $name/$clock_pin]]
        set tap_delay [expr {$arrival - [clock_arrival [get_pins $buffer_name/A]]}]

        lassign [nearest_tree_net $tree $pin_x $pin_y $reach $target $tap_delay] net miss net_arrival
        if {$net ne [$input getNet]} {
            $input disconnect
            $input connect $net
        }

        set error [expr {$net_arrival + $tap_delay - $target}]
        set master [lsearch -exact $masters [[$buffer getMaster] getName]]
        if {$error > $tolerance && $master < [llength $masters] - 1} {
            $buffer swapMaster [$db findMaster [lindex $masters [incr master]]]
        } elseif {$error < -$tolerance && $master > 0} {
            $buffer swapMaster [$db findMaster [lindex $masters [incr master -1]]]
        }

        set worst [expr {max($worst, $miss)}]
        puts [format "tap %-40s %-20s %-20s tap %5.1f ps, arrival %6.1f ps, target %6.1f ps" \
            $name [$net getName] [[$buffer getMaster] getName] $tap_delay $arrival $target]
    }
    return $worst
}
