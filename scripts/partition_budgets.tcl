# ============================================================================
# partition_budgets.tcl  port budgets of beam_group from the flat layout
# ============================================================================

# The timer runs this once a mode and corner. Run by tclsh, it gathers those
# sessions into the budget table and the run record fragment instead.

set modes      {func shift}
set corners    {SS FF}
set partitions {u_group0 u_group1 u_group2 u_group3}

set input_groups  {grp_data grp_valid grp_first grp_seam fct_gain fct_load cfg_addr cfg_wdata cfg_write cfg_read rst_n}
set output_groups {code_data code_strobe cfg_rdata}
set scan_groups   {scan_en scan_in scan_out}

# Both levels' constraints set these uncertainties in every mode and grade
set setup_uncertainty 30.0
set hold_uncertainty  8.0

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set output_dir [setting OUT build/budgets]

if {[info commands ::sta::find_timing_paths_cmd] eq ""} {

    # ========================================================================
    # Summary of all sessions
    # ========================================================================

    # Anything that stops the summary is a failure of its own
    if {[catch {

        set compare_dir [setting COMPARE ""]
        set rst_file    [setting SUMMARY $output_dir/budgets.rst]
        set failures    {}

        # Budgets in ps, by mode, direction and bound. Shift takes the func min
        # delays unless it is given its own.
        dict set budgets func  input  max [setting BUDGET_IN_MAX 450]
        dict set budgets func  output max [setting BUDGET_OUT_MAX 600]
        dict set budgets func  input  min [setting BUDGET_IN_MIN 0]
        dict set budgets func  output min [setting BUDGET_OUT_MIN 0]
        dict set budgets shift input  max [setting BUDGET_SHIFT_IN_MAX 4000]
        dict set budgets shift output max [setting BUDGET_SHIFT_OUT_MAX 4000]
        dict set budgets shift input  min [setting BUDGET_SHIFT_IN_MIN [dict get $budgets func input min]]
        dict set budgets shift output min [setting BUDGET_SHIFT_OUT_MIN [dict get $budgets func output min]]
        foreach mode $modes {
            foreach direction {input output} {
                foreach bound {max min} {
                    if {![string is double -strict [dict get $budgets $mode $direction $bound]]} {
                        puts "FAIL partition budgets: the $mode $direction $bound budget is not a number"
                        puts "PARTITION BUDGETS FAIL"
                        exit 1
                    }
                }
            }
        }

        proc fail {text} {
            lappend ::failures $text
        }

        proc ps {value} {
            return [format %.1f $value]
        }

        # Groups that every copy must have in a mode, and those whose paths
        # case analysis may remove
        proc expected_groups {mode} {
            set groups [concat $::input_groups $::output_groups]
            if {$mode eq "shift"} {
                set groups [concat $groups $::scan_groups]
            }
            return $groups
        }

        proc may_be_idle {mode group} {
            if {$mode eq "func"} {
                return 0
            }
            return [expr {$group ni {scan_in scan_out}}]
        }

        # Read the four sessions of one run into a dictionary
        proc read_run {folder} {
            set run [dict create folder $folder]
            foreach mode $::modes {
                foreach corner $::corners {
                    set file $folder/${mode}_$corner.tsv
                    if {![file isfile $file]} {
                        fail "no session table $file"
                        continue
                    }
                    set stream [open $file]
                    set lines [split [read $stream] \n]
                    close $stream
                    set complete 0
                    foreach line $lines {
                        if {$line eq ""} {
                            continue
                        }
                        set fields [split $line \t]
                        set rest [lrange $fields 1 end]
                        switch -- [lindex $fields 0] {
                            input {
                                dict set run inputs [lindex $rest 0] [lindex $rest 1]
                            }
                            session {
                                lassign $rest grade period
                                dict set run grade $grade
                                dict set run period $mode $period
                            }
                            spef {
                                fail "$folder $mode $corner: parasitics reader: [join $rest { }]"
                            }
                            reference {
                                lassign $rest place count mean
                                dict set run reference $mode $corner $place [list $count $mean]
                            }
                            pin {
                                lassign $rest place group pin direction check count
                                if {[llength $rest] != 13 || $direction ni {input output} || $check ni {setup hold}} {
                                    fail "$file: line not understood: $line"
                                    continue
                                }
                                dict set run pins $mode $corner $place $group $pin [lrange $rest 3 end]
                            }
                            handcheck {
                                lassign $rest direction place pin
                                dict set run handcheck $mode $corner $direction [list $place $pin]
                            }
                            done {
                                set complete 1
                                dict set run seconds $mode $corner [lindex $rest 0]
                            }
                            default {
                                fail "$file: line not understood: $line"
                            }
                        }
                    }
                    if {!$complete} {
                        fail "$file: session did not finish"
                    }
                    foreach place $::partitions {
                        if {![dict exists $run reference $mode $corner $place]} {
                            fail "$file: no reference for $place"
                        }
                    }
                }
            }
            return $run
        }

        # Worst of each group in each copy: figure, inside base, slack, pin and
        # the number of timed paths. A setup figure is worst at its largest, a
        # hold figure at its smallest.
        proc group_worst {run} {
            set worst [dict create]
            foreach mode $::modes {
                foreach corner $::corners {
                    if {![dict exists $run pins $mode $corner]} {
                        continue
                    }
                    foreach place $::partitions {
                        if {[dict exists $run pins $mode $corner $place]} {
                            foreach group [dict keys [dict get $run pins $mode $corner $place]] {
                                if {$group ni [expected_groups $mode]} {
                                    fail "[dict get $run folder] $mode $corner: unknown pin group $group on $place"
                                }
                            }
                        }
                        foreach group [expected_groups $mode] {
                            if {![dict exists $run pins $mode $corner $place $group]} {
                                fail "[dict get $run folder] $mode $corner: no pins of group $group on $place"
                                continue
                            }
                            set entry [dict create paths 0 pins 0]
                            dict for {pin fields} [dict get $run pins $mode $corner $place $group] {
                                lassign $fields direction check count other figure base slack boundary start end
                                dict set entry direction $direction
                                dict set entry check $check
                                dict incr entry pins
                                if {![string is integer -strict $count]} {
                                    fail "[dict get $run folder] $mode $corner: $place/$pin has no path count"
                                    continue
                                }
                                if {$count == 0} {
                                    continue
                                }
                                if {![string is double -strict $figure] || ![string is double -strict $base] ||
                                    ![string is double -strict $slack]} {
                                    fail "[dict get $run folder] $mode $corner: $place/$pin has a figure\
                                        that is not a number"
                                    continue
                                }
                                dict incr entry paths $count
                                set later [expr {$check eq "setup"}]
                                if {![dict exists $entry figure] ||
                                    ($later && $figure > [dict get $entry figure]) ||
                                    (!$later && $figure < [dict get $entry figure])} {
                                    dict set entry figure $figure
                                    dict set entry pin $pin
                                    dict set entry start $start
                                    dict set entry end $end
                                }
                                if {![dict exists $entry base] || $base < [dict get $entry base]} {
                                    dict set entry base $base
                                }
                                if {![dict exists $entry slack] || $slack < [dict get $entry slack]} {
                                    dict set entry slack $slack
                                }
                            }
                            dict set worst $mode $corner $place $group $entry
                        }
                    }
                }
            }
            return $worst
        }

        # Margins of one group entry against the budgets: the top's margin, and
        # the inside margin that the flat slack leaves beside it
        proc margins {mode entry} {
            set direction [dict get $entry direction]
            if {[dict get $entry check] eq "setup"} {
                set budget [dict get $::budgets $mode $direction max]
                set top    [expr {$budget - [dict get $entry figure]}]
                set inside [expr {[dict get $entry base] - $budget}]
            } else {
                set budget [dict get $::budgets $mode $direction min]
                set top    [expr {[dict get $entry figure] - $budget}]
                set inside [expr {[dict get $entry base] + $budget}]
            }
            return [list $budget $top $inside]
        }

        set primary [read_run $output_dir]
        set primary_worst [group_worst $primary]
        set runs [list $primary]
        set worsts [list $primary_worst]
        if {$compare_dir ne ""} {
            set compared [read_run $compare_dir]
            lappend runs $compared
            lappend worsts [group_worst $compared]
        }

        # ====================================================================
        # Judgement of the primary run
        # ====================================================================

        dict for {mode by_corner} $primary_worst {
            dict for {corner by_place} $by_corner {
                dict for {place by_group} $by_place {
                    dict for {group entry} $by_group {
                        set check [dict get $entry check]
                        if {![dict exists $entry figure]} {
                            if {![may_be_idle $mode $group]} {
                                fail "$mode $corner: $place $group has no timed $check path"
                            }
                            continue
                        }
                        lassign [margins $mode $entry] budget top inside
                        set direction [dict get $entry direction]
                        set figure [format %.2f [dict get $entry figure]]
                        if {$top < 0 && $check eq "setup"} {
                            fail "$mode $corner: $place $group setup figure $figure ps exceeds the $direction max\
                                budget of $budget ps (at [dict get $entry pin])"
                        } elseif {$top < 0} {
                            fail "$mode $corner: $place $group hold figure $figure ps is below the $direction min\
                                budget of $budget ps (at [dict get $entry pin])"
                        }
                        if {$inside < 0} {
                            fail "$mode $corner: $place $group $check leaves [format %.2f $inside] ps inside\
                                at the $direction budget of $budget ps"
                        }
                    }
                }
            }
        }

        # Hand checks: the boundary time in the full path report gives the same
        # figure as the session table
        proc hand_check {run mode corner direction} {
            set folder [dict get $run folder]
            set report $folder/${mode}_$corner.rpt
            if {![dict exists $run handcheck $mode $corner $direction] || ![file isfile $report]} {
                fail "$folder $mode $corner: no $direction hand check"
                return {}
            }
            lassign [dict get $run handcheck $mode $corner $direction] place pin
            set group [regsub {\[\d+\]$} $pin ""]
            if {![dict exists $run pins $mode $corner $place $group $pin]} {
                fail "$folder $mode $corner: hand check pin $place/$pin has no row"
                return {}
            }
            if {![dict exists $run reference $mode $corner $place] || ![dict exists $run period $mode]} {
                fail "$folder $mode $corner: hand check of $place/$pin without a reference or period"
                return {}
            }
            lassign [dict get $run pins $mode $corner $place $group $pin] - check count other figure base slack boundary
            lassign [dict get $run reference $mode $corner $place] - reference
            set period [dict get $run period $mode]

            set stream [open $report]
            set text [read $stream]
            close $stream
            set marker "==== hand check $direction $place/$pin"
            set at [string first $marker $text]
            if {$at < 0} {
                fail "$report: no report of $place/$pin"
                return {}
            }
            set text [string range $text $at end]
            set next [string first "\n====" $text 1]
            if {$next > 0} {
                set text [string range $text 0 $next]
            }
            set lines {}
            set time ""
            set report_slack ""
            set uncertainty ""
            foreach line [split $text \n] {
                if {[regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+[v^]\s+(\S+)\s+\(} $line - delay arrival name] &&
                    $name eq $boundary} {
                    set time $arrival
                    lappend lines $line
                } elseif {[regexp {^\s*(-?[\d.]+)\s+slack\s} $line - report_slack]} {
                    lappend lines $line
                } elseif {[regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+clock uncertainty} $line - uncertainty]} {
                    lappend lines $line
                } elseif {[regexp {^(Startpoint|Endpoint):} $line]} {
                    lappend lines $line
                }
            }
            if {$time eq "" || $report_slack eq "" || $uncertainty eq ""} {
                fail "$report: boundary time, uncertainty or slack of $place/$pin not found"
                return {}
            }
            set expected [expr {$check eq "setup" ? -$::setup_uncertainty : $::hold_uncertainty}]
            if {abs($uncertainty - $expected) > 0.005} {
                fail "$report: clock uncertainty $uncertainty ps, the figures assume $expected ps"
            }
            if {$direction eq "input"} {
                set recomputed [expr {$time - $reference}]
            } elseif {$check eq "setup"} {
                set recomputed [expr {$period + $reference - $::setup_uncertainty - ($time + $report_slack)}]
            } else {
                set recomputed [expr {$reference + $::hold_uncertainty - ($time - $report_slack)}]
            }
            if {abs($recomputed - $figure) > 0.02} {
                fail "$report: $place/$pin gives [ps $recomputed] ps by hand, [ps $figure] ps in the table"
            }
            return [dict create place $place pin $pin boundary $boundary time $time slack $report_slack \
                        reference $reference period $period figure $recomputed table $figure lines $lines check $check]
        }

        set checks [dict create]
        foreach {mode corner} {func SS func FF} {
            foreach direction {input output} {
                set found [hand_check $primary $mode $corner $direction]
                if {[dict size $found]} {
                    dict set checks $mode $corner $direction $found
                }
            }
        }

        set verdict [expr {[llength $failures] ? "FAIL" : "PASS"}]

        # ====================================================================
        # Budget table
        # ====================================================================

        file mkdir $output_dir
        set tsv [open $output_dir/budgets.tsv w]
        puts $tsv "# Generated by scripts/partition_budgets.tcl from its timing sessions"
        puts $tsv [join {run mode corner check copy group direction figure_ps budget_ps top_margin_ps inside_margin_ps
            slack_ps pin startpoint endpoint} \t]
        foreach run $runs worst $worsts {
            dict for {mode by_corner} $worst {
                dict for {corner by_place} $by_corner {
                    dict for {place by_group} $by_place {
                        dict for {group entry} $by_group {
                            set row [list [dict get $run folder] $mode $corner [dict get $entry check] $place $group \
                                         [dict get $entry direction]]
                            if {![dict exists $entry figure]} {
                                lappend row none
                            } else {
                                lassign [margins $mode $entry] budget top inside
                                lappend row [ps [dict get $entry figure]] $budget [ps $top] [ps $inside] \
                                    [ps [dict get $entry slack]] [dict get $entry pin] [dict get $entry start] \
                                    [dict get $entry end]
                            }
                            puts $tsv [join $row \t]
                        }
                    }
                }
            }
        }
        puts $tsv [join [list all all all all all all all $verdict] \t]
        close $tsv

        # ====================================================================
        # Run record fragment
        # ====================================================================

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

        proc heading {stream title} {
            puts $stream $title
            puts $stream [string repeat - [string length $title]]
            puts $stream ""
        }

        # Worst entry of a group over the copies, with its copy
        proc over_copies {worst mode corner group} {
            set found {}
            foreach place $::partitions {
                if {![dict exists $worst $mode $corner $place $group figure]} {
                    continue
                }
                set entry [dict get $worst $mode $corner $place $group]
                set later [expr {[dict get $entry check] eq "setup"}]
                if {![dict size $found] ||
                    ($later && [dict get $entry figure] > [dict get $found figure]) ||
                    (!$later && [dict get $entry figure] < [dict get $found figure])} {
                    set found $entry
                    dict set found place $place
                }
            }
            return $found
        }

        # Budget, smallest top margin and smallest inside margin of a group over
        # the copies
        proc group_margins {worst mode corner group} {
            set found {}
            foreach place $::partitions {
                if {![dict exists $worst $mode $corner $place $group figure]} {
                    continue
                }
                lassign [margins $mode [dict get $worst $mode $corner $place $group]] budget top inside
                if {![llength $found]} {
                    set found [list $budget $top $inside]
                } else {
                    lset found 1 [expr {min([lindex $found 1], $top)}]
                    lset found 2 [expr {min([lindex $found 2], $inside)}]
                }
            }
            return $found
        }

        proc cell {worst mode corner place group} {
            if {![dict exists $worst $mode $corner $place $group]} {
                return missing
            }
            if {![dict exists $worst $mode $corner $place $group figure]} {
                return "no path"
            }
            return [ps [dict get $worst $mode $corner $place $group figure]]
        }

        proc grade_of {run} {
            if {![dict exists $run period func]} {
                return "an unknown period"
            }
            return "[ps [dict get $run period func]] ps"
        }

        proc run_name {run} {
            return "[dict get $run label] at [grade_of $run]"
        }

        dict set primary label [setting LABEL "the layout"]
        set runs [lreplace $runs 0 0 $primary]
        if {[llength $runs] > 1} {
            lset runs 1 [dict replace [lindex $runs 1] label [setting COMPARE_LABEL "the compared layout"]]
        }

        file mkdir [file dirname $rst_file]
        set rst [open $rst_file w]
        puts $rst ".. Generated by scripts/partition_budgets.tcl from its timing sessions; do not edit."
        puts $rst ""
        heading $rst "Partition port budgets"

        paragraph $rst "The beam_group partition is signed off alone with one set of port budgets,\
            which must cover the top's paths at all four copies. Each copy was timed flat\
            inside bif_top, for [join [lmap run $runs {run_name $run}] { and for }], from both\
            final netlists and their SPEF, one session a mode and corner. A figure is the\
            delay that the top takes outside a copy's pin, in ps from that copy's mean\
            register clock arrival at the same corner, taken midway between early and late\
            arrival."
        paragraph $rst "For an input, the setup figure is the latest data arrival at the first cell\
            behind the pin at SS, and the hold figure the earliest at FF, each less the\
            reference. For an output, the setup figure is the period plus the reference,\
            less the [ps $setup_uncertainty] ps setup uncertainty and the top's required time at\
            the last cell before the pin. The hold figure is the reference plus the\
            [ps $hold_uncertainty] ps hold uncertainty, less the top's hold requirement at that\
            cell, since the top's requirement and the partition's own check both contain\
            the uncertainty. A setup figure must not exceed the budget's max delay, and a\
            hold figure must not fall below its min delay. Only paths launched and captured\
            by ``clk`` count. The flat slack through a pin is the sum of the top's margin\
            and the inside margin, which is what the copy has left inside at that budget."

        # Inputs, by the digests that make wrote beside the sessions
        set input_rows {}
        foreach run $runs {
            set digests [dict create]
            set listing [dict get $run folder]/inputs.sha256
            if {[file isfile $listing]} {
                set stream [open $listing]
                foreach line [split [read $stream] \n] {
                    if {[regexp {^([0-9a-f]{64})\s+(\S+)$} $line - digest path]} {
                        dict set digests $path $digest
                    }
                }
                close $stream
            }
            if {![dict exists $run inputs]} {
                continue
            }
            dict for {name path} [dict get $run inputs] {
                set digest "not recorded"
                if {[dict exists $digests $path]} {
                    set digest [string range [dict get $digests $path] 0 11]
                }
                lappend input_rows [list [dict get $run label] $name $digest]
            }
        }
        puts $rst "The sessions read the inputs below, which the digests identify."
        puts $rst ""
        puts $rst [table {Layout Input SHA-256} $input_rows]
        puts $rst ""

        # References
        set rows {}
        foreach place $partitions {
            set row [list $place]
            foreach run $runs {
                foreach corner $corners {
                    if {[dict exists $run reference func $corner $place]} {
                        lappend row [ps [lindex [dict get $run reference func $corner $place] 1]]
                    } else {
                        lappend row missing
                    }
                }
            }
            lappend rows $row
        }
        set header [list Copy]
        foreach run $runs {
            lappend header "SS, [grade_of $run]" "FF, [grade_of $run]"
        }
        paragraph $rst "The references of the copies, in ps from the clock edge at the top's clock\
            port, are given below. A copy whose clock arrives early sees the top's data\
            late, and one whose clock arrives late sees it early."
        puts $rst [table $header $rows]
        puts $rst ""

        # Setup and hold in func, one table a run and check
        foreach run $runs worst $worsts {
            foreach {corner check} {SS setup FF hold} {
                paragraph $rst "The $check figures in func at $corner for [run_name $run] are listed below."
                set rows {}
                foreach direction {input output} {
                    set groups [expr {$direction eq "input" ? $input_groups : $output_groups}]
                    foreach group $groups {
                        set row [list $group $direction]
                        foreach place $partitions {
                            lappend row [cell $worst func $corner $place $group]
                        }
                        set found [group_margins $worst func $corner $group]
                        if {[llength $found]} {
                            lassign $found budget top inside
                            lappend row $budget [ps $top] [ps $inside]
                        } else {
                            lappend row - - -
                        }
                        lappend rows $row
                    }
                }
                set header [concat [list Group Direction] $partitions [list Budget "Top margin" "Inside margin"]]
                puts $rst [table $header $rows]
                puts $rst ""
            }
        }

        # Shift, worst copy only
        paragraph $rst "In shift both clocks run at 10 ns. The worst copy of each group is listed\
            below. A group without a path has all its paths held by case analysis in that\
            mode."
        set rows {}
        foreach group [expected_groups shift] {
            set row [list $group]
            foreach run $runs worst $worsts {
                foreach corner $corners {
                    set entry [over_copies $worst shift $corner $group]
                    if {[dict size $entry]} {
                        lappend row "[ps [dict get $entry figure]] ([dict get $entry place])"
                    } else {
                        lappend row "no path"
                    }
                }
            }
            lappend rows $row
        }
        set header [list Group]
        foreach run $runs {
            lappend header "Setup, [grade_of $run] grade" "Hold, [grade_of $run] grade"
        }
        puts $rst [table $header $rows]
        puts $rst ""

        # Budgets judged, their margins and the range that holds
        heading $rst "Budgets"
        set rows {}
        foreach mode $modes {
            foreach {bound corner} {max SS min FF} {
                foreach direction {input output} {
                    set worst_entry {}
                    set limit ""
                    foreach group [expected_groups $mode] {
                        foreach place $partitions {
                            if {![dict exists $primary_worst $mode $corner $place $group figure]} {
                                continue
                            }
                            set entry [dict get $primary_worst $mode $corner $place $group]
                            if {[dict get $entry direction] ne $direction} {
                                continue
                            }
                            set figure [dict get $entry figure]
                            if {![dict size $worst_entry] ||
                                ($bound eq "max" && $figure > [dict get $worst_entry figure]) ||
                                ($bound eq "min" && $figure < [dict get $worst_entry figure])} {
                                set worst_entry [dict replace $entry place $place group $group]
                            }
                            if {$limit eq "" || [dict get $entry base] < $limit} {
                                set limit [dict get $entry base]
                            }
                        }
                    }
                    set budget [dict get $budgets $mode $direction $bound]
                    if {![dict size $worst_entry]} {
                        lappend rows [list $mode "$direction $bound" $budget missing - - - -]
                        continue
                    }
                    set figure [dict get $worst_entry figure]
                    if {$bound eq "max"} {
                        set top    [expr {$budget - $figure}]
                        set inside [expr {$limit - $budget}]
                        set range  "[ps $figure] to [ps $limit]"
                    } else {
                        set top    [expr {$figure - $budget}]
                        set inside [expr {$limit + $budget}]
                        set range  "[ps [expr {-$limit}]] to [ps $figure]"
                    }
                    lappend rows [list $mode "$direction $bound" $budget [ps $figure] \
                        "[dict get $worst_entry place] [dict get $worst_entry group]" [ps $top] [ps $inside] $range]
                }
            }
        }
        paragraph $rst "The budgets judged for [run_name $primary] are given below with the worst\
            figure over all copies and groups, the smallest margins that they leave at the\
            top and inside, and the values that would hold in every copy with both margins\
            at 0 or more. A range whose first value exceeds its second has no such value."
        set header {Mode Budget "Value (ps)" "Worst figure" Where "Top margin" "Inside margin" "Range that holds"}
        puts $rst [table $header $rows]
        puts $rst ""

        # Hand checks
        heading $rst "Hand check"
        dict for {mode by_corner} $checks {
            dict for {corner by_direction} $by_corner {
                dict for {direction found} $by_direction {
                    dict with found {
                        set time_text [format %.2f $time]
                        set ref_text  [format %.2f $reference]
                        set slack_text [format %.2f $slack]
                        if {$direction eq "input"} {
                            set sum "$time_text - $ref_text = [ps $figure] ps"
                            set what "its data arrives at ``$boundary`` at $time_text ps, so the top's\
                                share is $sum"
                        } elseif {$check eq "setup"} {
                            set required [format %.2f [expr {$time + $slack}]]
                            set sum "[ps $period] + $ref_text - [ps $::setup_uncertainty] - $required = [ps $figure] ps"
                            set what "it leaves ``$boundary`` at $time_text ps with $slack_text ps of slack, so the\
                                top requires it there by $required ps and needs $sum"
                        } else {
                            set required [format %.2f [expr {$time - $slack}]]
                            set sum "$ref_text + [ps $::hold_uncertainty] - $required = [ps $figure] ps"
                            set what "it leaves ``$boundary`` at $time_text ps with $slack_text ps of hold\
                                slack, so the top requires it there no earlier than $required ps, which gives $sum"
                        }
                        paragraph $rst "The $check figure of ``$place/$pin`` ($direction, $mode at $corner) was checked\
                            on the full report_checks path from its startpoint through the pin to its\
                            endpoint, of which the lines below are taken. The copy's reference is\
                            $ref_text ps, and $what, as the table gives."
                        puts $rst "::"
                        puts $rst ""
                        foreach line $lines {
                            puts $rst "   [string trimright $line]"
                        }
                        puts $rst ""
                    }
                }
            }
        }

        # Result
        heading $rst "Result"
        if {$verdict eq "PASS"} {
            paragraph $rst "The budgets hold in all four copies in both modes for [run_name $primary],\
                and leave a non-negative inside margin."
        } else {
            puts $rst "The budgets fail for [run_name $primary] for the following reasons."
            puts $rst ""
            foreach line $failures {
                puts $rst "- $line"
            }
            puts $rst ""
        }
        paragraph $rst "The inside margin comes from the flat layout, with the top's real drivers and\
            loads at the pins. The partition's own sign-off times the same paths with the\
            driving cell and loads of its constraints and counts its budgets from its\
            reference register's late arrival at setup and early arrival at hold, so its\
            slack is not the inside margin. Not covered here:\
            parasitic annotation, which flat timing checks on the same files, corners other\
            than SS and FF, crossings between ``clk`` and ``pclk``, and paths that case\
            analysis removes."
        close $rst

        puts "partition budgets: table $output_dir/budgets.tsv, record $rst_file"
        foreach line $failures {
            puts "FAIL partition budgets: $line"
        }
        puts "PARTITION BUDGETS $verdict"
        exit [expr {$verdict eq "PASS" ? 0 : 1}]

    } error]} {
        puts "FAIL partition budgets: the summary stopped: [lindex [split $error \n] 0]"
        puts "PARTITION BUDGETS FAIL"
        exit 1
    }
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
set grade             [setting GRADE ""]
set sdc               [setting SDC constraints/bif_top${grade}_$mode.sdc]
set path_count        [setting PATHS_PER_PIN 8]

