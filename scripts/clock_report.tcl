# ============================================================================
# clock_report.tcl  clock latency of every register and SRAM
# ============================================================================

source flow/common/libraries.tcl
source flow/common/clocks.tcl
source flow/$::env(LEVEL)/config.tcl

set corner $::env(CORNER)
set stage  $::env(STAGE)
set output $::env(REPORT)

read_physical_views $macro_lefs
read_timing_views $corner $macro_libs
read_db build/$level/$stage.odb

set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set_layout_defaults

# Routed stages are extracted, earlier ones estimated from the placement
if {[[ord::get_db_block] designIsRouted]} {
    extract_for_timing build/$level/parasitics/${stage}_clock.spef
} else {
    estimate_parasitics -placement
}

# ============================================================================
# Latency of every clock pin
# ============================================================================

set report [open $output w]
puts $report [format "%-8s %-64s %8s %8s" kind pin early late]

set registers {}
set macros {}
foreach pin [all_registers -clock_pins -edge_triggered] {
    set cell [$pin instance]
    set kind register
    if {[[sta::sta_to_db_inst $cell] isBlock]} {
        set kind macro
    }
    puts $report [format "%-8s %-64s %8.1f %8.1f" $kind [get_full_name $pin] \
        [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
    if {$kind eq "macro"} {
        lappend macros $pin
    } else {
        lappend registers [clock_arrival $pin]
    }
}

# ============================================================================
# Summary
# ============================================================================

set lines {}
lappend lines [format "%-26s %s" corner $corner]
lappend lines [format "%-26s %d" registers [llength $registers]]
lappend lines [format "%-26s %.1f" register_min_ps [tcl::mathfunc::min {*}$registers]]
lappend lines [format "%-26s %.1f" register_mean_ps [mean_of $registers]]
lappend lines [format "%-26s %.1f" register_max_ps [tcl::mathfunc::max {*}$registers]]
lappend lines [format "%-26s %.1f" register_skew_ps \
    [expr {[tcl::mathfunc::max {*}$registers] - [tcl::mathfunc::min {*}$registers]}]]

# Each SRAM against the registers that drive its inputs
foreach pin $macros {
    set name [get_full_name [$pin instance]]
    set port [lmap register [port_register_clock_pins $name [get_property $pin lib_pin_name]] {clock_arrival $register}]
    if {$port eq {}} {
        continue
    }
    lappend lines [format "%-26s %s" macro $name]
    lappend lines [format "  %-24s %.1f" arrival_ps [clock_arrival $pin]]
    lappend lines [format "  %-24s %.1f (%d, %.1f to %.1f)" port_registers_ps [mean_of $port] [llength $port] \
        [tcl::mathfunc::min {*}$port] [tcl::mathfunc::max {*}$port]]
    lappend lines [format "  %-24s %.1f" lead_ps [expr {[mean_of $port] - [clock_arrival $pin]}]]
}

puts $report ""
puts $report [join $lines \n]
close $report
puts [join $lines \n]
