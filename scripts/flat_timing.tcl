# ============================================================================
# flat_timing.tcl  flat timing of bif_top with its four partitions
# ============================================================================

# The timer runs this once a mode and corner. Run by tclsh, it gathers those
# sessions into the summary table, the report and the run record instead.

set modes      {func shift}
set corners    {SS FF}
set partitions {u_group0 u_group1 u_group2 u_group3}
set levels     [concat top $partitions]
set checks     {setup hold}

set top_classes       {internal ports_in ports_out sram_in sram_out gating}
set partition_classes {inside entering leaving sram_in sram_out gating}

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set output_dir [setting OUT build/flat]

if {[info commands ::sta::find_timing_paths_cmd] eq ""} {

    # ========================================================================
    # Summary of all sessions
    # ========================================================================

    set rst_file [setting SUMMARY build/records/flat_timing.rst]
    set failures {}

    proc fail {text} {
        lappend ::failures $text
    }

    proc ps {value} {
        if {$value eq "none"} {
            return "no path"
        }
        return [format %.1f $value]
    }

    # Session tables
    set rows     {}
    set sessions {}
    foreach mode $modes {
        foreach corner $corners {
            set table $output_dir/${mode}_$corner.tsv
            if {![file isfile $table]} {
                fail "$mode $corner: no session table $table"
                continue
            }
            set stream [open $table]
            set complete 0
            foreach line [split [read $stream] \n] {
                if {$line eq ""} {
                    continue
                }
                set fields [split $line \t]
                if {[lindex $fields 0] eq "done"} {
                    set complete 1
                    dict set sessions $mode $corner seconds [lindex $fields 1]
                }
                lappend rows [concat $mode $corner $fields]
            }
            close $stream
            if {!$complete} {
                fail "$mode $corner: session did not finish"
            }
        }
    }

    # Figures by kind
    set inputs      [dict create]
    set annotation  [dict create]
    set unloaded    [dict create]
    set paths       [dict create]
    set ports       [dict create]
    set groups      [dict create]
    set group_names [dict create]
    set examples    [dict create]
    foreach row $rows {
        set rest [lassign $row mode corner kind]
        switch -- $kind {
            input {
                lassign $rest name path
                dict set inputs $name $path
            }
            spef {
                fail "$mode $corner: parasitics reader: [lindex $rest 0]"
            }
            annotation {
                lassign $rest level drivers missing idle partial
                dict set annotation $mode $corner $level [list $drivers $missing $idle $partial]
                if {$missing > 0 || $partial > 0} {
                    fail "$mode $corner: drivers in $level without parasitics $missing, partly annotated $partial"
                }
            }
            unloaded {
                lassign $rest level pin cell
                dict set unloaded $level $pin $cell
            }
            missing - partial {
                lassign $rest level pin
                dict lappend examples "$mode $corner $kind" $pin
            }
            check {
                lassign $rest stage name count
                fail "$mode $corner: check_setup found $count $name"
            }
            path {
                lassign $rest scope class check slack start end group kind_of_end arrival required start_arrival margin \
                    start_clock end_clock
                dict set paths $mode $corner $scope $class $check \
                    [dict create slack $slack start $start end $end group $group end_kind $kind_of_end \
                         arrival $arrival required $required start_arrival $start_arrival margin $margin \
                         start_clock $start_clock end_clock $end_clock]
                if {$slack eq "none"} {
                    fail "$mode $corner: no $check path in class $scope $class"
                } elseif {$slack < 0} {
                    fail "$mode $corner: $scope $class $check slack [ps $slack] ps"
                }
            }
            port {
                lassign $rest scope group direction check slack start end
                dict set ports $mode $corner $scope $group $check $slack
                dict set group_names $group $direction
                if {$slack ne "none" && $slack < 0} {
                    fail "$mode $corner: $scope $group $check slack [ps $slack] ps"
                }
            }
            group {
                lassign $rest name check slack start end
                dict set groups $mode $corner $name $check [list $slack $start $end]
            }
            consistency {
                lassign $rest scope class check class_slack port_slack
                if {$class_slack eq "none" || $port_slack eq "none" || abs($class_slack - $port_slack) > 0.05} {
                    fail "$mode $corner: $scope $class $check is $class_slack ps, its port groups give $port_slack ps"
                }
            }
            done - sessions {
            }
            default {
                fail "$mode $corner: unknown row $kind"
            }
        }
    }

    # A few of the drivers without parasitics, by session
    dict for {key pins} $examples {
        lassign $key mode corner kind
        set text [expr {$kind eq "missing" ? "without parasitics" : "partly annotated"}]
        fail "$mode $corner: [llength $pins] drivers $text, such as [join [lrange $pins 0 2] {, }]"
    }

    # Port groups without any path in every mode and corner are listed,
    # not failed: a port that only meets constants has none
    set idle_groups {}
    dict for {group direction} $group_names {
        set found 0
        foreach mode $modes {
            foreach corner $corners {
                foreach place $partitions {
                    foreach check $checks {
                        if {[dict exists $ports $mode $corner $place $group $check] &&
                            [dict get $ports $mode $corner $place $group $check] ne "none"} {
                            set found 1
                        }
                    }
                }
            }
        }
        if {!$found} {
            lappend idle_groups $group
        }
    }

    set verdict [expr {[llength $failures] ? "FAIL" : "PASS"}]

    # Run name
    if {[info exists ::env(FLAT_COMMIT)] && $::env(FLAT_COMMIT) ne ""} {
        set run $::env(FLAT_COMMIT)
    } elseif {[catch {exec git describe --always --dirty} run]} {
        set run unknown
    }
    set digests [dict create]
    if {[file isfile $output_dir/inputs.sha256]} {
        set stream [open $output_dir/inputs.sha256]
        foreach line [split [read $stream] \n] {
            if {[regexp {^([0-9a-f]{64})\s+(\S+)$} $line - digest path]} {
                dict set digests $path $digest
            }
        }
        close $stream
    }

    # ========================================================================
    # Summary table and text report
    # ========================================================================

    file mkdir $output_dir
    set tsv [open $output_dir/flat_timing.tsv w]
    puts $tsv [join {mode corner kind scope name check slack_ps startpoint endpoint} \t]
    foreach row $rows {
        set rest [lassign $row mode corner kind]
        switch -- $kind {
            path {
                lassign $rest scope class check slack start end
                puts $tsv [join [list $mode $corner class $scope $class $check $slack $start $end] \t]
            }
            port {
                lassign $rest scope group direction check slack start end
                puts $tsv [join [list $mode $corner port $scope $group/$direction $check $slack $start $end] \t]
            }
            group {
                lassign $rest name check slack start end
                puts $tsv [join [list $mode $corner group all $name $check $slack $start $end] \t]
            }
        }
    }
    puts $tsv [join [list all all verdict all all all $verdict "" ""] \t]
    close $tsv

    set text [open $output_dir/flat_timing.rpt w]
    puts $text "run $run"
    dict for {name path} $inputs {
        set digest [expr {[dict exists $digests $path] ? [dict get $digests $path] : "-"}]
        puts $text [format "%-18s %s %s" $name $path $digest]
    }
    puts $text ""
    puts $text [format "%-6s %-6s %-9s %-10s %10s %10s" mode corner scope class setup_ps hold_ps]
    foreach mode $modes {
        foreach corner $corners {
            foreach scope $levels {
                set classes [expr {$scope eq "top" ? $top_classes : $partition_classes}]
                foreach class $classes {
                    set values {}
                    foreach check $checks {
                        if {[dict exists $paths $mode $corner $scope $class $check]} {
                            lappend values [ps [dict get $paths $mode $corner $scope $class $check slack]]
                        } else {
                            lappend values missing
                        }
                    }
                    puts $text [format "%-6s %-6s %-9s %-10s %10s %10s" $mode $corner $scope $class {*}$values]
                }
            }
        }
    }
    puts $text ""
    foreach line $failures {
        puts $text "fail $line"
    }
    puts $text "FLAT TIMING $verdict"
    close $text

    # ========================================================================
    # Run record
    # ========================================================================

    # Simple table with columns sized to their widest entry
    proc table {header rows} {
        set widths {}
        foreach cell $header {
            lappend widths [string length $cell]
        }
        foreach row $rows {
            set index 0
            foreach cell $row {
                lset widths $index [expr {max([lindex $widths $index], [string length $cell])}]
                incr index
            }
        }
        set rule [join [lmap width $widths {string repeat = $width}] "  "]
        set lines [list $rule]
        foreach block [list [list $header] $rows] {
            foreach row $block {
                set cells {}
                foreach cell $row width $widths {
                    lappend cells [format "%-${width}s" $cell]
                }
                lappend lines [string trimright [join $cells "  "]]
            }
            lappend lines $rule
        }
        return [join $lines \n]
    }

    proc path_of {mode corner scope class check} {
        upvar paths paths
        if {![dict exists $paths $mode $corner $scope $class $check]} {
            return {}
        }
        return [dict get $paths $mode $corner $scope $class $check]
    }

    proc slack_of {mode corner scope class check} {
        set path [uplevel [list path_of $mode $corner $scope $class $check]]
        if {![dict size $path]} {
            return missing
        }
        return [ps [dict get $path slack]]
    }

    # Running text, filled to lines of at most 76 characters
    proc paragraph {stream text} {
        set line ""
        foreach word [regexp -all -inline {\S+} $text] {
            if {$line ne "" && [string length "$line $word"] > 76} {
                puts $stream $line
                set line $word
            } else {
                set line [string trim "$line $word"]
            }
        }
        puts $stream $line
        puts $stream ""
    }

    proc heading {stream title {mark =}} {
        puts $stream $title
        puts $stream [string repeat $mark [string length $title]]
        puts $stream ""
    }

    # Text of one path's slack and points
    proc described {path} {
        return "[ps [dict get $path slack]] ps, from ``[dict get $path start]`` to ``[dict get $path end]``"
    }

    array set class_title {
        internal  "Top internal"
        ports_in  "Top ports in"
        ports_out "Top ports out"
        sram_in   "Top SRAM inputs"
        sram_out  "Top SRAM outputs"
        gating    "Top clock gates"
    }
    array set copy_title {
        inside    Inside
        entering  Entering
        leaving   Leaving
        sram_in   "SRAM inputs"
        sram_out  "SRAM outputs"
        gating    "Clock gates"
    }

    file mkdir [file dirname $rst_file]
    set rst [open $rst_file w]
    puts $rst ".. Generated by scripts/flat_timing.tcl (make flat-timing) from its sessions; do not edit."
    puts $rst ""
    puts $rst [string repeat = 11]
    heading $rst "Flat timing"
    puts $rst "The top, ``bif_top``, was timed flat with its four ``beam_group`` copies"
    puts $rst "in OpenSTA, one session a mode and corner at four threads. Each session"
    puts $rst "read both final netlists, the top's SPEF, and the partition's SPEF once"
    puts $rst "for each copy under its instance path. ASAP7 has one set of extraction"
    puts $rst "rules, so both corners read the same SPEF files. The run is ``$run``,"
    puts $rst "on the inputs below, which the digests identify."
    puts $rst ""
    set input_rows {}
    dict for {name path} $inputs {
        set digest [expr {[dict exists $digests $path] ? [string range [dict get $digests $path] 0 11] : "not recorded"}]
        lappend input_rows [list $name "``[file join {*}[lrange [file split $path] end-1 end]]``" $digest]
    }
    puts $rst [table {Input File SHA-256} $input_rows]
    puts $rst ""
    set durations {}
    dict for {mode by_corner} $sessions {
        dict for {corner entry} $by_corner {
            lappend durations [dict get $entry seconds]
        }
    }
    if {[llength $durations]} {
        set durations [lsort -integer $durations]
        paragraph $rst "Each session took [lindex $durations 0] to [lindex $durations end] s, with two\
            sessions side by side."
    }

    # Parasitics
    heading $rst Parasitics
    puts $rst "Every session counts the driver pins of each level and the drivers that"
    puts $rst "the timer found without a parasitic network. A driver whose net has no"
    puts $rst "load has no wire in the layout, so the extraction writes no net for it."
    puts $rst "Such drivers are listed as unloaded and do not fail the run. Any other"
    puts $rst "driver without parasitics, or with loads outside its network, fails it."
    set differing {}
    foreach mode $modes {
        foreach corner $corners {
            foreach level $levels {
                if {![dict exists $annotation $mode $corner $level] || ![dict exists $annotation func SS $level] ||
                    [dict get $annotation $mode $corner $level] ne [dict get $annotation func SS $level]} {
                    lappend differing "$mode at $corner"
                    break
                }
            }
        }
    }
    if {[llength $differing]} {
        puts $rst "The counts of func at SS are below. Those of [join [lsort -unique $differing] {, }]"
        puts $rst "differ and stand in the report."
    } else {
        puts $rst "The counts below were the same in every session."
    }
    puts $rst ""
    set annotation_rows {}
    foreach level $levels {
        if {[dict exists $annotation func SS $level]} {
            lassign [dict get $annotation func SS $level] drivers missing idle partial
            lappend annotation_rows [list $level $drivers $idle $missing $partial]
        } else {
            lappend annotation_rows [list $level missing missing missing missing]
        }
    }
    puts $rst [table {Level Drivers Unloaded "No parasitics" "Partly annotated"} $annotation_rows]
    puts $rst ""
    set cell_counts [dict create]
    dict for {level pins} $unloaded {
        dict for {pin cell} $pins {
            dict incr cell_counts "$level $cell"
        }
    }
    if {[dict size $cell_counts]} {
        puts $rst "The unloaded drivers are outputs of the following cells."
        puts $rst ""
        set cell_rows {}
        dict for {key count} $cell_counts {
            lassign $key level cell
            lappend cell_rows [list $level $cell $count]
        }
        puts $rst [table {Level Cell Drivers} $cell_rows]
        puts $rst ""
    }

    # Worst path of each class
    heading $rst "Worst paths"
    puts $rst "Each class is timed with its own path filter. Entering paths pass an"
    puts $rst "input of a partition copy, and leaving paths one of its outputs, from or"
    puts $rst "to any point. Inside paths start and end on cells of one copy, and top"
    puts $rst "internal paths on top cells. The SRAM classes end on or start from the"
    puts $rst "macros, and the clock gate classes end on the gates' enable checks. The"
    puts $rst "partition rows give the worst of the four copies. Slacks are in ps."
    puts $rst ""
    foreach mode $modes {
        foreach corner $corners {
            puts $rst "The worst paths of $mode at $corner are listed below."
            puts $rst ""
            set class_rows {}
            foreach check $checks {
                set path [path_of $mode $corner all all $check]
                if {[dict size $path] && [dict get $path slack] ne "none"} {
                    lappend class_rows [list "All paths" $check [ps [dict get $path slack]] "" \
                        "``[dict get $path start]``" "``[dict get $path end]``"]
                }
            }
            foreach scope {top partition} {
                set classes [expr {$scope eq "top" ? $top_classes : $partition_classes}]
                set places  [expr {$scope eq "top" ? "top" : $partitions}]
                foreach class $classes {
                    set title [expr {$scope eq "top" ? $class_title($class) : "Partition: $copy_title($class)"}]
                    foreach check $checks {
                        set worst {}
                        set where ""
                        foreach place $places {
                            set path [path_of $mode $corner $place $class $check]
                            if {![dict size $path] || [dict get $path slack] eq "none"} {
                                continue
                            }
                            if {![dict size $worst] || [dict get $path slack] < [dict get $worst slack]} {
                                set worst $path
                                set where $place
                            }
                        }
                        if {![dict size $worst]} {
                            lappend class_rows [list $title $check "no path" "" "" ""]
                        } else {
                            lappend class_rows [list $title $check [ps [dict get $worst slack]] $where \
                                "``[dict get $worst start]``" "``[dict get $worst end]``"]
                        }
                    }
                }
            }
            puts $rst [table {Class Check Slack Where Startpoint Endpoint} $class_rows]
            puts $rst ""
        }
    }

    puts $rst "The copies differ only in their placement and in the top's wiring to"
    puts $rst "them. Their classes are compared below as worst setup and hold slack."
    puts $rst ""
    foreach mode $modes {
        foreach corner $corners {
            puts $rst "The copies in $mode at $corner are compared below."
            puts $rst ""
            set copy_rows {}
            foreach place $partitions {
                set row [list $place]
                foreach class $partition_classes {
                    lappend row "[slack_of $mode $corner $place $class setup] / [slack_of $mode $corner $place $class hold]"
                }
                lappend copy_rows $row
            }
            puts $rst [table [concat Copy [lmap class $partition_classes {set copy_title($class)}]] $copy_rows]
            puts $rst ""
        }
    }

    # Port groups
    heading $rst "Partition ports"
    puts $rst "Each port group of a copy is timed through its pins. The tables give the"
    puts $rst "worst setup and hold slack in ps of the paths through each group. The"
    puts $rst "worst over the input groups equals the entering class of the copy, and"
    puts $rst "the worst over the output groups its leaving class, which every session"
    puts $rst "checks."
    puts $rst ""
    foreach mode $modes {
        foreach corner $corners {
            puts $rst "The port groups in $mode at $corner are listed below."
            puts $rst ""
            set port_rows {}
            foreach direction {input output} {
                foreach group [lsort [dict keys $group_names]] {
                    if {[dict get $group_names $group] ne $direction} {
                        continue
                    }
                    set row [list $group $direction]
                    foreach place $partitions {
                        set values {}
                        foreach check $checks {
                            if {[dict exists $ports $mode $corner $place $group $check]} {
                                lappend values [ps [dict get $ports $mode $corner $place $group $check]]
                            } else {
                                lappend values missing
                            }
                        }
                        lappend row [join $values " / "]
                    }
                    lappend port_rows $row
                }
            }
            puts $rst [table [concat Group Direction $partitions] $port_rows]
            puts $rst ""
        }
    }
    if {[llength $idle_groups] == 1} {
        puts $rst "The group [lindex $idle_groups 0] has no timed path in any mode, since"
        puts $rst "case analysis holds it or it reaches no timing check."
        puts $rst ""
    } elseif {[llength $idle_groups]} {
        puts $rst "The groups [join $idle_groups {, }] have no timed path in any mode,"
        puts $rst "since case analysis holds them or they reach no timing check."
        puts $rst ""
    }

    # Shift mode
    heading $rst "Shift-mode setup"
    puts $rst "Both clocks run at 10 ns in shift. The table below gives the worst shift"
    puts $rst "setup path at each corner."
    puts $rst ""
    set shift_rows {}
    foreach corner $corners {
        set path [path_of shift $corner all all setup]
        if {![dict size $path]} {
            lappend shift_rows [list $corner missing "" ""]
            continue
        }
        lappend shift_rows [list $corner [ps [dict get $path slack]] \
            "``[dict get $path start]``" "``[dict get $path end]``"]
    }
    puts $rst [table {Corner "Setup slack" Startpoint Endpoint} $shift_rows]
    puts $rst ""

    foreach corner $corners {
        set path [path_of shift $corner all all setup]
        if {![dict size $path] || [dict get $path slack] eq "none"} {
            continue
        }
        set text "The worst shift setup slack at $corner is [described $path]."
        if {[dict get $path end_kind] ne "path_delay"} {
            append text " The path ends on a clock edge, with a required time of\
                [ps [dict get $path required]] ps."
            paragraph $rst $text
            continue
        }
        set bound [expr {[dict get $path required] + [dict get $path margin]}]
        append text " The path is in the group ``[dict get $path group]`` and is held to a\
            set_max_delay bound of [ps $bound] ps, less a library setup time of\
            [ps [dict get $path margin]] ps, instead of a clock edge, so the period does\
            not enter it."
        if {![string match */* [dict get $path start]]} {
            append text " Its input delay of 0 ps counts from the clock's mean arrival at\
                the port registers, [ps [dict get $path start_arrival]] ps, which the bound's\
                -ignore_clock_latency does not remove, and the data arrives at\
                [ps [dict get $path arrival]] ps against a required time of\
                [ps [dict get $path required]] ps."
        } elseif {[dict get $path start_clock] ne [dict get $path end_clock]} {
            append text " It crosses from ``[dict get $path start_clock]`` to\
                ``[dict get $path end_clock]``, and its data path takes\
                [ps [dict get $path arrival]] ps of the bound from the launching clock pin."
        }
        paragraph $rst $text
    }
    paragraph $rst "The bounds on the resets and on the crossings between ``clk`` and ``pclk``\
        are one functional core cycle in both modes, so the shift setup slack stays\
        near that of func however slow the shift clock runs."

    # Result
    heading $rst Result
    if {$verdict eq "PASS"} {
        puts $rst "Every class and port group meets setup and hold in both modes at SS and"
        puts $rst "FF, every loaded driver has parasitics, and check_setup found nothing."
    } else {
        puts $rst "The run fails for the following reasons."
        puts $rst ""
        foreach line $failures {
            puts $rst "- $line"
        }
    }
    puts $rst ""
    puts $rst "Not covered here: crosstalk, pulse width, slew and capacitance limits,"
    puts $rst "the SRAMs beyond their one typical view (derated by 10%), corners other"
    puts $rst "than SS and FF, and the paths that case analysis removes in each mode."
    close $rst

    puts "FLAT TIMING $verdict"
    foreach line $failures {
        puts "  $line"
    }
    exit [expr {$verdict eq "PASS" ? 0 : 1}]
}

# ============================================================================
# One mode at one corner
# ============================================================================

set mode   [setting MODE func]
set corner [setting CORNER SS]

set top_netlist       [setting TOP_NETLIST build/bif_top/final.v]
set top_spef          [setting TOP_SPEF build/bif_top/final.spef]
set partition_netlist [setting PARTITION_NETLIST build/beam_group/final.v]
set partition_spef    [setting PARTITION_SPEF build/beam_group/final.spef]
# GRADE names the speed grade's constraints: empty for the base grade, _1150
# for the 1.15 GHz grade
set grade             [setting GRADE ""]
set sdc               [setting SDC constraints/bif_top${grade}_$mode.sdc]

set session  $output_dir/${mode}_$corner
set platform [setting FLOW_HOME /opt/orfs/flow]/platforms/asap7
set started  [clock seconds]
file mkdir $output_dir

proc stop {message} {
    puts "FAIL flat timing: $message"
    exit 1
}

foreach path [list $top_netlist $partition_netlist $sdc] {
    if {![file isfile $path]} {
        stop "$path is missing"
    }
}

# A SPEF of none leaves that level unextracted, which the annotation check fails
foreach path [list $top_spef $partition_spef] {
    if {$path ne "none" && ![file isfile $path]} {
        stop "$path is missing"
    }
}

set report [open $session.rpt w]
set table  [open $session.tsv w]

puts $table "input\ttop_netlist\t$top_netlist"
puts $table "input\ttop_spef\t$top_spef"
puts $table "input\tpartition_netlist\t$partition_netlist"
puts $table "input\tpartition_spef\t$partition_spef"
puts $table "input\tconstraints_$mode\t$sdc"

puts $report "mode $mode, corner $corner"
puts $report "top        $top_netlist, $top_spef"
puts $report "partitions $partition_netlist, $partition_spef"
puts $report "sdc        $sdc"
puts $report ""

# ============================================================================
# Libraries
# ============================================================================

# Standard cells first, since the first library sets the time unit
foreach vt {LVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib*] {
            read_liberty $lib
        }
    }
}

# Port driver of the constraints
read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_${corner}_nldm_2*.lib*]

# The SRAMs have a typical view only, derated below
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $platform/lib/NLDM/fakeram_256x64.lib

# ============================================================================
# Netlists and parasitics
# ============================================================================

read_verilog $partition_netlist
read_verilog $top_netlist
link_design bif_top

# The top's SPEF must come first. A later top-level read replaces the
# networks of the nets that cross into a partition, and so drops the
# partition's part of them.
sta::redirect_string_begin
set failed [catch {
    if {$top_spef ne "none"} {
        read_spef $top_spef
    }
    if {$partition_spef ne "none"} {
        foreach place $partitions {
            read_spef -path $place $partition_spef
        }
    }
} error]
set messages [sta::redirect_string_end]
if {$failed} {
    stop "parasitics: $error"
}

# A name in a SPEF that the netlist lacks is only a warning to the reader
foreach line [split $messages \n] {
    if {[string trim $line] ne ""} {
        puts $table "spef\t[string trim $line]"
        puts $report "parasitics: $line"
    }
}

# ============================================================================
# Parasitic annotation
# ============================================================================

proc level_of {name} {
    if {[regexp {^(u_group[0-3])/} $name - place]} {
        return $place
    }
    return top
}

# Leaf loads and output ports on the whole net, across the hierarchy
proc load_count {pin} {
    set count 0
    set others [$pin connected_pin_iterator]
    while {[$others has_next]} {
        set other [$others next]
        if {[$other is_load] && ([$other is_leaf] || [$other is_top_level_port])} {
            incr count
        }
    }
    $others finish
    return $count
}

sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set listing [sta::redirect_string_end]

set section  ""
set expected [dict create]
set listed   [dict create unannotated {} partial {}]
foreach line [split $listing \n] {
    if {[string trim $line] eq ""} {
        continue
    }
    if {[regexp {^Found (\d+) unannotated drivers\.$} $line - count]} {
        set section unannotated
        dict set expected unannotated $count
    } elseif {[regexp {^Found (\d+) partially unannotated drivers\.$} $line - count]} {
        set section partial
        dict set expected partial $count
    } elseif {[regexp {^ (\S+)$} $line - name] && $section ne ""} {
        dict lappend listed $section $name
    } elseif {[regexp {^  (\S+)$} $line - name] && $section eq "partial"} {
        puts $report "unannotated load $name"
    } else {
        stop "annotation report line not understood: $line"
    }
}
foreach section {unannotated partial} {
    if {![dict exists $expected $section] || [dict get $expected $section] != [llength [dict get $listed $section]]} {
        stop "annotation report incomplete for $section drivers"
    }
}

# Driver pins of each level, top ports included
set top_cells {}
foreach cell [get_cells *] {
    if {[get_name $cell] ni $partitions} {
        lappend top_cells $cell
    }
}
dict set drivers top [expr {[llength [get_pins -quiet -of_objects $top_cells -filter "direction == output"]] +
                            [llength [all_inputs]]}]
foreach place $partitions {
    dict set drivers $place [llength [get_pins -quiet -of_objects [get_cells $place/*] -filter "direction == output"]]
}

foreach level $levels {
    dict set missing $level 0
    dict set idle    $level 0
    dict set partial $level 0
}
foreach name [dict get $listed unannotated] {
    set level [level_of $name]
    set pin [sta::find_pin $name]
    if {$pin eq "" || [load_count $pin] > 0} {
        dict incr missing $level
        puts $table "missing\t$level\t$name"
        puts $report "no parasitics: $name"
    } else {
        dict incr idle $level
        set cell [expr {[$pin is_top_level_port] ? "port" : [get_property [$pin instance] ref_name]}]
        puts $table "unloaded\t$level\t$name\t$cell"
        puts $report "unloaded driver: $name ($cell)"
    }
}
foreach name [dict get $listed partial] {
    set level [level_of $name]
    dict incr partial $level
    puts $table "partial\t$level\t$name"
    puts $report "partly annotated: $name"
}
foreach level $levels {
    puts $table "annotation\t$level\t[dict get $drivers $level]\t[dict get $missing $level]\t[dict get $idle $level]\t[dict get $partial $level]"
    puts $report [format "%-9s drivers %6d, no parasitics %d, unloaded %d, partly annotated %d" $level \
        [dict get $drivers $level] [dict get $missing $level] [dict get $idle $level] [dict get $partial $level]]
}
puts $report ""

# ============================================================================
# Constraints
# ============================================================================

set ::clock_tree_built 1
source $sdc
set_propagated_clock [all_clocks]

# The partition's line-delay SRAMs have a typical view only. The partition's
# own constraints derate them twice as much as cells, and the top's don't
# name them, so the same derate is set here.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# ============================================================================
# Report settings
# ============================================================================

sta::set_report_path_format full_clock_expanded
sta::set_report_path_fields 1 1 0 1 1 1 0 0
sta::set_report_path_digits 1

proc worst_end {check arguments} {
    set delay [dict get {setup max hold min} $check]
    set ends [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1 -sort_by_slack {*}$arguments]
    return [lindex $ends 0]
}

proc path_text {path_end} {
    sta::redirect_string_begin
    sta::report_path_end $path_end
    return [sta::redirect_string_end]
}

proc ui {time} {
    return [format %.2f [sta::time_sta_ui $time]]
}

# Fields of one path for the session table
proc path_fields {path_end text} {
    if {![regexp -line {^Path Group: (.*)$} $text - group]} {
        stop "no path group in a path report"
    }
    set kind [expr {[$path_end is_path_delay] ? "path_delay" : [$path_end check_role]}]
    set start_path [[$path_end path] start_path]
    set clocks {}
    foreach property {startpoint_clock endpoint_clock} {
        set clock [get_property $path_end $property]
        lappend clocks [expr {$clock eq "" ? "-" : [get_name $clock]}]
    }
    return [list [ui [$path_end slack]] \
        [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]] \
        $group $kind [ui [$path_end data_arrival_time]] [ui [$path_end data_required_time]] \
        [ui [$start_path arrival]] [ui [$path_end margin]] {*}$clocks]
}

# Unconstrained endpoints and the like, counted once timing is up to date
proc setup_findings {stage} {
    upvar table table report report
    sta::redirect_string_begin
    check_setup
    set text [sta::redirect_string_end]
    set findings [dict create]
    foreach line [split $text \n] {
        if {[string trim $line] eq "" || [string match "  *" $line]} {
            continue
        }
        if {[regexp {^Warning: There (?:are|is) (\d+) (.+?)\.?$} $line - count name]} {
            dict set findings $name $count
        } else {
            dict set findings $line 1
        }
    }
    dict for {name count} $findings {
        puts $table "check\t$stage\t$name\t$count"
        puts $report "check_setup ($stage): $count $name"
    }
    return $findings
}

setup_findings final

# ============================================================================
# Paths by class
# ============================================================================

# Figures and the full report of the worst path of one class
proc record {scope class check arguments} {
    upvar table table report report

    # An empty filter would time every path, so it gives none
    set path_end ""
    if {![llength [lsearch -all -exact [lmap {option value} $arguments {llength $value}] 0]]} {
        set path_end [worst_end $check $arguments]
    }
    if {$path_end eq ""} {
        puts $table "path\t$scope\t$class\t$check\tnone"
        puts $report "==== $scope $class $check: no path\n"
        return none
    }
    set text [path_text $path_end]
    set fields [path_fields $path_end $text]
    puts $table [join [concat path $scope $class $check $fields] \t]
    puts $report "==== $scope $class $check: [lindex $fields 0] ps\n$text"
    return [lindex $fields 0]
}

# Worst of all, and of each path group
foreach check $checks {
    record all all $check {}
    set delay [dict get {setup max hold min} $check]
    foreach path_end [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
        set text [path_text $path_end]
        lassign [path_fields $path_end $text] slack start end group
        puts $table [join [list group $group $check $slack $start $end] \t]
        puts $report "==== path group $group $check: $slack ps\n$text"
    }
}

# Top level
set top_srams [get_cells -quiet -filter "ref_name == fakeram_256x128" *]
set top_gates [get_cells -quiet -filter "ref_name =~ ICG*" *]
foreach check $checks {
    record top internal  $check [list -from $top_cells -to $top_cells]
    record top ports_in  $check [list -from [all_inputs -no_clocks]]
    record top ports_out $check [list -to [all_outputs]]
    record top sram_in   $check [list -to $top_srams]
    record top sram_out  $check [list -from $top_srams]
    record top gating    $check [list -to $top_gates]
}

# Each partition copy, with its ports in groups by name
foreach place $partitions {
    set cells [get_cells $place/*]
    set srams [get_cells -quiet -filter "ref_name == fakeram_256x64" $place/*]
    set gates [get_cells -quiet -filter "ref_name =~ ICG*" $place/*]

    set inputs  {}
    set outputs {}
    set group_direction [dict create]
    set group_pins      [dict create]
    foreach pin [get_pins $place/*] {
        set name [string range [get_full_name $pin] [string length $place/] end]
        if {$name eq "clk"} {
            continue
        }
        set direction [get_property $pin direction]
        if {$direction eq "input"} {
            lappend inputs $pin
        } else {
            lappend outputs $pin
        }
        regsub {\[\d+\]$} $name "" group
        dict set group_direction $group $direction
        dict lappend group_pins $group $pin
    }
    if {![llength $inputs] || ![llength $outputs]} {
        stop "no ports found on $place"
    }

    foreach check $checks {
        record $place inside   $check [list -from $cells -to $cells]
        set entering [record $place entering $check [list -through $inputs]]
        set leaving  [record $place leaving  $check [list -through $outputs]]
        record $place sram_in  $check [list -to $srams]
        record $place sram_out $check [list -from $srams]
        record $place gating   $check [list -to $gates]

        # Port groups, whose worst must equal the class through all ports
        set worst [dict create input none output none]
        dict for {group pins} $group_pins {
            set direction [dict get $group_direction $group]
            set path_end [worst_end $check [list -through $pins]]
            if {$path_end eq ""} {
                puts $table "port\t$place\t$group\t$direction\t$check\tnone"
                continue
            }
            set slack [ui [$path_end slack]]
            puts $table [join [list port $place $group $direction $check $slack \
                [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]] \t]
            if {[dict get $worst $direction] eq "none" || $slack < [dict get $worst $direction]} {
                dict set worst $direction $slack
            }
        }
        puts $table "consistency\t$place\tentering\t$check\t$entering\t[dict get $worst input]"
        puts $table "consistency\t$place\tleaving\t$check\t$leaving\t[dict get $worst output]"
    }
}

puts $table "done\t[expr {[clock seconds] - $started}]"
close $table
close $report
puts "flat timing $mode $corner written to $session.rpt"
