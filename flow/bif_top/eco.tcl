# ============================================================================
# eco.tcl  bif_top last repairs on the routed layout
# ============================================================================

source flow/common/libraries.tcl
source flow/common/checks.tcl
source flow/common/regions.tcl
source flow/common/eco.tcl
source flow/common/reports.tcl
source flow/bif_top/config.tcl
source flow/bif_top/constraints.tcl

set_thread_count 4
set results build/$level

# ============================================================================
# Routed layout
# ============================================================================

read_physical_views [list $bank_lef $partition_lef]
read_corner_views $corners [list $bank_lib $partition_lib]
read_db $results/4_route.odb
apply_layout_hook

# The round times the routed layout on OpenROAD's extraction, as sign-off
# does (scripts/open_parasitics.tcl, run ahead of this stage). On the
# layout tool's own, this session saw the ingress 27 ps short of setup where
# sign-off's parasitics left it 30 ps, and its setup repair took back the
# hold delay that sign-off needed (ingress hold -15.8 ps in sign-off's
# terms). The parasitics come before the
# constraints, whose port budgets count from the clock arrivals, and again
# after them, since a load set later is timed wrongly until then.
set_layout_defaults
read_spef $::env(PORT_SPEF)
set ::clock_tree_built 1
read_top_constraints $::env(SDC)
read_spef $::env(PORT_SPEF)

# Sign-off read one repair buffer's input at 343 ps, over the cells' limit
# of 320 ps, which this session's extraction had kept under it, so the
# round repairs slew to a tighter limit of its own
set_max_transition $eco_max_slew [current_design]

# ============================================================================
# Findings
# ============================================================================

# Sign-off also holds the slew of nets that case analysis makes constant,
# such as the scan enable in func mode, which this timer leaves out. The
# electrical findings and repair therefore run with scan_en free.
proc electrical_findings {} {
    unset_case_analysis [get_ports scan_en]
    set counts [dict create \
        slew        [sta::max_slew_violation_count] \
        capacitance [sta::max_capacitance_violation_count] \
        fanout      [sta::max_fanout_violation_count]]
    set_case_analysis 0 [get_ports scan_en]
    return $counts
}

set findings [dict merge [eco_findings] [electrical_findings]]
puts "ECO findings: $findings"

# Sign-off times one corner a session, and its port budgets count from a
# register picked for that corner alone; this session loads both corners.
# Sessions of one corner each on the same extraction, run ahead of this
# one, give the port inputs' setup and hold slacks as sign-off counts them,
# and this session measures only what each change gains and costs. An
# input short on setup gives up hold delay that the fast corner does not
# need; one short of the hold margin gets delay (below).
proc read_port_slacks {file} {
    set slacks {}
    set stream [open $file]
    foreach line [split [read $stream] \n] {
        if {$line eq ""} {
            continue
        }
        if {![regexp {^(\S+)\t([-0-9.eE+]+)$} $line -> pin slack]} {
            error "port slacks $file: unreadable line '$line'"
        }
        dict set slacks $pin $slack
    }
    close $stream
    return $slacks
}

# Setup from the ports, and hold from every start point
proc endpoint_slack {pin delay corner} {
    set from [expr {$delay eq "max" ? [list -from [all_inputs -no_clocks]] : {}}]
    get_property [lindex [find_timing_paths -path_delay $delay {*}$from -to [get_pins $pin] -corner $corner] 0] slack
}

# Delay on each pin short of the hold margin, in the smallest steps the
# ladder gives: a cell of the pin's shortest path from its port that
# drives that path alone moves up the ladder (slower), or, where none can,
# a plain buffer goes before the pin, once. Steps go on while the port
# session's hold slack and this session's gain stay under the margin, and
# a step is kept only if the port session's setup slack, less this
# session's loss, keeps the setup margin. A new cell alone cost 22 ps of
# setup at SS for 10 ps of hold at FF, more than most inputs needed, hence
# the steps on cells in place first. Each pin's estimate is logged.
proc ladder_cells {pin corner ladder} {
    set cells {}
    set path [lindex [find_timing_paths -path_delay min -from [all_inputs -no_clocks] -to [get_pins $pin] -corner $corner] 0]
    foreach point [get_property $path points] {
        set path_pin [get_property $point pin]
        if {[get_property $path_pin is_port] || [get_property $path_pin direction] ne "output"} {
            continue
        }
        set cell [get_name [get_property $path_pin instance]]
        set master [get_name [get_lib_cells -of_objects [get_cells $cell]]]
        set rung [lsearch -exact $ladder $master]
        set net [get_nets -of_objects $path_pin]
        if {$rung >= 0 && $rung < [llength $ladder] - 1 && [llength [get_pins -of_objects $net -filter "direction == input"]] == 1} {
            lappend cells $cell
        }
    }
    return $cells
}

