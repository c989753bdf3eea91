# ============================================================================
# check_floorplan.tcl  placed layout against the floorplan and scan rules
# ============================================================================

source flow/common/libraries.tcl
source flow/$::env(LEVEL)/config.tcl

read_physical_views $macro_lefs
read_def $::env(DEF)

set block [ord::get_db_block]
set passed 0
set failed 0

proc result {name ok detail} {
    global passed failed
    puts [format "%-4s  %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
    if {$ok} {
        incr passed
    } else {
        incr failed
    }
}

proc um {value} {
    ord::dbu_to_microns $value
}

# ============================================================================
# Utilization
# ============================================================================

# Standard cells without taps and fill over the core less the macros
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$inst isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] ni {CORE_WELLTAP CORE_SPACER}} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core [$block getCoreArea]
set free_area [expr {[um [$core dx]] * [um [$core dy]] - $macro_area}]
set utilization [expr {$cell_area / $free_area}]
# A level sized by its partitions holds only an upper limit
if {[info exists util_rule] && $util_rule eq "max"} {
    result utilization [expr {$utilization <= $target_util + $util_tolerance}] \
        [format "%.1f%% of %.0f um2, limit %.0f%%" [expr {100 * $utilization}] \
            $free_area [expr {100 * ($target_util + $util_tolerance)}]]
} else {
    result utilization [expr {abs($utilization - $target_util) <= $util_tolerance}] \
        [format "%.1f%% of %.0f um2, target %.0f%% +- %.0f" [expr {100 * $utilization}] \
            $free_area [expr {100 * $target_util}] [expr {100 * $util_tolerance}]]
}

# ============================================================================
# Macro keep-outs
# ============================================================================

# No row and no cell may come within the halo of a macro
set halo [ord::microns_to_dbu $macro_halo]
set intrusions {}
foreach inst [$block getInsts] {
    if {![$inst isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $halo}]
    set y0 [expr {[$box yMin] - $halo}]
    set x1 [expr {[$box xMax] + $halo}]
    set y1 [expr {[$box yMax] + $halo}]
    set shapes {}
    foreach row [$block getRows] {
        lappend shapes [list "row [$row getName]" [$row getBBox]]
    }
    foreach other [$block getInsts] {
        if {![$other isBlock]} {
            lappend shapes [list "cell [$other getName]" [$other getBBox]]
        }
    }
    foreach shape $shapes {
        lassign $shape what other_box
        if {[$other_box xMin] < $x1 && $x0 < [$other_box xMax]
            && [$other_box yMin] < $y1 && $y0 < [$other_box yMax]} {
            lappend intrusions "$what near [$inst getName]"
        }
    }
}
result keep_outs [expr {$intrusions eq {}}] \
    "[llength $intrusions] intrusions within $macro_halo um[expr {$intrusions eq {} ? {} : ", first: [lindex $intrusions 0]"}]"

# ============================================================================
# Macro orientation
# ============================================================================

# Side of the macro outline that its signal pins lie on
proc pin_edge {inst} {
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ne "SIGNAL"} {
            continue
        }
        set pin [$iterm getBBox]
        if {[$pin xMin] == [$box xMin]} { return west }
        if {[$pin xMax] == [$box xMax]} { return east }
        if {[$pin yMin] == [$box yMin]} { return south }
        if {[$pin yMax] == [$box yMax]} { return north }
    }
    return none
}

# SRAM pins face another SRAM's pins across a channel
set channel [ord::microns_to_dbu $pin_channel]
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $channel_masters} {
        lappend srams $inst
    }
}
set wrong {}
foreach inst $srams {
    set edge [pin_edge $inst]
    set box [$inst getBBox]
    set partner ""
    foreach other $srams {
        set other_box [$other getBBox]
        set overlap [expr {[$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]}]
        if {!$overlap} {
            continue
        }
        if {$edge eq "west" && [pin_edge $other] eq "east"
            && [$box xMin] - [$other_box xMax] == $channel} {
            set partner $other
        }
        if {$edge eq "east" && [pin_edge $other] eq "west"
            && [$other_box xMin] - [$box xMax] == $channel} {
            set partner $other
        }
    }
    if {$partner eq ""} {
        lappend wrong "[$inst getName] [$inst getOrient] faces no channel"
    }
}

# Hardened blocks take the orientation of their corner
dict for {name orient} $block_orientations {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [$inst getOrient] ne $orient} {
        lappend wrong "$name is not $orient"
    }
}
result orientation [expr {$wrong eq {}}] \
    "[llength $srams] SRAMs, [dict size $block_orientations] blocks, [llength $wrong] wrong[expr {$wrong eq {} ? {} : ", first: [lindex $wrong 0]"}]"

# ============================================================================
# Plain channels
# ============================================================================

