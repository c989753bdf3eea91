# ============================================================================
# place.tcl  bif_top placement, scan stitching and repair
# ============================================================================

source flow/common/libraries.tcl
source flow/common/scan.tcl
source flow/common/checks.tcl
source flow/common/reports.tcl
source flow/bif_top/config.tcl

set_thread_count 4
set results build/$level

# ============================================================================
# Floorplan and constraints
# ============================================================================

read_physical_views [list $bank_lef $partition_lef]
read_timing_views SS [list $bank_lib $partition_lib]
read_db $results/1_floorplan.odb
apply_layout_hook

set ::clock_tree_built 0
read_constraints_strictly $::env(SDC)
set_layout_defaults

# ============================================================================
# Global placement
# ============================================================================

global_placement -timing_driven -density $place_density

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

    set length [stitch_chain $piece [$exit getNet] "scan_out\[$chain\]" $domain $async_ports]
    puts "scan chain $chain: [$group getName]/[[$exit getMTerm] getName] then $length top flops"
}

# Chain 8 holds the register port's pclk flops alone
set domain [clock_domain_flops pclk]
set source [$block findBTerm "scan_in\[$core_chains\]"]
set length [stitch_chain [order_by_location $domain $scan_band] [$source getNet] "scan_out\[$core_chains\]" $domain $async_ports]
puts "scan chain $core_chains: $length flops"

check_timing_setup

# ============================================================================
# Repair and legalization
# ============================================================================

# Every input gets its own buffer, the reset and select pins among them,
# which otherwise meet a synchronizer or gate straight from the pin. The
# outputs leave from the egress registers.
buffer_ports -inputs
estimate_parasitics -placement
repair_design -case_ports
detailed_placement
improve_placement
check_placement
check_macros

# ============================================================================
# Results
# ============================================================================

estimate_parasitics -placement
report_stage $results/reports/2_place

write_db  $results/2_place.odb
write_def $results/2_place.def
write_verilog $results/2_place.v
