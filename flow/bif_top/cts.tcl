# ============================================================================
# cts.tcl  bif_top clock tree, partition and bank taps, repair
# ============================================================================

source flow/common/libraries.tcl
source flow/common/checks.tcl
source flow/common/regions.tcl
source flow/common/clocks.tcl
source flow/common/scan.tcl
source flow/common/reports.tcl
source flow/bif_top/config.tcl
source flow/bif_top/latency.tcl

set_thread_count 4
set results build/$level

# ============================================================================
# Placement and constraints
# ============================================================================

read_physical_views [list $bank_lef $partition_lef]
read_corner_views $corners [list $bank_lib $partition_lib]
read_db $results/2_place.odb
apply_layout_hook

set ::clock_tree_built 0
read_constraints_strictly $::env(SDC)
set_layout_defaults
set_wire_rc -clock -layer $clock_rc_layer

# ============================================================================
# Clock tree
# ============================================================================

# The banks are kept off the tree, which would balance them with the
# registers. The partitions stay on it, so that the tree builds the
# registers' latency for their views' late clock tree path, and are
# tapped again afterwards by the middle of it.
set partitions {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $partition} {
        lappend partitions [$inst getName]
    }
}
set partitions [lsort -dictionary $partitions]
set banks [detach_macro_clocks $bank_master $bank_clock_pin]

clock_tree_synthesis -root_buf $clock_root -buf_list $clock_buffers -max_skew $clock_skew
estimate_parasitics -placement

# ============================================================================
# Partition and bank taps
# ============================================================================

# A partition leads its port registers by the mean latency of its own
# registers, which its view stage measures, and is timed at the slow
# corner. The view's earliest and latest clock path are printed beside it.
set arrival_scene $partition_corner
lassign [view_clock_latency $partition_lib $partition_pin 20.0] view_early view_late view_middle
set file [open [string map {_SS.lib _latency_SS.txt} $partition_lib]]
if {![regexp {clk_mean_ps\s+([-0-9.]+)} [read $file] -> partition_lead]} {
    error "no mean register latency of the partition"
}
close $file
puts [format "partition insertion delay: view %.1f to %.1f ps, middle %.1f ps; register mean %.1f ps" \
    $view_early $view_late $view_middle $partition_lead]

set partition_taps [add_macro_taps $partitions $partition_pin clk $tap_buffer $partition_reach $partition_lead $tap_delay]

# The tap names restart at each call, so the partitions' taps are renamed
# before the banks get theirs
set block [ord::get_db_block]
set renamed {}
foreach tap $partition_taps {
    set buffer [$block findInst [lindex $tap 1]]
    set name [string map {sram_ partition_} [lindex $tap 1]]
    $buffer rename $name
    [[$buffer findITerm Y] getNet] rename [string map {_tap ""} $name]
    lappend renamed [lreplace $tap 1 1 $name]
}
set partition_taps $renamed

set arrival_scene $bank_corner
set bank_taps [add_macro_taps $banks $bank_clock_pin clk $tap_buffer $tap_reach $bank_lead $tap_delay]

global_connect
join_regions
detailed_placement

# A tap's own delay follows the length of its input wire, so a tap can
# swing between two nets from round to round. Each tap keeps the net and
# master of the round that measured it nearest its target.
proc measure_taps {taps clock_pin best} {
    set block [ord::get_db_block]
    foreach tap $taps {
        lassign $tap name buffer_name pin_x pin_y target
        set buffer [$block findInst $buffer_name]
        set miss [expr {abs([clock_arrival [get_pins $name/$clock_pin]] - $target)}]
        if {![dict exists $best $buffer_name] || $miss < [lindex [dict get $best $buffer_name] 0]} {
            dict set best $buffer_name [list $miss [[$buffer findITerm A] getNet] [$buffer getMaster]]
        }
    }
    return $best
}

proc restore_taps {best} {
    set block [ord::get_db_block]
    dict for {buffer_name kept} $best {
        lassign $kept miss net master
        set buffer [$block findInst $buffer_name]
        set input [$buffer findITerm A]
        if {[$input getNet] ne $net} {
            $input disconnect
            $input connect $net
        }
        $buffer swapMaster $master
        puts [format "tap %-24s kept on %-24s %-22s miss %5.1f ps" $buffer_name [$net getName] [$master getName] $miss]
    }
}

set best {}
for {set round 0} {$round < $tap_rounds} {incr round} {
    estimate_parasitics -placement
    set arrival_scene $partition_corner
    set best [measure_taps $partition_taps $partition_pin $best]
    set arrival_scene $bank_corner
    set best [measure_taps $bank_taps $bank_clock_pin $best]
    set arrival_scene $partition_corner
    set miss [tune_macro_taps $partition_taps $partition_pin clk $partition_reach $tap_masters $tap_tolerance]
    set arrival_scene $bank_corner
    set miss [expr {max($miss, [tune_macro_taps $bank_taps $bank_clock_pin clk $tap_reach $tap_masters $tap_tolerance])}]
    puts "tap round $round, largest predicted miss [format %.1f $miss] ps"
}
estimate_parasitics -placement
set arrival_scene $partition_corner
set best [measure_taps $partition_taps $partition_pin $best]
set arrival_scene $bank_corner
set best [measure_taps $bank_taps $bank_clock_pin $best]
restore_taps $best

