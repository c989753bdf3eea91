# ============================================================================
# clock_report.tcl  clock latency, skew and SRAM clock-lead window
# ============================================================================

# The layout tool runs this once a level, mode and corner, because the
# timer mixes corners when several are loaded. Run by tclsh, it gathers
# those sessions into the clock report instead.

set levels  {beam_group bif_top}
set modes   {func shift}
set corners {SS FF}
set checks  {input_hold input_setup read_hold read_setup}

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

proc stop {message} {
    puts "FAIL clock report: $message"
    exit 1
}

set output_dir [setting OUT build]

proc session_path {level mode corner} {
    return $::output_dir/$level/reports/clock_${mode}_$corner
}

# ============================================================================
# Summary of all sessions
# ============================================================================

if {[info commands find_timing_paths] eq ""} {
    set table_file [setting TABLE build/records/clocks.rst]

    # Every line of every session is read, and one that fits no kind fails
    set figures [dict create]
    set inputs  [dict create]
    set faults  {}
    foreach level $levels {
        foreach mode $modes {
            foreach corner $corners {
                set session [session_path $level $mode $corner]
                if {![file isfile $session.tsv]} {
                    lappend faults "$level $mode $corner: no $session.tsv"
                    continue
                }
                set stream [open $session.tsv]
                set lines [split [string trimright [read $stream] \n] \n]
                close $stream
                set ended 0
                foreach line $lines {
                    set fields [split $line \t]
                    set kind [lindex $fields 0]
                    set widths {input 3 clock 7 sram 8 check 11 pads 5 partition 5 end 1}
                    if {![dict exists $widths $kind] || [llength $fields] != [dict get $widths $kind]} {
                        lappend faults "$level $mode $corner: unparsed line '$line'"
                        continue
                    }
                    switch -- $kind {
                        input {
                            dict set inputs $level [lindex $fields 1] [lindex $fields 2]
                        }
                        clock {
                            dict set figures $level $mode $corner clock [lindex $fields 1] [lrange $fields 2 end]
                        }
                        sram {
                            dict set figures $level $mode $corner sram [lindex $fields 1] [lrange $fields 2 end]
                        }
                        check {
                            dict set figures $level $mode $corner check [lindex $fields 1] [lindex $fields 2] \
                                [lrange $fields 3 end]
                        }
                        pads {
                            dict set figures $level $mode $corner pads [lindex $fields 1] [lrange $fields 2 end]
                        }
                        partition {
                            dict set figures $level $mode $corner partition [lindex $fields 1] [lrange $fields 2 end]
                        }
                        end {
                            set ended 1
                        }
                    }
                }
                if {!$ended} {
                    lappend faults "$level $mode $corner: session did not end"
                }
            }
        }
    }
    if {[llength $faults]} {
        foreach fault $faults {
            puts "FAIL clock report: $fault"
        }
        exit 1
    }

    # ========================================================================
    # Window of each SRAM
    # ========================================================================

    # A lead grown by d adds d to input hold and read setup slack and takes
    # d from input setup and read hold slack, so each slack gives one bound
    proc window {level mode corner name} {
        upvar figures figures
        lassign [dict get $figures $level $mode $corner sram $name] arrival count first mean last lead
        set lower {}
        set upper {}
        foreach check {input_hold read_setup} {
            set slack [lindex [dict get $figures $level $mode $corner check $name $check] end]
            lappend lower [list [expr {$lead - $slack}] $check]
        }
        foreach check {input_setup read_hold} {
            set slack [lindex [dict get $figures $level $mode $corner check $name $check] end]
            lappend upper [list [expr {$lead + $slack}] $check]
        }
        set lower [lindex [lsort -real -decreasing -index 0 $lower] 0]
        set upper [lindex [lsort -real -increasing -index 0 $upper] 0]
        return [list $lead {*}$lower {*}$upper]
    }

    set outside {}
    set spread 0.0
    foreach level $levels {
        foreach mode $modes {
            foreach corner $corners {
                foreach name [dict keys [dict get $figures $level $mode $corner sram]] {
                    if {![dict exists $figures $level $mode $corner pads $name]} {
                        stop "$level $mode $corner: no hold buffer figures for $name"
                    }
                    foreach check $checks {
                        if {![dict exists $figures $level $mode $corner check $name $check]} {
                            stop "$level $mode $corner: no $check figures for $name"
                        }
                        if {[lindex [dict get $figures $level $mode $corner check $name $check] end] eq "none"} {
                            stop "$level $mode $corner: no $check path at $name"
                        }
                    }
                    lassign [window $level $mode $corner $name] lead lower - upper -
                    if {$lead < $lower || $lead > $upper} {
                        lappend outside "$level $mode $corner $name"
                    }

                    # Shift changes the period only, so its leads must equal func's
                    set func [lindex [dict get $figures $level func $corner sram $name] end]
                    set spread [expr {max($spread, abs($lead - $func))}]
                }
            }
        }
    }

    # Shift must reach as many registers as func does, and as late. This
    # timer passes the clock through a gate held open by case analysis,
    # which OpenSTA with the kit's Liberty does not, so check-register-clocks
    # counts there too.
    foreach level $levels {
        foreach corner $corners {
            dict for {clock values} [dict get $figures $level func $corner clock] {
                if {[dict get $figures $level shift $corner clock $clock] ne $values} {
                    stop "$level $corner: $clock registers differ between func and shift"
                }
            }
        }
    }
    if {$spread > 0.05} {
        stop "SRAM leads differ between func and shift by up to $spread ps"
    }

    # ========================================================================
    # Document
    # ========================================================================

    proc rule {widths} {
        join [lmap width $widths {string repeat = $width}] "  "
    }

    proc row {widths values} {
        set cells {}
        foreach width $widths value $values {
            if {[string length $value] > $width} {
                stop "'$value' is wider than its column of $width"
            }
            lappend cells [format "%-${width}s" $value]
        }
        string trimright [join $cells "  "]
    }

    proc table {widths header rows} {
        set lines [list [rule $widths] [row $widths $header] [rule $widths]]
        foreach values $rows {
            lappend lines [row $widths $values]
        }
        lappend lines [rule $widths] ""
        join $lines \n
    }

    proc short {name} {
        regsub {\.u_macro$} $name "" name
        regsub {^u_pass_buffer\.gen_bank} $name bank name
        regsub {\.u_bank\.u_sram$} $name "" name
        regsub {\.u_line_delay\.u_ram$} $name "" name
        return $name
    }

    set check_names {input_hold {input hold} input_setup {input setup} read_hold {read hold} read_setup {read setup}}
    set level_names {beam_group partition bif_top top}

    set text {}
    lappend text ".. Generated by scripts/clock_report.tcl (make clock-reports); do not edit."
    lappend text ""
    lappend text "========================="
    lappend text "Lacewing-BIF clock report"
    lappend text "========================="
    lappend text ""
    lappend text ".. sectnum::"
    lappend text ""
    lappend text "The clock trees of both levels were timed on their final layouts with"
    lappend text "the extracted parasitics, one mode and corner a session, with the inputs"
    lappend text "listed below. A partition's registers and SRAMs are timed in the"
    lappend text "partition's own sessions, and the top sees a partition through its timing"
    lappend text "view of the same corner."
    lappend text ""
    if {[info exists ::env(CLOCK_COMMIT)] && $::env(CLOCK_COMMIT) ne ""} {
        set commit $::env(CLOCK_COMMIT)
    } elseif {[catch {exec git describe --always --dirty} commit]} {
        set commit unknown
    }
    lappend text "The sessions were run on the layouts built from commit $commit."
    lappend text ""
    foreach level $levels {
        dict for {name path} [dict get $inputs $level] {
            if {$name ni {level mode corner}} {
                lappend text "- $level $name: ``$path``"
            }
        }
    }
    lappend text ""

    lappend text "Register latency"
    lappend text "================"
    lappend text ""
    lappend text "The latency of a register is the middle of its early and late rising"
    lappend text "arrival at the clock pin, as the port budgets count it. Skew is the"
    lappend text "largest less the smallest latency of one clock. The latencies in ps are"
    lappend text "listed below by level, clock, mode and corner."
    lappend text ""
    set widths {10 5 5 6 9 7 7 7 7}
    set rows {}
    foreach level $levels {
        foreach clock [lsort [dict keys [dict get $figures $level func SS clock]]] {
            foreach mode $modes {
                foreach corner $corners {
                    lassign [dict get $figures $level $mode $corner clock $clock] count low mean high skew
                    lappend rows [list $level $clock $mode $corner $count $low $mean $high $skew]
                }
            }
        }
    }
    lappend text [table $widths {Level Clock Mode Corner Registers Min Mean Max Skew} $rows]

    lappend text "SRAM clock lead"
    lappend text "==============="
    lappend text ""
    lappend text "The lead of an SRAM is the mean latency of its port registers, which drive"
    lappend text "its inputs, less the latency of its clock pin. The window is the range of"
    lappend text "leads over which every check at the SRAM keeps a slack of zero or more. A"
    lappend text "larger lead adds to the slack of input hold and read setup and takes from"
    lappend text "that of input setup and read hold, so the lower bound is the lead less the"
    lappend text "smaller of the first two slacks, and the upper bound the lead plus the"
    lappend text "smaller of the other two. Leads and bounds in ps are listed below for each"
    lappend text "SRAM in func mode, with the check that sets each bound."
    lappend text ""
    set widths {10 13 6 6 7 12 7 11 6}
    set rows {}
    foreach level $levels {
        foreach name [lsort -dictionary [dict keys [dict get $figures $level func SS sram]]] {
            foreach corner $corners {
                lassign [window $level func $corner $name] lead lower lower_check upper upper_check
                set within [expr {$lead >= $lower && $lead <= $upper ? "yes" : "no"}]
                lappend rows [list [dict get $level_names $level] [short $name] $corner \
                    [format %.1f $lead] [format %.1f $lower] [dict get $check_names $lower_check] \
                    [format %.1f $upper] [dict get $check_names $upper_check] $within]
            }
        }
    }
    lappend text [table $widths {Level SRAM Corner Lead Lower {Set by} Upper {Set by} Within} $rows]
    lappend text [format "In shift mode every lead is within %.1f ps of its func value, and the" $spread]
    lappend text "windows differ only by the longer period in the setup bound."
    lappend text ""

    lappend text "The worst path of each check is broken down below for the SRAM with the"
    lappend text "least room at each level and corner in func mode. Launch and capture are"
    lappend text "the clock latencies of the path's two ends (early for hold, late for"
    lappend text "setup), the path runs from the launching pin to the SRAM or read register"
    lappend text "pin, and the credit removes the clock path that both ends share. All"
    lappend text "figures are in ps."
    lappend text ""
    set rows {}
    foreach level $levels {
        foreach corner $corners {
            set worst {}
            foreach name [dict keys [dict get $figures $level func $corner sram]] {
                lassign [window $level func $corner $name] lead lower - upper -
                set room [expr {min($lead - $lower, $upper - $lead)}]
                if {$worst eq {} || $room < [lindex $worst 0]} {
                    set worst [list $room $name]
                }
            }
            set name [lindex $worst 1]
            foreach check $checks {
                lassign [dict get $figures $level func $corner check $name $check] \
                    launch clock_to_q path capture uncertainty credit library slack
                lappend rows [list [dict get $level_names $level] [short $name] $corner \
                    [dict get $check_names $check] $launch $clock_to_q $path $capture $uncertainty $credit \
                    $library $slack]
            }
        }
    }
    lappend text [table {9 13 6 11 7 7 7 7 7 7 7 7} \
        {Level SRAM Corner Check Launch {To Q} Path Capture Uncert. Credit Library Slack} $rows]

    lappend text "Hold buffers at the SRAM inputs"
    lappend text "==============================="
    lappend text ""
    lappend text "The hold repair pads some SRAM inputs with hold buffers, which the input"
    lappend text "hold slack above includes. The inputs whose worst hold path passes such a"
    lappend text "buffer are counted below for func mode, with the worst input hold slack"
    lappend text "and the lower bound that the lead would have without the buffers' own"
    lappend text "delay. The last two are estimates, because the wires of a layout without"
    lappend text "the buffers would differ. Figures are in ps."
    lappend text ""
    set rows {}
    foreach level $levels {
        foreach name [lsort -dictionary [dict keys [dict get $figures $level func SS sram]]] {
            foreach corner $corners {
                lassign [dict get $figures $level func $corner pads $name] count padded bare
                set lead [lindex [dict get $figures $level func $corner sram $name] end]
                set slack [lindex [dict get $figures $level func $corner check $name input_hold] end]
                lappend rows [list [dict get $level_names $level] [short $name] $corner $count $padded \
                    [format %.1f $lead] $slack $bare [format %.1f [expr {$lead - $bare}]]]
            }
        }
    }
    lappend text [table {10 13 6 6 6 6 7 8 8} {Level SRAM Corner Inputs Padded Lead Slack Without Lower} $rows]

    lappend text "Partition clock pins"
    lappend text "===================="
    lappend text ""
    lappend text "A partition's registers lie behind its clock pin by their mean latency,"
    lappend text "which the partition's view stage measures at each corner. Their"
    lappend text "latency, and its offset from the mean latency of the top's ``clk``"
    lappend text "registers, are listed below in ps for func mode."
    lappend text ""
    set rows {}
    foreach name [lsort -dictionary [dict keys [dict get $figures bif_top func SS partition]]] {
        foreach corner $corners {
            lassign [dict get $figures bif_top func $corner partition $name] arrival inside offset
            lappend rows [list $name $corner $arrival $inside $offset]
        }
    }
    lappend text [table {9 6 7 7 7} {Partition Corner Pin Inside Offset} $rows]

    if {[llength $outside]} {
        set verdict FAIL
        set reason "SRAM leads outside their window: [llength $outside], first [lindex $outside 0]"
    } else {
        set verdict PASS
        set reason "every SRAM lead is within its window in both modes at both corners"
    }
    lappend text "Result"
    lappend text "======"
    lappend text ""
    lappend text "$verdict, $reason."

    file mkdir [file dirname $table_file]
    set stream [open $table_file w]
    puts $stream [join $text \n]
    close $stream

    puts "CLOCK REPORT $verdict: $reason"
    exit [expr {$verdict eq "PASS" ? 0 : 1}]
}

