# ============================================================================
# ingress_window.tcl  setup and hold window of each rin_* input
# ============================================================================

# The timer runs this once a mode and corner on the flat layout. Run by
# tclsh, it gathers the sessions into one table a bit.

set sessions {func_SS func_FF shift_SS shift_FF}

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set output_dir [setting OUT build/ingress_window]

if {[info commands ::sta::find_timing_paths_cmd] eq ""} {

    # ========================================================================
    # Table of all sessions
    # ========================================================================

    set rows [dict create]
    set references [dict create]
    set inputs {}
    foreach session $sessions {
        set file $output_dir/$session.tsv
        if {![file isfile $file]} {
            puts "FAIL ingress window: no session table $file"
            exit 1
        }
        set stream [open $file]
        set complete 0
        foreach line [split [read $stream] \n] {
            set fields [split $line \t]
            switch -- [lindex $fields 0] {
                "" {}
                input {
                    lappend inputs [lrange $fields 1 end]
                }
                reference {
                    dict set references $session [lrange $fields 1 end]
                }
                port {
                    dict set rows [lindex $fields 1] $session [lrange $fields 2 end]
                }
                done {
                    set complete 1
                }
                default {
                    puts "FAIL ingress window: line not understood in $file: $line"
                    exit 1
                }
            }
        }
        close $stream
        if {!$complete} {
            puts "FAIL ingress window: session $session did not finish"
            exit 1
        }
    }

    # Columns: setup at SS and hold at FF in both modes, then the parts of
    # the func paths. The land clock is the capture latency as each path
    # times it, the reference the launch side's arrival at the budget's
    # reference pin (late at SS, early at FF).
    foreach session {func_SS func_FF} {
        if {![dict exists $references $session]} {
            puts "FAIL ingress window: no reference pin in $session"
            exit 1
        }
    }
    lassign [dict get $references func_SS] reference_pin_ss - reference_ss
    lassign [dict get $references func_FF] reference_pin_ff reference_ff
    set stream [open $output_dir/window.tsv w]
    puts $stream "# reference pin SS $reference_pin_ss, FF $reference_pin_ff"
    puts $stream [join {port endpoint setup_func_SS setup_shift_SS hold_func_FF hold_shift_FF
        window_func data_SS data_FF hold_cells_SS hold_cells_FF land_clock_SS reference_SS land_clock_FF reference_FF} \t]
    set worst [dict create]
    foreach port [lsort -dictionary [dict keys $rows]] {
        foreach session $sessions {
            if {![dict exists $rows $port $session]} {
                puts "FAIL ingress window: $port has no path in $session"
                exit 1
            }
        }
        lassign [dict get $rows $port func_SS]  endpoint setup_func data_ss cells_ss land_ss
        lassign [dict get $rows $port shift_SS] - setup_shift
        lassign [dict get $rows $port func_FF]  - hold_func data_ff cells_ff land_ff
        lassign [dict get $rows $port shift_FF] - hold_shift
        set window [expr {$setup_func + $hold_func}]
        puts $stream [join [list $port $endpoint $setup_func $setup_shift $hold_func $hold_shift \
            [format %.1f $window] $data_ss $data_ff $cells_ss $cells_ff $land_ss $reference_ss $land_ff $reference_ff] \t]
        foreach {name value} [list setup_func_SS $setup_func setup_shift_SS $setup_shift \
                                  hold_func_FF $hold_func hold_shift_FF $hold_shift] {
            if {$value eq "none"} {
                continue
            }
            if {![dict exists $worst $name] || $value < [lindex [dict get $worst $name] 0]} {
                dict set worst $name [list $value $port]
            }
        }
    }
    close $stream
    puts "ingress window: [dict size $rows] inputs, table $output_dir/window.tsv"
    dict for {name value} $worst {
        puts [format "worst %-15s %7.1f ps  %s" $name {*}$value]
    }
    exit 0
}

# ============================================================================
# One mode at one corner
# ============================================================================

set mode   [setting MODE func]
set corner [setting CORNER SS]
set grade  [setting GRADE ""]

set top_netlist       [setting TOP_NETLIST build/bif_top/final.v]
set top_spef          [setting TOP_SPEF build/bif_top/final.spef]
set partition_netlist [setting PARTITION_NETLIST build/beam_group/final.v]
set partition_spef    [setting PARTITION_SPEF build/beam_group/final.spef]
set sdc               [setting SDC constraints/bif_top${grade}_$mode.sdc]
set platform          [setting FLOW_HOME /opt/orfs/flow]/platforms/asap7
set partitions        {u_group0 u_group1 u_group2 u_group3}