proc hold_port_pins {pins hold setup hold_corner setup_corner hold_margin setup_margin ladder new_cell} {
    set changes 0
    foreach pin $pins {
        set hold_before  [endpoint_slack $pin min $hold_corner]
        set setup_before [endpoint_slack $pin max $setup_corner]
        set setup_base   [expr {[dict exists $setup $pin] ? [dict get $setup $pin] : 1e9}]
        set hold_now     [dict get $hold $pin]
        set setup_now    $setup_base
        set inserted 0
        while {$hold_now < $hold_margin} {
            set stepped 0
            # Each cell's first rung that gains hold within the setup
            # margin is tried, and the one with the most hold for its setup
            # is kept. The ladder is slower rung by rung on the whole, not
            # at every rung, so rungs that gain nothing are passed over.
            set best {}
            foreach cell [ladder_cells $pin $hold_corner $ladder] {
                set master [get_name [get_lib_cells -of_objects [get_cells $cell]]]
                foreach rung [lrange $ladder [expr {[lsearch -exact $ladder $master] + 1}] end] {
                    replace_cell [get_cells $cell] $rung
                    set setup_try [expr {$setup_base + [endpoint_slack $pin max $setup_corner] - $setup_before}]
                    set hold_try  [expr {[dict get $hold $pin] + [endpoint_slack $pin min $hold_corner] - $hold_before}]
                    if {$setup_try < $setup_margin} {
                        break
                    }
                    if {$hold_try > $hold_now + 0.05} {
                        set worth [expr {($hold_try - $hold_now) / max(0.1, $setup_now - $setup_try)}]
                        if {$best eq {} || $worth > [lindex $best 0]} {
                            set best [list $worth $cell $rung]
                        }
                        break
                    }
                }
                replace_cell [get_cells $cell] $master
            }
            if {$best ne {}} {
                replace_cell [get_cells [lindex $best 1]] [lindex $best 2]
                set stepped 1
            }
            if {!$stepped && !$inserted} {
                set inserted 1
                set cell [insert_buffer -buffer_cell $new_cell -load_pins [list $pin] -buffer_name port_hold -net_name port_hold]
                if {[catch {$cell getName} cell]} {
                    set cell [get_name $cell]
                }
                set setup_try [expr {$setup_base + [endpoint_slack $pin max $setup_corner] - $setup_before}]
                if {$setup_try < $setup_margin && $cell ne ""} {
                    remove_buffers [list $cell]
                } else {
                    set stepped 1
                }
            }
            if {!$stepped} {
                break
            }
            incr changes
            set hold_now  [expr {[dict get $hold $pin] + [endpoint_slack $pin min $hold_corner] - $hold_before}]
            set setup_now [expr {$setup_base + [endpoint_slack $pin max $setup_corner] - $setup_before}]
        }
        puts [format "port hold %s: hold %.1f, setup %.1f ps%s" $pin $hold_now $setup_now \
            [expr {$hold_now < $hold_margin ? ", short of the hold margin" : ""}]]
    }
    return $changes
}

# Hold cells on each short path, one step less delay at a time, down to
# a plain buffer
proc trim_port_holds {setup hold setup_corner setup_margin hold_corner hold_margin} {
    set trimmed 0
    dict for {pin slack} $setup {
        if {$slack >= $setup_margin || ![dict exists $hold $pin]} {
            continue
        }
        set need  [expr {$setup_margin - $slack}]
        set spare [expr {[dict get $hold $pin] - $hold_margin}]
        set path [lindex [find_timing_paths -path_delay max -from [all_inputs -no_clocks] -to [get_pins $pin] \
                              -corner $setup_corner] 0]
        set cells {}
        foreach point [get_property $path points] {
            set path_pin [get_property $point pin]
            if {[get_property $path_pin is_port]} {
                continue
            }
            set cell [get_name [get_property $path_pin instance]]
            if {[regexp {^HB[1-4]xp67_} [get_name [get_lib_cells -of_objects [get_cells $cell]]]]} {
                dict set cells $cell 1
            }
        }
        foreach cell [dict keys $cells] {
            while {$need > 0} {
                set master [get_name [get_lib_cells -of_objects [get_cells $cell]]]
                if {![regexp {^HB([1-4])xp67_(.*)$} $master -> size flavour]} {
                    break
                }
                set smaller [expr {$size > 1 ? "HB[expr {$size - 1}]xp67_$flavour" : "BUFx2_$flavour"}]
                set setup_before [endpoint_slack $pin max $setup_corner]
                set hold_before  [endpoint_slack $pin min $hold_corner]
                replace_cell [get_cells $cell] $smaller
                set gain [expr {[endpoint_slack $pin max $setup_corner] - $setup_before}]
                set cost [expr {$hold_before - [endpoint_slack $pin min $hold_corner]}]
                if {$cost > $spare || $gain <= 0} {
                    replace_cell [get_cells $cell] $master
                    break
                }
                set need  [expr {$need - $gain}]
                set spare [expr {$spare - $cost}]
                incr trimmed
            }
        }
    }
    return $trimmed
}