# ============================================================================
# One level, mode and corner
# ============================================================================

set level   [setting LEVEL beam_group]
set mode    [setting MODE func]
set corner  [setting CORNER SS]
set stage   [setting STAGE 6_final]
set grade   [setting GRADE ""]
set sdc     [setting SDC constraints/${level}${grade}_$mode.sdc]
set spef    [setting SPEF build/$level/final.spef]
set session [session_path $level $mode $corner]

source flow/common/libraries.tcl
source flow/common/checks.tcl
source flow/common/clocks.tcl
source flow/$level/config.tcl
if {$level eq "bif_top"} {
    source flow/bif_top/constraints.tcl
    source flow/bif_top/latency.tcl
    set sram_clock_pin $bank_clock_pin
}

# The partition's view follows the corner, the SRAMs have one view for all
set timing_views [lmap view $macro_libs {string map [list _SS.lib _$corner.lib] $view}]
set layout [setting LAYOUT build/$level/$stage.odb]
foreach path [list $layout $spef $sdc {*}$timing_views] {
    if {![file isfile $path]} {
        stop "$path is missing"
    }
}

# ============================================================================
# Layout, constraints and parasitics
# ============================================================================

read_physical_views $macro_lefs
read_timing_views $corner $timing_views
read_db $layout

set ::clock_tree_built 1
if {$level eq "bif_top"} {
    read_top_constraints $sdc
} else {
    read_constraints_strictly $sdc
}
set_propagated_clock [all_clocks]
read_spef $spef