set session  $output_dir/${mode}_$corner
set platform [setting FLOW_HOME /opt/orfs/flow]/platforms/asap7
set started  [clock seconds]

proc stop {message} {
    puts "FAIL partition budgets: $message"
    exit 1
}

if {$mode ni $modes || $corner ni $corners} {
    stop "MODE is func or shift and CORNER SS or FF, not $mode $corner"
}
foreach path [list $top_netlist $top_spef $partition_netlist $partition_spef $sdc] {
    if {![file isfile $path]} {
        stop "$path is missing"
    }
}

file mkdir $output_dir
set table  [open $session.tsv.partial w]
set report [open $session.rpt w]

puts $table "input\ttop_netlist\t$top_netlist"
puts $table "input\ttop_spef\t$top_spef"
puts $table "input\tpartition_netlist\t$partition_netlist"
puts $table "input\tpartition_spef\t$partition_spef"
puts $table "input\tconstraints_$mode\t$sdc"

# ============================================================================
# Libraries, netlists and parasitics
# ============================================================================

# Standard cells first, since the first library sets the time unit
foreach vt {LVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib*] {
            read_liberty $lib
        }
    }
}
read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_${corner}_nldm_2*.lib*]
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $platform/lib/NLDM/fakeram_256x64.lib

read_verilog $partition_netlist
read_verilog $top_netlist
link_design bif_top

