# ============================================================================
# edit.tcl  trial fix wired onto one spare group of the top
# ============================================================================

source flow/common/libraries.tcl
source flow/common/checks.tcl
source flow/common/reports.tcl
source flow/bif_top/config.tcl
source flow/bif_top/constraints.tcl
source flow/bif_top_trial/config.tcl

set_thread_count 4

read_physical_views [list $bank_lef $partition_lef]
read_corner_views $corners [list $bank_lib $partition_lib]
read_db $released/6_final.odb
apply_layout_hook

set ::clock_tree_built 1
read_top_constraints $::env(SDC)
set_layout_defaults
set_wire_rc -clock -layer $clock_rc_layer
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment

set block [ord::get_db_block]

# ============================================================================
# Database helpers
# ============================================================================

proc plain {name} {
    string map {\\ {}} $name
}

proc centre_of {inst} {
    set box [$inst getBBox]
    list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
         [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc gap {a b} {
    expr {hypot([lindex $a 0] - [lindex $b 0], [lindex $a 1] - [lindex $b 1])}
}

proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        error "no cell $name"
    }
    return $inst
}

# A register by its RTL name, whatever suffix synthesis gave it
proc register {name} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] isSequential] && [string first "$name\$" [plain [$inst getName]]] == 0} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "register $name: [llength $found] matches"
    }
    return [lindex $found 0]
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "[$inst getName]/$pin has no net"
    }
    return $net
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    error "[$inst getName] has no output"
}

# Nets of one signal through its buffers and inverters, each with 1 where
# it carries the complement of the signal
proc signal_tree {net inverted} {
    set found [list $net $inverted]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|HB)} $master]} {
            lappend found {*}[signal_tree [output_net $inst] $inverted]
        } elseif {[regexp {^INV} $master]} {
            lappend found {*}[signal_tree [output_net $inst] [expr {!$inverted}]]
        }
    }
    return $found
}

# The net of the tree in the wanted polarity whose driver is nearest
proc nearest_tap {tree inverted place} {
    set best ""
    foreach {net parity} $tree {
        if {$parity != $inverted} {
            continue
        }
        set driver [$net getFirstOutput]
        set distance [gap [centre_of [$driver getInst]] $place]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "no net of polarity $inverted in the tree of [[lindex $tree 0] getName]"
    }
    puts [format "tap %-28s driver %.1f um from the group" [$best getName] $best_distance]
    return $best
}

# Registers and clock gates that a cell's output reaches through logic
proc reached_registers {inst} {
    set ends {}
    set seen [dict create]
    set queue [list $inst]
    while {$queue ne {}} {
        set queue [lassign $queue cell]
        if {[dict exists $seen $cell]} {
            continue
        }
        dict set seen $cell 1
        set master [$cell getMaster]
        if {[$master isSequential] || [string match ICG* [$master getName]] || [$master isBlock]} {
            lappend ends [plain [$cell getName]]
            continue
        }
        foreach iterm [$cell getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                foreach load [[$iterm getNet] getITerms] {
                    if {[$load isInputSignal]} {
                        lappend queue [$load getInst]
                    }
                }
            }
        }
    }
    lsort -unique $ends
}

# Every connection that the fix changes is logged, and the nets are kept
# to have their wires cleared
set touched [dict create]
set changes {}

proc touch {net} {
    if {$net ne "NULL"} {
        dict set ::touched [$net getName] $net
    }
}

proc rewire {inst pin net} {
    set iterm [$inst findITerm $pin]
    touch [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
    touch $net
    lappend ::changes [format "%-28s %-4s -> %s" [$inst getName] $pin [$net getName]]
}

proc new_net {name} {
    set net [odb::dbNet_create $::block $name]
    if {$net eq "NULL"} {
        error "net $name exists"
    }
    return $net
}

# ============================================================================
# Signals of the fix
# ============================================================================

# ENABLE leaves its register inverted, on QN. Its loads are the register's
# read path, the scan chain and the sequencer's acceptance, which also
# drives the counters of accepted and ignored requests. Only the
# acceptance takes the held-off enable.
set enable_flop [register $enable_reg]
set enable_n    [pin_net $enable_flop QN]
set sequencer_pins {}
foreach iterm [$enable_n getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "SI"} {
        continue
    }
    set ends [reached_registers [$iterm getInst]]
    set reads [lsearch -all -inline -glob $ends "$read_register*"]
    if {$reads eq {} && [lsearch -glob $ends "$sequencer*"] >= 0} {
        lappend sequencer_pins $iterm
    } elseif {[llength $reads] != [llength $ends]} {
        error "load [plain [[$iterm getInst] getName]] of ENABLE reaches both the read path and other registers"
    }
}
if {$sequencer_pins eq {}} {
    error "no load of ENABLE in the sequencer"
}
puts "ENABLE loads in the sequencer: [llength $sequencer_pins]"

# The commit gate's enable is a control write to CTRL or the core reset
set commit_enable {}
foreach inst [$block getInsts] {
    if {[string first $commit_gate [plain [$inst getName]]] == 0 && [string match ICG* [[$inst getMaster] getName]]} {
        lappend commit_enable [pin_net $inst ENA]
    }
}
if {[llength $commit_enable] != 1} {
    error "commit gate: [llength $commit_enable] clock gates"
}
set commit_enable [lindex $commit_enable 0]