# Unused adder and tie outputs may lack parasitics, a clock driver never
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
foreach line [split $annotation \n] {
    if {[regexp {^\s+(\S+)$} $line -> name] && [sta::is_clock [get_pins $name]]} {
        stop "clock driver $name has no parasitics"
    }
}

file mkdir [file dirname $session]
set report [open $session.rpt w]
set table  [open $session.tsv w]

puts $table "input\tlevel\t$level"
puts $table "input\tmode\t$mode"
puts $table "input\tcorner\t$corner"
puts $table "input\tlayout\t$layout"
puts $table "input\tparasitics\t$spef"
puts $table "input\tconstraints\tconstraints/${level}${grade}_{func,shift}.sdc"
if {$level eq "bif_top"} {
    puts $table "input\tpartition view\t[string map [list _$corner.lib _{SS,FF}.lib] [lindex $timing_views end]]"
}

puts $report "level $level, mode $mode, corner $corner"
puts $report "layout $layout, parasitics $spef, constraints $sdc"
puts $report $annotation

# ============================================================================
# Registers by clock
# ============================================================================

proc is_block {pin} {
    [sta::sta_to_db_inst [$pin instance]] isBlock
}

proc latency_of {pin} {
    set latency [clock_arrival $pin]
    if {![string is double -strict $latency] || abs($latency) > 1e6} {
        stop "no rising clock arrival at [get_full_name $pin]"
    }
    return $latency
}