# The top's SPEF first, as in flat timing
sta::redirect_string_begin
set failed [catch {
    read_spef $top_spef
    foreach place $partitions {
        read_spef -path $place $partition_spef
    }
} error]
set messages [sta::redirect_string_end]
if {$failed} {
    stop "parasitics: $error"
}
foreach line [split $messages \n] {
    if {[string trim $line] ne ""} {
        puts $table "spef\t[string trim $line]"
    }
}

# ============================================================================
# Constraints
# ============================================================================

set ::clock_tree_built 1
source $sdc
set_propagated_clock [all_clocks]
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

set period [get_property [get_clocks clk] period]
puts $table "session\t$grade\t$period\t$mode\t$corner"

# ============================================================================
# Reference of each copy
# ============================================================================

# Early and late arrival in ps of the rising clk edge at a register clock pin
proc clock_window {pin} {
    set vertex [lindex [$pin vertices] 0]
    set early ""
    set late  ""
    foreach side {min max} {
        set paths [$vertex path_iterator rise $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {![regexp {^\S+ \S+ \S+ clk \^ \(clock (?:prop|ideal)\)} [$path tag]]} {
                continue
            }
            set time [sta::time_sta_ui [$path arrival]]
            if {$side eq "min" && ($early eq "" || $time < $early)} {
                set early $time
            }
            if {$side eq "max" && ($late eq "" || $time > $late)} {
                set late $time
            }
        }
        $paths finish
    }
    return [list $early $late]
}

