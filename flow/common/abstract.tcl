# ============================================================================
# abstract.tcl  supply pins of a written abstract
# ============================================================================

# The abstract writer also makes supply pins of the rail and strap ends
# that touch the outline. The level above joins the supplies on one layer
# only, so the other layers' shapes are taken out of VDD and VSS.
proc keep_supply_layer {path layer} {
    set file [open $path]
    set lines [split [read $file] \n]
    close $file

    set output {}
    set supply 0
    set keep 1
    set removed 0
    foreach line $lines {
        if {[regexp {^\s*PIN\s+(\S+)} $line -> name]} {
            set supply [expr {$name in {VDD VSS}}]
            set keep 1
        } elseif {[regexp {^\s*(OBS|END\s+\S+)\s*$} $line]} {
            set supply 0
            set keep 1
        } elseif {$supply && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> name]} {
            set keep [expr {$name eq $layer}]
        } elseif {$supply && [regexp {^\s*END\s*$} $line]} {
            set keep 1
        }
        if {$supply && !$keep} {
            incr removed
            continue
        }
        lappend output $line
    }

    set file [open $path w]
    puts -nonewline $file [join $output \n]
    close $file
    puts "supply pin lines off $layer removed: $removed"
}