set port_setup [read_port_slacks $results/reports/5_eco.ports_$port_setup_corner]
set port_hold  [read_port_slacks $results/reports/5_eco.ports_$port_hold_corner]
set port_pins {}
dict for {pin slack} $port_hold {
    if {$slack < $port_hold_margin} {
        lappend port_pins $pin
    }
}
dict set findings port_hold [llength $port_pins]
puts "port inputs under the hold margin at $port_hold_corner in its own session: [llength $port_pins]"
set short 0
dict for {pin slack} $port_setup {
    if {$slack < $port_setup_margin} {
        incr short
    }
}
dict set findings port_setup $short
puts "port inputs under the setup margin at $port_setup_corner in its own session: $short"

# The partition's shift budgets leave the top a hold share of -10 ps at
# each partition scan output, and the top's stitching, which takes the
# chain's first flop by location, decides what the share comes to: in the
# first 3.1 layout u_group3's scan_out[0] reached a flop clocked late
# enough to leave -10.4 ps (-9.5 ps in 3.0), while the path itself kept
# 21 ps of hold. A delay cell before the loads of each partition scan
# output keeps the share over the budget wherever the chain goes; shift
# setup has microseconds to spare.
proc partition_scan_exits {partition} {
    set exits {}
    foreach cell [get_cells * -filter "ref_name == $partition"] {
        foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
            if {![regexp {/scan_out\[[0-9]+\]$} [get_full_name $pin]]} {
                continue
            }
            set loads [lmap load [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"] {
                get_full_name $load
            }]
            if {[llength $loads] == 1 && [string match scan_exit* [lindex $loads 0]]} {
                continue
            }
            lappend exits $loads
        }
    }
    return $exits
}
set scan_exits [partition_scan_exits $partition]
dict set findings scan_exit [llength $scan_exits]
puts "partition scan outputs without a delay cell: [llength $scan_exits]"

# ============================================================================
# Repair round
# ============================================================================

# Only a layout with something to repair is changed, so that a clean one
# passes through with its wires untouched
if {[eco_total $findings] > 0} {
    set record [placement_record]

    global_route -start_incremental
    puts "port hold steps: [hold_port_pins $port_pins $port_hold $port_setup $port_hold_corner $port_setup_corner $port_hold_margin $port_setup_margin $port_hold_ladder $port_hold_cell]"
    foreach loads $scan_exits {
        insert_buffer -buffer_cell $scan_exit_cell -load_pins $loads -buffer_name scan_exit -net_name scan_exit
    }
    unset_case_analysis [get_ports scan_en]
    repair_design
    set_case_analysis 0 [get_ports scan_en]
    repair_timing -setup
    repair_timing -hold -hold_margin $route_hold_margin
    puts "port hold cells made smaller: [trim_port_holds $port_setup $port_hold $port_setup_corner $port_setup_margin $port_hold_corner $port_hold_margin]"
    join_regions
    repair_antennas -iterations $antenna_rounds
    detailed_placement
    puts "nets cleared for rerouting: [clear_changed_wires $record]"
    global_route -end_incremental

    detailed_route -output_drc $results/reports/5_eco.drc -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer
    global_connect
    check_placement

    extract_for_timing $results/parasitics/5_eco.spef
    puts "ECO findings after the round: [dict merge [eco_findings] [electrical_findings]]"
}

# ============================================================================
# Results
# ============================================================================

report_stage $results/reports/5_eco
write_db  $results/5_eco.odb
write_def $results/5_eco.def