# The mean leaves out the SRAMs and clock gates
sta::worst_slack_cmd max
set midpoints [dict create]
foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
    if {![regexp {^(u_group[0-3])/} [get_full_name $pin] - place]} {
        continue
    }
    set master [get_property [$pin instance] ref_name]
    if {[string match fakeram* $master] || [string match ICG* $master]} {
        continue
    }
    lassign [clock_window $pin] early late
    if {$early eq "" || $late eq ""} {
        continue
    }
    dict lappend midpoints $place [expr {($early + $late) / 2.0}]
}
foreach place $partitions {
    if {![dict exists $midpoints $place]} {
        stop "no clocked registers in $place"
    }
    set times [dict get $midpoints $place]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    dict set reference $place $mean
    puts $table [format "reference\t%s\t%d\t%.3f" $place [llength $times] $mean]
}

# ============================================================================
# Figures of each pin
# ============================================================================

set check [expr {$corner eq "SS" ? "setup" : "hold"}]
set delay [expr {$corner eq "SS" ? "max" : "min"}]

# Leaf pins of the copy on the pin's net: loads of an input, the driver of
# an output
proc boundary_pins {pin place direction} {
    set found {}
    set others [$pin connected_pin_iterator]
    while {[$others has_next]} {
        set other [$others next]
        if {![$other is_leaf] || ![string match $place/* [get_full_name $other]]} {
            continue
        }
        if {($direction eq "input" && [$other is_load]) || ($direction eq "output" && [$other is_driver])} {
            lappend found [get_full_name $other]
        }
    }
    $others finish
    return $found
}

set scan_pins {scan_en scan_in scan_out}
set worst_pin [dict create]
foreach place $partitions {
    set ref [dict get $reference $place]
    foreach pin [get_pins $place/*] {
        set name [string range [get_full_name $pin] [string length $place/] end]
        if {$name eq "clk"} {
            continue
        }
        regsub {\[\d+\]$} $name "" group
        if {$mode ne "shift" && $group in $scan_pins} {
            continue
        }
        set direction [get_property $pin direction]
        set boundary [boundary_pins $pin $place $direction]
        if {![llength $boundary]} {
            stop "$place/$name has no $direction cell in the copy"
        }

        # The timer finds no path through a pin once -from names a clock
        # here, so the launching clock is checked on each path instead
        set ends [find_timing_paths -path_delay $delay -through $pin -to [get_clocks clk] \
                      -group_path_count $path_count -endpoint_path_count $path_count]
        set count 0
        set other 0
        set worst {}
        foreach path_end $ends {
            set launch [get_property $path_end startpoint_clock]
            if {[$path_end is_unconstrained] || [$path_end is_path_delay] ||
                $launch eq "" || [get_name $launch] ne "clk"} {
                incr other
                continue
            }
            set slack [sta::time_sta_ui [$path_end slack]]
            set time ""
            set point_pin ""
            foreach point [get_property $path_end points] {
                set point_name [get_full_name [get_property $point pin]]
                if {$point_name in $boundary} {
                    set time [get_property $point arrival]
                    set point_pin $point_name
                    break
                }
            }
            if {$time eq ""} {
                stop "a path through $place/$name misses its boundary cell"
            }

            # The figure, and what the flat slack leaves inside beside it
            if {$check eq "setup"} {
                if {$direction eq "input"} {
                    set figure [expr {$time - $ref}]
                } else {
                    set figure [expr {$period + $ref - $setup_uncertainty - ($time + $slack)}]
                }
                set base [expr {$slack + $figure}]
                set worse [expr {![dict size $worst] || $figure > [dict get $worst figure]}]
            } else {
                if {$direction eq "input"} {
                    set figure [expr {$time - $ref}]
                } else {
                    set figure [expr {$ref + $hold_uncertainty - ($time - $slack)}]
                }
                set base [expr {$slack - $figure}]
                set worse [expr {![dict size $worst] || $figure < [dict get $worst figure]}]
            }
            incr count
            if {$worse} {
                dict set worst figure     $figure
                dict set worst boundary   $point_pin
                dict set worst start      [get_property $path_end startpoint]
                dict set worst end        [get_property $path_end endpoint]
                dict set worst transition [$path_end end_transition]
            }
            if {![dict exists $worst base] || $base < [dict get $worst base]} {
                dict set worst base $base
            }
            if {![dict exists $worst slack] || $slack < [dict get $worst slack]} {
                dict set worst slack $slack
            }
        }

        if {!$count} {
            puts $table [join [list pin $place $group $name $direction $check 0 $other - - - - - -] \t]
            continue
        }
        puts $table [join [list pin $place $group $name $direction $check $count $other \
            [format %.3f [dict get $worst figure]] [format %.3f [dict get $worst base]] \
            [format %.3f [dict get $worst slack]] [dict get $worst boundary] \
            [get_full_name [dict get $worst start]] [get_full_name [dict get $worst end]]] \t]

        # Tightest pin of each direction for the hand check
        set figure [dict get $worst figure]
        set top_margin [expr {$check eq "setup" ? -$figure : $figure}]
        if {![dict exists $worst_pin $direction] || $top_margin < [dict get $worst_pin $direction margin]} {
            dict set worst_pin $direction [dict merge $worst [dict create margin $top_margin place $place name $name]]
        }
    }
}

# ============================================================================
# Hand check reports
# ============================================================================

# The path of the figure, named by its start, pin, end and end transition
dict for {direction entry} $worst_pin {
    dict with entry {}
    puts $table "handcheck\t$direction\t$place\t$name"
    set from [expr {[$start is_top_level_port] ? [get_ports [get_full_name $start]] : [$start instance]}]
    set to_option [expr {$transition eq "^" ? "-rise_to" : "-fall_to"}]
    sta::redirect_string_begin
    report_checks -path_delay $delay -from $from -through [get_pins $place/$name] $to_option $end \
        -format full_clock_expanded -fields {input_pins} -digits 2
    set text [sta::redirect_string_end]
    puts $report "==== hand check $direction $place/$name\n$text"
}

puts $table "done\t[expr {[clock seconds] - $started}]"
close $table
close $report
file rename -force $session.tsv.partial $session.tsv
puts "partition budgets $mode $corner written to $session.tsv"
