# ============================================================================
# reports.tcl  stage summary and timing reports
# ============================================================================

# Utilization counts the standard cells without taps and fill over the core less
# the macros, which is how the floorplan is sized
proc report_stage {prefix} {
    set block [ord::get_db_block]
    file mkdir [file dirname $prefix]

    set cells 0
    set cell_area 0.0
    set slvt 0
    set flops 0
    set hold_buffers 0
    set macro_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
        if {[$inst isBlock]} {
            set macro_area [expr {$macro_area + $area}]
            continue
        }
        if {[$master getType] in {CORE_WELLTAP CORE_SPACER}} {
            continue
        }
        incr cells
        set cell_area [expr {$cell_area + $area}]
        if {[string match *_ASAP7_75t_SL [$master getName]]} {
            incr slvt
        }
        if {[string match SDFH* [$master getName]]} {
            incr flops
        }
        if {[string match hold* [$inst getName]]} {
            incr hold_buffers
        }
    }
    set core [$block getCoreArea]
    set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]

    set summary [open $prefix.summary w]
    puts $summary [format "%-22s %s" stage [file tail $prefix]]
    puts $summary [format "%-22s %.1f" wns_ps [worst_slack -max]]
    puts $summary [format "%-22s %.1f" tns_ps [total_negative_slack -max]]
    puts $summary [format "%-22s %.1f" hold_wns_ps [worst_slack -min]]
    puts $summary [format "%-22s %.1f" hold_tns_ps [total_negative_slack -min]]
    puts $summary [format "%-22s %d" cells $cells]
    puts $summary [format "%-22s %d" scan_flops $flops]
    puts $summary [format "%-22s %d" hold_buffers $hold_buffers]
    puts $summary [format "%-22s %.1f" slvt_pct [expr {100.0 * $slvt / $cells}]]
    puts $summary [format "%-22s %.1f" cell_area_um2 $cell_area]
    puts $summary [format "%-22s %.1f" macro_area_um2 $macro_area]
    puts $summary [format "%-22s %.1f" core_area_um2 $core_area]
    puts $summary [format "%-22s %.1f" utilization_pct [expr {100.0 * $cell_area / ($core_area - $macro_area)}]]
    close $summary
    puts [exec cat $prefix.summary]

    report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} \
        -digits 1 > $prefix.setup
    report_checks -path_delay min -group_path_count 20 -digits 1 > $prefix.hold
    report_tns > $prefix.setup.totals
    report_wns >> $prefix.setup.totals
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $prefix.limits
}
