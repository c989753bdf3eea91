# ============================================================================
# register_clocks.tcl  rising clock edge at every register, each mode
# ============================================================================

# OpenROAD's timer, with the kit's Liberty as shipped, times this once a
# level and mode. Run by tclsh, it compares those sessions instead: every
# register must have a rising clock arrival in each mode, and shift as
# many as func.

set levels {beam_group bif_top}
set modes  {func shift}

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

proc stop {message} {
    puts "FAIL register clocks: $message"
    exit 1
}

set output_dir [setting OUT build/register_clocks]
set grade      [setting GRADE ""]

# ============================================================================
# Comparison of the sessions
# ============================================================================

if {[info commands read_sdc] eq ""} {
    set faults {}
    set counts [dict create]
    foreach level $levels {
        foreach mode $modes {
            set session $output_dir/${level}_$mode.tsv
            if {![file isfile $session]} {
                lappend faults "$level $mode: no $session"
                continue
            }
            set stream [open $session]
            set lines [split [string trimright [read $stream] \n] \n]
            close $stream
            set ended 0
            foreach line $lines {
                set fields [split $line \t]
                switch -- [lindex $fields 0]/[llength $fields] {
                    input/3 {}
                    count/5 {
                        lassign $fields - kind total rising missing
                        dict set counts $level $mode $kind [list $total $rising $missing]
                        if {$missing > 0} {
                            lappend faults "$level $mode: $missing of $total $kind have no rising clock edge"
                        }
                    }
                    missing/3 {}
                    end/1 {
                        set ended 1
                    }
                    default {
                        lappend faults "$level $mode: unparsed line '$line'"
                    }
                }
            }
            if {!$ended} {
                lappend faults "$level $mode: session did not end"
            }
        }
    }

    foreach level $levels {
        foreach kind {registers macros} {
            if {![dict exists $counts $level func $kind] || ![dict exists $counts $level shift $kind]} {
                lappend faults "$level: no $kind count in both modes"
                continue
            }
            lassign [dict get $counts $level func $kind] func_total func_rising
            lassign [dict get $counts $level shift $kind] shift_total shift_rising
            puts [format "%-10s %-9s func %6d of %6d   shift %6d of %6d" \
                $level $kind $func_rising $func_total $shift_rising $shift_total]
            if {$func_total == 0} {
                lappend faults "$level: no $kind found"
            }
            if {$func_total != $shift_total || $func_rising != $shift_rising} {
                lappend faults "$level: $kind with a rising edge differ between func ($func_rising) and shift ($shift_rising)"
            }
        }
    }

    if {[llength $faults]} {
        foreach fault $faults {
            puts "FAIL register clocks$grade: $fault"
        }
        exit 1
    }
    puts "PASS register clocks$grade: every register and macro of both levels has a rising clock edge in func and shift"
    exit 0
}

# ============================================================================
# One level and mode
# ============================================================================

set level   [setting LEVEL beam_group]
set mode    [setting MODE func]
set sdc     [setting SDC constraints/${level}${grade}_$mode.sdc]
set netlist [setting NETLIST build/$level/final.v]

source flow/common/libraries.tcl
source flow/common/checks.tcl
source flow/$level/config.tcl

# The edges do not depend on the corner or the parasitics
foreach path [list $netlist $sdc {*}$macro_lefs {*}$macro_libs] {
    if {![file isfile $path]} {
        stop "$path is missing"
    }
}
read_physical_views $macro_lefs
read_timing_views SS $macro_libs
read_verilog $netlist
link_design $level
set ::clock_tree_built 1
read_constraints_strictly $sdc
set_propagated_clock [all_clocks]

file mkdir $output_dir
set table [open $output_dir/${level}_$mode.tsv w]
puts $table "input\tnetlist\t$netlist"
puts $table "input\tconstraints\t$sdc"

# ============================================================================
# Rising arrival at each clock pin
# ============================================================================

proc has_rising_edge {pin} {
    set arrival [get_property $pin arrival_max_rise]
    expr {[string is double -strict $arrival] && abs($arrival) < 1e6}
}

set macro_pins {}
foreach cell [get_cells -hierarchical -filter "ref_name =~ fakeram* || ref_name == beam_group"] {
    lappend macro_pins [get_pins [get_full_name $cell]/clk]
}
set groups [list registers [all_registers -edge_triggered -clock_pins] macros $macro_pins]

foreach {kind pins} $groups {
    set rising 0
    set missing {}
    foreach pin $pins {
        if {[has_rising_edge $pin]} {
            incr rising
        } else {
            lappend missing [get_full_name $pin]
        }
    }
    puts $table [join [list count $kind [llength $pins] $rising [llength $missing]] \t]
    foreach name [lrange [lsort -dictionary $missing] 0 19] {
        puts $table "missing\t$kind\t$name"
    }
    puts "$level $mode $kind: [llength $pins] clock pins, $rising with a rising edge"
}

puts $table end
close $table