set clock_means {}
puts $report [format "%-6s %9s %8s %8s %8s %8s" clock registers min_ps mean_ps max_ps skew_ps]
foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
    if {[llength [all_registers -fall_clock $clock -clock_pins]]} {
        stop "$clock has falling-edge registers, which this report leaves out"
    }
    set latencies {}
    foreach pin [all_registers -rise_clock $clock -clock_pins -edge_triggered] {
        if {![is_block $pin]} {
            lappend latencies [latency_of $pin]
        }
    }
    if {![llength $latencies]} {
        stop "$clock reaches no register"
    }
    set low  [tcl::mathfunc::min {*}$latencies]
    set high [tcl::mathfunc::max {*}$latencies]
    set mean [mean_of $latencies]
    dict set clock_means $clock $mean
    set values [list [llength $latencies] [format %.1f $low] [format %.1f $mean] [format %.1f $high] \
        [format %.1f [expr {$high - $low}]]]
    puts $table [join [list clock $clock {*}$values] \t]
    puts $report [format "%-6s %9s %8s %8s %8s %8s" $clock {*}$values]
}
puts $report ""

# ============================================================================
# SRAM clock lead and the checks that bound it
# ============================================================================

proc clock_pin_of {inst} {
    foreach pin [get_pins -of_objects $inst] {
        if {[get_property $pin direction] eq "input" && [sta::is_clock $pin]} {
            return $pin
        }
    }
    return ""
}

