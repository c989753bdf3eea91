# ============================================================================
# scan.tcl  scan flop swap and chain stitching by location
# ============================================================================

# ============================================================================
# Flop swap
# ============================================================================

# ASAP7 has no scan twin for DFFHQx4, so synthesis maps to DFFHQNx1..x3 and
# each is rebuilt here as the SDFHx cell of the same drive and threshold.
# SE joins the enable port at once. SI stays open until the chains are
# stitched after the first placement.
proc swap_scan_flops {enable_port} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set enable_net [[$block findBTerm $enable_port] getNet]

    set flops {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[regexp {^DFFHQNx([1-3])_ASAP7_75t_(L|SL)$} $master -> drive vt]} {
            lappend flops [list $inst $drive $vt]
        } elseif {[regexp {^(DFF|DHL|DLL|SDFL)} $master]} {
            error "[$inst getName] ($master) has no scan twin"
        }
    }

    foreach flop $flops {
        lassign $flop inst drive vt
        set name [$inst getName]
        set nets {}
        foreach pin {CLK D QN} {
            dict set nets $pin [[$inst findITerm $pin] getNet]
        }
        odb::dbInst_destroy $inst

        set scan [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
        dict for {pin net} $nets {
            if {$net ne "NULL"} {
                [$scan findITerm $pin] connect $net
            }
        }
        [$scan findITerm SE] connect $enable_net
    }
    return [llength $flops]
}

# ============================================================================
# Chain membership
# ============================================================================

# Scan flops that the named clock reaches, as database instances
proc clock_domain_flops {clock} {
    set flops {}
    foreach cell [all_registers -clock [get_clocks $clock] -cells] {
        set inst [sta::sta_to_db_inst $cell]
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            lappend flops $inst
        }
    }
    return $flops
}

# A first synchronizer stage takes its D from an asynchronous port or from
# a flop outside its own domain
proc is_first_sync_stage {inst domain async_ports} {
    set net [[$inst findITerm D] getNet]
    foreach bterm [$net getBTerms] {
        if {[lsearch -exact $async_ports [$bterm getName]] >= 0} {
            return 1
        }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        return 0
    }
    set source [$driver getInst]
    return [expr {[string match SDFH* [[$source getMaster] getName]]
                  && [lsearch -exact $domain $source] < 0}]
}

# ============================================================================
# Ordering by location
# ============================================================================

# Serpentine through horizontal bands, so that neighbours in a chain stand
# close together and the chains cut from it are compact
proc order_by_location {insts band} {
    set band_dbu [ord::microns_to_dbu $band]
    set keyed {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        set row [expr {$y / $band_dbu}]
        set along [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $along $inst]
    }
    set ordered {}
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lappend ordered [lindex $entry 2]
    }
    return $ordered
}

# Keeps the flops of one clock net together, in the order in which the
# list first reaches each net, so that a chain changes leaf as seldom as
# it can and its shift paths meet hold without buffers
proc group_by_clock_net {insts} {
    set groups [dict create]
    foreach inst $insts {
        dict lappend groups [[$inst findITerm CLK] getNet] $inst
    }
    set ordered {}
    dict for {net members} $groups {
        lappend ordered {*}$members
    }
    return $ordered
}

# Cuts an ordered list into pieces whose lengths differ by one at most
proc split_balanced {items pieces} {
    set total [llength $items]
    set result {}
    set start 0
    for {set piece 0} {$piece < $pieces} {incr piece} {
        set end [expr {($piece + 1) * $total / $pieces}]
        lappend result [lrange $items $start [expr {$end - 1}]]
        set start $end
    }
    return $result
}

# ============================================================================
# Stitching
# ============================================================================

# Threads the flops from the source net and returns the net of the last
# one. SDFH has only QN, so each SI takes the inverted state of the flop
# before it. A first synchronizer stage never comes last, because its
# output may be metastable and must reach the second stage only.
proc thread_flops {flops source_net domain async_ports} {
    set block [ord::get_db_block]

    for {set index [expr {[llength $flops] - 1}]} {$index >= 0} {incr index -1} {
        if {![is_first_sync_stage [lindex $flops $index] $domain $async_ports]} {
            break
        }
    }
    if {$index < 0} {
        error "chain from [$source_net getName] holds only first synchronizer stages"
    }
    set flops [concat [lreplace $flops $index $index] [list [lindex $flops $index]]]

    set previous $source_net
    foreach inst $flops {
        [$inst findITerm SI] connect $previous
        set output [$inst findITerm QN]
        if {[$output getNet] eq "NULL"} {
            $output connect [odb::dbNet_create $block "[$inst getName]_scan_q"]
        }
        set previous [$output getNet]
    }
    return $previous
}

# Threads the flops from the source net to the output port
proc stitch_chain {flops source_net out_port domain async_ports} {
    set block [ord::get_db_block]
    set previous [thread_flops $flops $source_net $domain $async_ports]

    # Release the port from the tie cell that held it low
    set bterm [$block findBTerm $out_port]
    set old [$bterm getNet]
    $bterm disconnect
    $bterm connect $previous
    # A net that keeps the port's name after the port has left it would
    # read as the port's net in a netlist or parasitics file
    if {$old ne "NULL" && [$old getName] eq $out_port && [llength [$old getBTerms]] == 0} {
        $old rename "[string map {[ _ ] {}} $out_port]_chain"
    }
    if {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
        set loads 0
        foreach iterm [$old getITerms] {
            if {[$iterm isInputSignal]} {
                incr loads
            }
        }
        if {$loads == 0} {
            foreach iterm [$old getITerms] {
                odb::dbInst_destroy [$iterm getInst]
            }
            odb::dbNet_destroy $old
        }
    }
    return [llength $flops]
}