# VIEW flat times the partitions from their netlists and parasitics, as
# flat timing does. VIEW top takes their timing views instead, as the
# top's sign-off does, so that the port budgets count from the mean of the
# top's own registers.
set view              [setting VIEW flat]
set partition_views   [setting PARTITION_VIEWS build/beam_group/views]
if {$view eq "flat"} {
    set inputs [list $top_netlist $top_spef $partition_netlist $partition_spef $sdc]
} elseif {$view eq "top"} {
    set inputs [list $top_netlist $top_spef $partition_views/beam_group_$corner.lib $sdc]
} else {
    puts "FAIL ingress window: VIEW is flat or top, not $view"
    exit 1
}

foreach path $inputs {
    if {![file isfile $path]} {
        puts "FAIL ingress window: $path is missing"
        exit 1
    }
}
file mkdir $output_dir
set table [open $output_dir/${mode}_$corner.tsv w]
puts $table "input\tview $view"
foreach path $inputs {
    puts $table "input\t$path"
}

# ============================================================================
# Libraries, netlists and parasitics
# ============================================================================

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

if {$view eq "flat"} {
    read_verilog $partition_netlist
} else {
    read_liberty $partition_views/beam_group_$corner.lib
}
read_verilog $top_netlist
link_design bif_top

# The top's SPEF first, as in flat timing
read_spef $top_spef
if {$view eq "flat"} {
    foreach place $partitions {
        read_spef -path $place $partition_spef
    }
}

set ::clock_tree_built 1
source $sdc
set_propagated_clock [all_clocks]
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# ============================================================================
# Window of each input
# ============================================================================

proc ps {seconds} {
    return [format %.1f [sta::time_sta_ui $seconds]]
}

# Early and late clock arrival of a register clock pin, in the libraries'
# unit of ps
proc clock_arrival {pin} {
    sta::redirect_string_begin
    report_arrival -digits 6 $pin
    set text [sta::redirect_string_end]
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text - early late]} {
        puts "FAIL ingress window: no clk arrival at [get_full_name $pin]: $text"
        exit 1
    }
    return [list [format %.1f $early] [format %.1f $late]]
}

# The reference pin of the port budgets, from the constraints
set reference [lindex $core [expr {[lsearch $core -reference_pin] + 1}]]
if {$reference eq ""} {
    puts "FAIL ingress window: the constraints give rin_* no reference pin"
    exit 1
}
set reference_name [get_full_name $reference]
set reference_arrival [clock_arrival $reference]
puts $table "reference\t$reference_name\t[join $reference_arrival \t]"

set check [expr {$corner eq "SS" ? "max" : "min"}]
set count 0
foreach port [get_ports -filter "direction == input" rin_*] {
    set path_end [lindex [find_timing_paths -path_delay $check -from $port -group_path_count 1 -endpoint_path_count 1] 0]
    # Shift mode holds scan_en high, and the timer leaves the land flops'
    # data checks out there, so such an input has no path in shift
    if {$path_end eq "" && $mode eq "shift"} {
        puts $table [join [list port [get_full_name $port] - none - - -] \t]
        incr count
        continue
    }
    if {$path_end eq ""} {
        puts "FAIL ingress window: no $check path from [get_full_name $port]"
        exit 1
    }
    set endpoint [get_full_name [get_property $path_end endpoint]]

    # Delay of the hold cells and the input buffer on the path. Point
    # arrivals are in ps, path ends' times in seconds.
    set points [get_property $path_end points]
    set start [get_property [lindex $points 0] arrival]
    set end   [get_property [lindex $points end] arrival]
    set cells 0.0
    set previous $start
    foreach point [lrange $points 1 end] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        if {![$pin is_top_level_port] && [$pin is_leaf] && [$pin is_driver]} {
            set master [get_name [[$pin liberty_port] cell]]
            if {[regexp {^(HB[1-4]xp67|BUFx2)_} $master]} {
                set cells [expr {$cells + $arrival - $previous}]
            }
        }
        set previous $arrival
    }

    # The land clock's latency as the path times it, derated
    puts $table [join [list port [get_full_name $port] $endpoint [ps [$path_end slack]] [format %.1f [expr {$end - $start}]] \
                           [format %.1f $cells] [ps [$path_end target_clk_delay]]] \t]
    incr count
}
if {$count == 0} {
    puts "FAIL ingress window: no rin_* inputs"
    exit 1
}
puts $table "done"
close $table
puts "ingress window $mode $corner: $count inputs"