# Between partitions stacked one above the other no row, no cell and no
# supply shape below the top routing layer may stand
if {[info exists partition]} {
    set level_limit [[[ord::get_db_tech] findLayer $top_layer] getRoutingLevel]
    set copies {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $partition} {
            lappend copies $inst
        }
    }
    set channels {}
    foreach lower $copies {
        foreach upper $copies {
            set a [$lower getBBox]
            set b [$upper getBBox]
            if {[$a xMin] == [$b xMin] && [$a yMax] < [$b yMin]} {
                lappend channels [list [$a xMin] [$a yMax] [$a xMax] [$b yMin]]
            }
        }
    }
    set found {}
    proc inside {box channel} {
        lassign $channel x0 y0 x1 y1
        expr {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]}
    }
    foreach channel $channels {
        foreach row [$block getRows] {
            if {[inside [$row getBBox] $channel]} {
                lappend found "row [$row getName]"
            }
        }
        foreach inst [$block getInsts] {
            if {![$inst isBlock] && [inside [$inst getBBox] $channel]} {
                lappend found "cell [$inst getName]"
            }
        }
        foreach net [$block getNets] {
            if {![$net isSpecial]} {
                continue
            }
            foreach wire [$net getSWires] {
                foreach box [$wire getWires] {
                    if {[$box isVia]} {
                        set via [$box getTechVia]
                        if {$via eq "NULL"} {
                            set via [$box getBlockVia]
                        }
                        set layer [$via getBottomLayer]
                    } else {
                        set layer [$box getTechLayer]
                    }
                    if {[$layer getRoutingLevel] < $level_limit && [inside $box $channel]} {
                        lappend found "[$net getName] on [$layer getName]"
                    }
                }
            }
        }
    }
    result channels [expr {[llength $channels] > 0 && $found eq {}}] \
        "[llength $channels] channels, [llength $found] intrusions[expr {$found eq {} ? {} : ", first: [lindex $found 0]"}]"

    # The specification allows plain channels of at most 12 um
    set widest 0.0
    foreach channel $channels {
        lassign $channel x0 y0 x1 y1
        set widest [expr {max($widest, [ord::dbu_to_microns [expr {$y1 - $y0}]])}]
    }
    result channel_width [expr {[llength $channels] > 0 && $widest <= 12.0}] \
        [format "widest channel %.3f um, limit 12 um" $widest]
}

# ============================================================================
# Pin sides and layers
# ============================================================================

set die [$block getDieArea]
set misplaced {}
set count 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL"} {
        continue
    }
    incr count
    set name [$bterm getName]
    set side ""
    foreach edge {west east north south} {
        if {![info exists ${edge}_ports]} {
            continue
        }
        foreach pattern [set ${edge}_ports] {
            if {[string match $pattern $name]} {
                set side $edge
            }
        }
    }
    set pins [$bterm getBPins]
    if {$side eq "" || [llength $pins] == 0} {
        lappend misplaced "$name has no side or no pin"
        continue
    }
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    set layer [[$box getTechLayer] getRoutingLevel]
    switch $side {
        west  { set ok [expr {[$box xMin] == [$die xMin]}] }
        east  { set ok [expr {[$box xMax] == [$die xMax]}] }
        north { set ok [expr {[$box yMax] == [$die yMax]}] }
        south { set ok [expr {[$box yMin] == [$die yMin]}] }
    }
    if {!$ok} {
        lappend misplaced "$name not on the $side edge"
    } elseif {$layer > [[[ord::get_db_tech] findLayer $top_layer] getRoutingLevel]} {
        lappend misplaced "$name above $top_layer"
    }
}
result pin_sides [expr {$misplaced eq {}}] \
    "$count ports, [llength $misplaced] misplaced[expr {$misplaced eq {} ? {} : ", first: [lindex $misplaced 0]"}]"

# ============================================================================
# Routing layers
# ============================================================================

# The specification's layer stands in the level's locked limits
set limits [open signoff/$level.limits.toml]
regexp -line {^top_layer\s*=\s*"(\w+)"} [read $limits] -> spec_top_layer
close $limits
set highest [lindex [split $signal_layers -] 1]
result routing_layers [expr {$highest eq $top_layer && $top_layer eq $spec_top_layer}] \
    "signal layers $signal_layers, top $top_layer, specification $spec_top_layer"

# ============================================================================
# Scan flops and chains
# ============================================================================

set scan_flops {}
set plain_flops 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
        lappend scan_flops $inst
    } elseif {[regexp {^(DFF|DHL|DLL|SDFL)} $master]} {
        incr plain_flops
    }
}
result scan_flops [expr {[llength $scan_flops] > 0 && $plain_flops == 0}] \
    "[llength $scan_flops] scan flops, $plain_flops without scan"

# Walks back from each scan output through QN and SI, and through the
# buffers that repair put in. A block instance hands the walk from its scan
# output to its scan input of the same index.
proc trace_chain {out_port in_port} {
    set block [ord::get_db_block]
    set net [[$block findBTerm $out_port] getNet]
    set flops {}
    set blocks {}
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq $in_port} {
                return [list $flops $blocks]
            }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            break
        }
        set inst [$driver getInst]
        if {[$inst isBlock]} {
            set pin [[$driver getMTerm] getName]
            if {![regsub {^scan_out} $pin scan_in pin]} {
                break
            }
            lappend blocks [$inst getName]
            set net [[$inst findITerm $pin] getNet]
        } elseif {[string match SDFH* [[$inst getMaster] getName]]} {
            lappend flops $inst
            set net [[$inst findITerm SI] getNet]
        } else {
            set inputs {}
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} {
                    lappend inputs $iterm
                }
            }
            if {[llength $inputs] != 1} {
                break
            }
            set net [[lindex $inputs 0] getNet]
        }
        if {[llength $flops] > 1000000} {
            break
        }
    }
    return [list $flops {} broken]
}

set stitched {}
set lengths {}
set broken {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set out_port "scan_out\[$chain\]"
    set in_port "scan_in\[$chain\]"
    lassign [trace_chain $out_port $in_port] flops blocks state
    if {$state eq "broken"} {
        lappend broken $out_port
        continue
    }
    lappend lengths [expr {[llength $flops]}][expr {$blocks eq {} ? {} : "+[join $blocks +]"}]
    lappend stitched {*}$flops
}
set loose [expr {[llength $scan_flops] - [llength [lsort -unique $stitched]]}]
result scan_chains [expr {$broken eq {} && $loose == 0}] \
    "lengths [join $lengths {, }]; [llength $broken] broken, $loose flops outside the chains"

# ============================================================================
# Verdict
# ============================================================================

puts "$passed passed, $failed failed"
if {$failed} {
    exit 1
}