# ============================================================================
# Spare group
# ============================================================================

set groups [dict create]
set stream [open $spare_list_file]
gets $stream
while {[gets $stream line] >= 0} {
    lassign [split $line \t] cell master group unit
    if {$unit eq $spare_unit} {
        dict lappend groups $group $cell
    }
}
close $stream
if {[dict size $groups] == 0} {
    error "no spare group serves $spare_unit"
}

# The group nearest to the cells that the fix joins
set points {}
foreach inst [list $enable_flop [[$commit_enable getFirstOutput] getInst]] {
    lappend points [centre_of $inst]
}
foreach iterm $sequencer_pins {
    lappend points [centre_of [$iterm getInst]]
}
set target [list [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}] \
                 [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]]
set chosen ""
dict for {group cells} $groups {
    set xs {}
    set ys {}
    foreach cell $cells {
        lassign [centre_of [find_inst $cell]] x y
        lappend xs $x
        lappend ys $y
    }
    set place [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
    if {$chosen eq "" || [gap $place $target] < $chosen_gap} {
        set chosen $group
        set chosen_gap [gap $place $target]
        set group_place $place
    }
}
puts [format "spare group %s, %.1f um from the cells of the fix" $chosen $chosen_gap]

proc spare {kind} {
    find_inst "spare_${::chosen}_$kind"
}
set tie_net [pin_net [spare tie] L]

# Both are registers, whose QN carries the complement, so the trees start
# inverted. The fix reads the write data bit and the core reset in their
# true polarity.
set wdata   [nearest_tap [signal_tree [pin_net [register "$wdata_reg\[$hold_bit\]"] QN] 1] 0 $group_place]
set reset_n [nearest_tap [signal_tree [pin_net [register $reset_reg] QN] 1] 0 $group_place]

# ============================================================================
# Wiring
# ============================================================================

# HOLD is stored true in the spare flop. With E the commit gate's enable
# and d the write data bit with the reset released, the next state is
# E ? d : HOLD, which the AOI22 gives from E, not d, not E and the flop's
# inverted output.
set used {nand2_1 inv_0 aoi22_0 flop inv_1 nand2_0}
foreach kind $used {
    [spare $kind] setDoNotTouch 0
}
$tie_net setDoNotTouch 0

set flop    [spare flop]
set hold_n  [pin_net $flop QN]
set data_n  [new_net trial_hold_data_n]
set load_n  [new_net trial_hold_load_n]
set next    [new_net trial_hold_next]
set enabled [new_net trial_enable]
set gated_n [new_net trial_enable_held_n]

rewire [spare nand2_1] A  $wdata
rewire [spare nand2_1] B  $reset_n
[[spare nand2_1] findITerm Y] connect $data_n
rewire [spare inv_0]   A  $commit_enable
[[spare inv_0] findITerm Y] connect $load_n
rewire [spare aoi22_0] A1 $commit_enable
rewire [spare aoi22_0] A2 $data_n
rewire [spare aoi22_0] B1 $load_n
rewire [spare aoi22_0] B2 $hold_n
[[spare aoi22_0] findITerm Y] connect $next
rewire $flop           D  $next

# The acceptance takes the complement of ENABLE and not HOLD
rewire [spare inv_1]   A  $enable_n
[[spare inv_1] findITerm Y] connect $enabled
rewire [spare nand2_0] A  $enabled
rewire [spare nand2_0] B  $hold_n
[[spare nand2_0] findITerm Y] connect $gated_n
foreach iterm $sequencer_pins {
    rewire [$iterm getInst] [[$iterm getMTerm] getName] $gated_n
}
foreach net [list $data_n $load_n $next $enabled $gated_n] {
    touch $net
}
$tie_net setDoNotTouch 1

file mkdir $trial_results/reports
set stream [open $trial_results/reports/used_spares.txt w]
puts $stream [join [lmap kind $used {[spare $kind] getName}] \n]
close $stream
set stream [open $trial_results/reports/changes.txt w]
puts $stream [join $changes \n]
close $stream
puts "connections changed: [llength $changes], spare cells used: [llength $used]"

# ============================================================================
# Global route
# ============================================================================

# Every net whose pins changed loses its wires and is routed again
global_route -start_incremental
set stream [open $trial_results/reports/wiring_before.tsv w]
foreach net [dict values $touched] {
    set length 0
    if {[$net getWire] ne "NULL"} {
        set length [[$net getWire] getLength]
        odb::dbWire_destroy [$net getWire]
    }
    puts $stream "[$net getName]\t[format %.2f [ord::dbu_to_microns $length]]"
}
close $stream
file delete $trial_results/reports/1_edit.congestion
global_route -end_incremental -congestion_report_file $trial_results/reports/1_edit.congestion
set stream [open $trial_results/reports/touched_nets.txt w]
puts $stream [join [lsort [dict keys $touched]] \n]
close $stream
puts "nets rerouted by the fix: [dict size $touched]"

# ============================================================================
# Results
# ============================================================================

write_db  $trial_results/1_edit.odb
write_def $trial_results/1_edit.def
