# ============================================================================
# constraints.tcl  strict constraint reading at the top
# ============================================================================

# As read_constraints_strictly, but a partition pin pair that shares a net
# (STA-3792, scan entry and data bit on one register) is only reported,
# since it names the views, not the constraints
proc read_top_constraints {sdc} {
    utl::teeStringBegin
    read_sdc $sdc
    set text [utl::teeStringEnd]
    set warnings {}
    foreach line [regexp -all -inline -line {^\[WARNING STA-[0-9]+\].*$} $text] {
        if {![string match {\[WARNING STA-3792\]*} $line]} {
            lappend warnings $line
        }
    }
    if {$warnings ne {}} {
        error "constraints $sdc: [llength $warnings] warnings, first: [lindex $warnings 0]"
    }
}
