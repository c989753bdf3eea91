#!/usr/bin/env tclsh
# ============================================================================
# slvt_share.tcl  SLVT share of one level's standard cells
# ============================================================================

# Usage: tclsh scripts/slvt_share.tcl LEVEL NETLIST_OR_DEF

set limit 0.32

proc fail {message} {
    puts "FAIL slvt share: $message"
    exit 1
}

if {[llength $argv] != 2} {
    fail "usage: slvt_share.tcl LEVEL NETLIST_OR_DEF"
}
lassign $argv level path
if {![file isfile $path]} {
    fail "$path is missing"
}

# ============================================================================
# Liberty cell names
# ============================================================================

set platform [expr {[info exists env(FLOW_HOME)] ? $env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/asap7
set libraries [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_*_{LVT,SLVT,RVT}_TT_nldm_2*.lib*]
if {[llength $libraries] == 0} {
    fail "no Liberty under $platform"
}

set liberty [dict create]
foreach library $libraries {
    set stream [open $library rb]
    if {[string match *.gz $library]} {
        zlib push gunzip $stream
    }
    set text [read $stream]
    close $stream
    foreach {match name} [regexp -all -inline {\n\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} $text] {
        dict set liberty $name 1
    }
}

# ============================================================================
# Instances by master
# ============================================================================

set masters [dict create]
set stream [open $path r]
if {[string match *.def $path]} {
    set inside 0
    while {[gets $stream line] >= 0} {
        if {[regexp {^\s*COMPONENTS\s} $line]} {
            set inside 1
        } elseif {[regexp {^\s*END\s+COMPONENTS} $line]} {
            break
        } elseif {$inside && [regexp {^\s*-\s+(\S+)\s+(\S+)} $line -> name master]} {
            dict incr masters $master
        }
    }
} else {
    set keywords {module input output inout wire assign endmodule}
    while {[gets $stream line] >= 0} {
        if {[regexp {^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(} $line -> master name]
                && [lsearch -exact $keywords $master] < 0} {
            dict incr masters $master
        }
    }
}
close $stream
if {[dict size $masters] == 0} {
    fail "no instances in $path"
}

# ============================================================================
# Count
# ============================================================================

# Taps, fill and decap cells have no Liberty view and carry no logic. Macros
# and the partition are counted at their own level.
set standard 0
set slvt 0
set excluded [dict create]
foreach {master count} $masters {
    if {[dict exists $liberty $master]} {
        incr standard $count
        if {[string match *_SL $master]} {
            incr slvt $count
        }
    } elseif {[string match TAPCELL* $master]} {
        dict incr excluded "tap cells" $count
    } elseif {[string match FILLER* $master]} {
        dict incr excluded "fill cells" $count
    } elseif {[string match DECAP* $master]} {
        dict incr excluded "decap cells" $count
    } elseif {[string match fakeram* $master]} {
        dict incr excluded "SRAM macros" $count
    } elseif {$master eq "beam_group"} {
        dict incr excluded "partitions" $count
    } else {
        fail "$master is neither a Liberty cell nor a known macro"
    }
}
if {$standard == 0} {
    fail "no standard cells in $path"
}

foreach {kind count} $excluded {
    puts [format "excluded  %-12s %7d" $kind $count]
}
puts [format "counted   %-12s %7d" "standard" $standard]
puts [format "counted   %-12s %7d" "SLVT" $slvt]

set share [expr {double($slvt) / $standard}]
set figures [format "%s %d of %d standard cells are SLVT, %.1f%% (limit %.0f%%)" \
                 $level $slvt $standard [expr {100 * $share}] [expr {100 * $limit}]]
if {$share > $limit} {
    fail $figures
}
puts "PASS slvt share: $figures"