# Breaks the worst path down into launch latency, clock-to-output, data
# path, capture latency, uncertainty, shared-path credit and library time.
# The uncertainty is what remains of the required time.
proc path_terms {path_end delay} {
    set side [dict get {min arrival_min_rise max arrival_max_rise} $delay]
    set start [get_property $path_end startpoint]
    set launch_pin ""
    if {[$start instance] ne "NULL"} {
        set launch_pin [clock_pin_of [$start instance]]
    }
    if {$launch_pin eq ""} {
        stop "path to [get_full_name [get_property $path_end endpoint]] starts at no clocked cell"
    }
    set launch [get_property $launch_pin $side]
    set output [get_property [lindex [get_property $path_end points] 0] arrival]
    set arrival [sta::time_sta_ui [$path_end data_arrival_time]]
    set required [sta::time_sta_ui [$path_end data_required_time]]
    set edge [sta::time_sta_ui [$path_end target_clk_time]]
    set capture [expr {[sta::time_sta_ui [$path_end target_clk_arrival]] - $edge}]
    set credit [sta::time_sta_ui [$path_end check_crpr]]
    set library [sta::time_sta_ui [$path_end margin]]
    set slack [sta::time_sta_ui [$path_end slack]]
    if {$delay eq "min"} {
        set uncertainty [expr {$required - $edge - $capture - $credit - $library}]
    } else {
        set uncertainty [expr {$edge + $capture + $credit - $library - $required}]
    }
    lmap value [list $launch [expr {$output - $launch}] [expr {$arrival - $output}] $capture $uncertainty \
        $credit $library $slack] {format %.1f $value}
}

proc worst_path {delay arguments} {
    lindex [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1 \
        -sort_by_slack {*}$arguments] 0
}

set srams {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in $channel_masters} {
        lappend srams [$inst getName]
    }
}
if {![llength $srams]} {
    stop "no SRAM of [join $channel_masters {, }] in the layout"
}

