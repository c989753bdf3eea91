# ============================================================================
# latency.tcl  partition insertion delay from its timing view
# ============================================================================

# Reads the rising tables of the clock pin's min and max clock tree path
# from a Liberty view and interpolates them at the given slew. Returns
# {early late middle} in the view's time unit.
proc view_clock_latency {liberty pin slew} {
    set file [open $liberty]
    set text [read $file]
    close $file

    set start [string first "pin(\"$pin\")" $text]
    if {$start < 0} {
        error "no pin $pin in $liberty"
    }
    set result {}
    foreach kind {min_clock_tree_path max_clock_tree_path} {
        set at [string first "timing_type : $kind" $text $start]
        if {$at < 0} {
            error "no $kind on $pin in $liberty"
        }
        if {![regexp -start $at {cell_rise\((\w+)\)\s*\{\s*values\("([^"]*)"\)} $text -> template values]} {
            error "no rising table of $kind on $pin in $liberty"
        }
        set pattern "lu_table_template\\($template\\)\\s*\\x7b\[^\\x7d\]*index_1\\(\"(\[^\"\]*)\"\\)"
        if {![regexp $pattern $text -> index]} {
            error "no template $template in $liberty"
        }
        lappend result [interpolate [split $index ,] [split $values ,] $slew]
    }
    lappend result [expr {([lindex $result 0] + [lindex $result 1]) / 2.0}]
    return $result
}

proc interpolate {points values x} {
    set last [expr {[llength $points] - 1}]
    for {set i 0} {$i < $last - 1} {incr i} {
        if {$x < [lindex $points [expr {$i + 1}]]} {
            break
        }
    }
    set x0 [lindex $points $i]
    set x1 [lindex $points [expr {$i + 1}]]
    set y0 [lindex $values $i]
    set y1 [lindex $values [expr {$i + 1}]]
    expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}
}
