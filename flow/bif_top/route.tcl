# ============================================================================
# route.tcl  bif_top global and detailed routing
# ============================================================================

source flow/common/libraries.tcl
source flow/common/checks.tcl
source flow/common/regions.tcl
source flow/common/reports.tcl
source flow/bif_top/config.tcl
source flow/bif_top/constraints.tcl

set_thread_count 4
set results build/$level

# ============================================================================
# Clock tree and constraints
# ============================================================================

read_physical_views [list $bank_lef $partition_lef]
read_corner_views $corners [list $bank_lib $partition_lib]
read_db $results/3_cts.odb
apply_layout_hook

set ::clock_tree_built 1
read_top_constraints $::env(SDC)
set_layout_defaults
set_wire_rc -clock -layer $clock_rc_layer

# ============================================================================
# Global route
# ============================================================================

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment

# The router accepts a route with overflow, so the stage reads the total
# from the congestion table and stops there, with the report for reading
utl::teeStringBegin
global_route -verbose -congestion_report_file $results/reports/4_route.congestion
set text [utl::teeStringEnd]
if {![regexp -line {^Total\s+\d+\s+\d+\s+[0-9.]+%\s+\d+ /\s+\d+ /\s+(\d+)} $text -> overflow]} {
    error "global route: no congestion table"
}
puts "global route overflow: $overflow"

# ============================================================================
# Channels and middle band
# ============================================================================

# Global-route demand across a cut through the middle of a region: the
# guides on each layer that cross the cut, against the tracks it holds.
# Channels are cut north to south, since their buses run east to west.
proc region_demand {name x0 y0 x1 y1 direction} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    if {$direction eq "HORIZONTAL"} {
        set cut [expr {($x0 + $x1) / 2}]
        set span [expr {$y1 - $y0}]
    } else {
        set cut [expr {($y0 + $y1) / 2}]
        set span [expr {$x1 - $x0}]
    }
    set crossings {}
    foreach net [$block getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set seen {}
        foreach guide [$net getGuides] {
            set layer [[$guide getLayer] getName]
            set box [$guide getBox]
            if {$direction eq "HORIZONTAL"} {
                set hit [expr {[$box xMin] <= $cut && [$box xMax] >= $cut && [$box yMax] > $y0 && [$box yMin] < $y1}]
            } else {
                set hit [expr {[$box yMin] <= $cut && [$box yMax] >= $cut && [$box xMax] > $x0 && [$box xMin] < $x1}]
            }
            if {$hit && [lsearch -exact $seen $layer] < 0} {
                lappend seen $layer
                dict incr crossings $layer
            }
        }
    }
    set lines {}
    foreach layer [lsort [dict keys $crossings]] {
        set routing [$tech findLayer $layer]
        if {[$routing getDirection] ne $direction} {
            continue
        }
        set tracks [expr {$span / [$routing getPitch]}]
        lappend lines [format "%-10s %-4s %6d nets %6d tracks %5.1f%%" $name $layer \
            [dict get $crossings $layer] $tracks [expr {100.0 * [dict get $crossings $layer] / $tracks}]]
    }
    return $lines
}

proc demand_report {file} {
    set block [ord::get_db_block]
    set copies {}
    set banks {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {$master eq $::partition} {
            lappend copies [$inst getBBox]
        } elseif {$master eq $::bank_master} {
            lappend banks [$inst getBBox]
        }
    }

    set lines {}
    set index 0
    foreach lower $copies {
        foreach upper $copies {
            if {[$lower xMin] == [$upper xMin] && [$lower yMax] < [$upper yMin]} {
                lappend lines {*}[region_demand channel$index [$lower xMin] [$lower yMax] [$lower xMax] [$upper yMin] HORIZONTAL]
                incr index
            }
        }
    }

    # The middle band lies between the two bank rows
    set x0 [tcl::mathfunc::min {*}[lmap box $banks {$box xMin}]]
    set x1 [tcl::mathfunc::max {*}[lmap box $banks {$box xMax}]]
    set middle [expr {([tcl::mathfunc::min {*}[lmap box $banks {$box yMin}]] + [tcl::mathfunc::max {*}[lmap box $banks {$box yMax}]]) / 2}]
    set y0 [tcl::mathfunc::max {*}[lmap box $banks {expr {[$box yMax] < $middle ? [$box yMax] : 0}}]]
    set y1 [tcl::mathfunc::min {*}[lmap box $banks {expr {[$box yMin] > $middle ? [$box yMin] : 1e12}}]]
    lappend lines {*}[region_demand middle [expr {int($x0)}] [expr {int($y0)}] [expr {int($x1)}] [expr {int($y1)}] HORIZONTAL]
    lappend lines {*}[region_demand middle [expr {int($x0)}] [expr {int($y0)}] [expr {int($x1)}] [expr {int($y1)}] VERTICAL]

    set output [open $file w]
    puts $output [join $lines \n]
    close $output
    puts [join $lines \n]
}

demand_report $results/reports/4_route.demand

# The figures go to a report that make check-overflow holds to zero. The
# stage goes on, so that a layout with a small overflow is still routed
# and judged.
set figures [open $results/reports/4_route.overflow w]
puts $figures "first $overflow"

# ============================================================================
# Repair on global routes
# ============================================================================

estimate_parasitics -global_routing
repair_antennas -iterations $antenna_rounds

global_route -start_incremental
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $route_hold_margin
join_regions
detailed_placement
file delete $results/reports/4_groute.congestion
global_route -end_incremental -congestion_report_file $results/reports/4_groute.congestion

estimate_parasitics -global_routing
check_placement
report_stage $results/reports/4_groute
demand_report $results/reports/4_groute.demand

# The incremental route writes no table, so its overflow is summed from
# the congestion report, which lists every gcell edge over capacity
set overflow 0
if {[file exists $results/reports/4_groute.congestion]} {
    set file [open $results/reports/4_groute.congestion]
    foreach {-> count} [regexp -all -inline {congestion:(\d+)} [read $file]] {
        incr overflow $count
    }
    close $file
}
puts "global route overflow after repair: $overflow"
puts $figures "repaired $overflow"
close $figures

set wns [worst_slack -max]
if {$wns < $route_wns_floor} {
    error "setup at global route is [format %.1f $wns] ps, below $route_wns_floor ps"
}

# ============================================================================
# Detailed route
# ============================================================================

detailed_route -output_drc $results/reports/4_route.drc -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer
check_antennas -report_file $results/reports/4_route.antenna

# ============================================================================
# Results
# ============================================================================

write_db  $results/4_route.odb
write_def $results/4_route.def

set file [open $results/reports/4_route.drc]
set violations [regexp -all {violation type:} [read $file]]
close $file
puts "detailed route violations: $violations"
if {$violations > 0} {
    error "detailed route left $violations violations, see $results/reports/4_route.drc"
}

extract_for_timing $results/parasitics/4_route.spef
report_stage $results/reports/4_route