puts $report [format "%-48s %9s %5s %9s %8s" sram arrival_ps ports port_mean lead_ps]
foreach name [lsort -dictionary $srams] {
    set clock_pin [get_pins $name/$sram_clock_pin]
    set arrival [latency_of $clock_pin]
    set ports [lmap pin [port_register_clock_pins $name $sram_clock_pin] {latency_of $pin}]
    if {![llength $ports]} {
        stop "$name has no port registers"
    }
    set mean [mean_of $ports]
    set lead [expr {$mean - $arrival}]
    set label [string map {\\ {}} $name]
    puts $table [join [list sram $label [format %.1f $arrival] [llength $ports] \
        [format %.1f [tcl::mathfunc::min {*}$ports]] [format %.1f $mean] \
        [format %.1f [tcl::mathfunc::max {*}$ports]] [format %.1f $lead]] \t]
    puts $report [format "%-48s %9.1f %5d %9.1f %8.1f" $label $arrival [llength $ports] $mean $lead]

    set inputs {}
    foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == input"] {
        if {[get_property $pin lib_pin_name] ne $sram_clock_pin} {
            lappend inputs $pin
        }
    }
    set outputs [get_pins -of_objects [get_cells $name] -filter "direction == output"]
    set searches [list \
        input_hold  min [list -to $inputs] \
        input_setup max [list -to $inputs] \
        read_hold   min [list -through $outputs] \
        read_setup  max [list -through $outputs]]
    foreach {check delay arguments} $searches {
        set path_end [worst_path $delay $arguments]
        if {$path_end eq ""} {
            puts $table [join [list check $label $check none none none none none none none none] \t]
            puts $report "  $check: no path"
            continue
        }
        puts $table [join [list check $label $check {*}[path_terms $path_end $delay]] \t]
        sta::redirect_string_begin
        sta::report_path_end $path_end
        puts $report "  $check\n[sta::redirect_string_end]"
    }

    # Inputs whose worst hold path runs through the repair's hold buffers,
    # and the worst hold slack with those buffers' own delay taken out
    set padded 0
    set bare {}
    foreach pin $inputs {
        set path_end [worst_path min [list -to $pin]]
        if {$path_end eq ""} {
            stop "no hold path to [get_full_name $pin]"
        }
        set pad 0.0
        set previous {}
        foreach point [get_property $path_end points] {
            set arrival [get_property $point arrival]
            if {$previous ne {} && [regexp {^hold[0-9]+/} [get_full_name [get_property $point pin]]]
                && [get_property [get_property $point pin] direction] eq "output"} {
                set pad [expr {$pad + $arrival - $previous}]
            }
            set previous $arrival
        }
        if {$pad > 0.0} {
            incr padded
        }
        lappend bare [expr {[sta::time_sta_ui [$path_end slack]] - $pad}]
    }
    puts $table [join [list pads $label [llength $inputs] $padded [format %.1f [tcl::mathfunc::min {*}$bare]]] \t]
    puts $report [format "  %d of %d inputs pass hold buffers, worst hold slack without them %.1f ps" \
        $padded [llength $inputs] [tcl::mathfunc::min {*}$bare]]
}
puts $report ""

# ============================================================================
# Partition clock pins
# ============================================================================

# Each partition's registers sit their mean latency behind its pin, as
# the partition's view stage measured it for this corner
if {$level eq "bif_top"} {
    set view [lindex $timing_views end]
    set file [open [string map {.lib .txt} [string map [list _$corner.lib _latency_$corner.lib] $view]]]
    if {![regexp {clk_mean_ps\s+([-0-9.]+)} [read $file] -> partition_mean]} {
        error "no mean register latency of the partition"
    }
    close $file
    set top_mean [dict get $clock_means clk]
    puts $report [format "%-10s %8s %8s %9s %8s" partition pin_ps slew_ps inside_ps offset_ps]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $partition} {
            continue
        }
        set pin [get_pins [$inst getName]/$partition_pin]
        set arrival [latency_of $pin]
        set slew [get_property $pin slew_max_rise]
        set inside [expr {$arrival + $partition_mean}]
        set offset [expr {$inside - $top_mean}]
        puts $table [join [list partition [$inst getName] [format %.1f $arrival] [format %.1f $inside] \
            [format %+.1f $offset]] \t]
        puts $report [format "%-10s %8.1f %8.1f %9.1f %+8.1f" [$inst getName] $arrival $slew $inside $offset]
    }
}

puts $table "end"
close $table
close $report
puts "clock report $level $mode $corner written to $session.rpt"