# The partitions' first nets may now drive nothing
set removed 0
set block [ord::get_db_block]
while 1 {
    set idle {}
    foreach inst [$block getInsts] {
        if {![string match clkbuf* [$inst getName]]} {
            continue
        }
        set output [[$inst findITerm Y] getNet]
        if {$output eq "NULL" || [llength [$output getITerms]] == 1 && [llength [$output getBTerms]] == 0} {
            lappend idle $inst
        }
    }
    if {$idle eq {}} {
        break
    }
    foreach inst $idle {
        set output [[$inst findITerm Y] getNet]
        odb::dbInst_destroy $inst
        if {$output ne "NULL"} {
            odb::dbNet_destroy $output
        }
        incr removed
    }
}
puts "idle clock buffers removed: $removed"

# ============================================================================
# Scan chains
# ============================================================================

set block       [ord::get_db_block]
set async_ports {rst_n presetn}

proc centre_of {items} {
    set x 0.0
    set y 0.0
    foreach item $items {
        set box [$item getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
    }
    list [expr {$x / [llength $items]}] [expr {$y / [llength $items]}]
}

proc distance {a b} {
    expr {hypot([lindex $a 0] - [lindex $b 0], [lindex $a 1] - [lindex $b 1])}
}

# The chains are stitched once the tree is built, so that each keeps the
# flops of one leaf together. Stitched by location alone at placement, half
# of the hold buffers sat on shift paths between leaves.
#
# Chains 0 to 7 enter partition chain j of u_group(k/2) straight from
# scan_in, as the RTL connects it, and run on from the partition's scan_out
# through a share of the top's clk flops to the chain's port. The partition
# pins keep their RTL drivers, so equivalence compares them unchanged. Each
# chain takes the nearest free share of flops, starting at the partition.
set domain [clock_domain_flops clk]
set pieces [split_balanced [order_by_location $domain $scan_band] $core_chains]

for {set chain 0} {$chain < $core_chains} {incr chain} {
    set group [$block findInst "u_group[expr {$chain / 2}]"]
    set exit [$group findITerm "scan_out\[[expr {$chain % 2}]\]"]
    set target [centre_of [list $exit]]

    set best -1
    for {set index 0} {$index < [llength $pieces]} {incr index} {
        set piece [lindex $pieces $index]
        if {$piece eq {}} {
            continue
        }
        set gap [distance [centre_of $piece] $target]
        if {$best < 0 || $gap < $best_gap} {
            set best $index
            set best_gap $gap
        }
    }
    set piece [lindex $pieces $best]
    set pieces [lreplace $pieces $best $best {}]
    if {[distance [centre_of [lrange $piece 0 0]] $target] > [distance [centre_of [lrange $piece end end]] $target]} {
        set piece [lreverse $piece]
    }

    set length [stitch_chain [group_by_clock_net $piece] [$exit getNet] "scan_out\[$chain\]" $domain $async_ports]
    puts "scan chain $chain: [$group getName]/[[$exit getMTerm] getName] then $length top flops"
}

# Chain 8 holds the register port's pclk flops alone
set domain [clock_domain_flops pclk]
set source [$block findBTerm "scan_in\[$core_chains\]"]
set length [stitch_chain [group_by_clock_net [order_by_location $domain $scan_band]] [$source getNet] "scan_out\[$core_chains\]" $domain $async_ports]
puts "scan chain $core_chains: $length flops"


join_regions
detailed_placement
estimate_parasitics -placement

# ============================================================================
# Constraints on the built tree
# ============================================================================

set ::clock_tree_built 1
read_constraints_strictly $::env(SDC)

# Unread register-port inputs (the byte address bits and the top write
# data bits) count as unconstrained endpoints once their delay
# names a reference pin. Anything else stops the flow.
if {![check_setup -verbose -no_clock -generated_clocks -loops]} {
    error "unclocked endpoints, generated clocks or loops"
}
foreach port [get_ports -filter "direction == input"] {
    set net [[ord::get_db_block] findNet [get_full_name $port]]
    if {$net ne "NULL" && [llength [$net getITerms]] == 0} {
        puts "unread input [get_full_name $port]"
    }
}

# ============================================================================
# Repair
# ============================================================================

repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
join_regions

detailed_placement
check_placement
check_macros

# ============================================================================
# Results
# ============================================================================

estimate_parasitics -placement
report_stage $results/reports/3_cts
report_clock_skew > $results/reports/3_cts.skew

write_db  $results/3_cts.odb
write_def $results/3_cts.def
