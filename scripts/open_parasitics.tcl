# ============================================================================
# open_parasitics.tcl  routed parasitics as sign-off extracts them
# ============================================================================

# Run in OpenROAD on a level's routed DEF (LEVEL, DEF, SPEF). The layout
# tool's own extraction gave the release 3.0 top about 12% more capacitance
# (median over its nets) than OpenROAD's extractor, which sign-off runs, and
# the ingress registers' clock at the fast corner 10.6 ps less delay, so an
# ingress bit with 10.2 ps of hold in the flow's port session kept 2.2 ps
# in sign-off; read with sign-off's parasitics, the same session gave 2.2.
# The top's port sessions and ECO round, and flat timing, read these
# parasitics, extracted with the extraction rules and the kit's via
# resistance as sign-off does; this script's output equalled sign-off's
# SPEF of the 3.0 top net for net.

source flow/common/libraries.tcl
source flow/$::env(LEVEL)/config.tcl

read_physical_views $macro_lefs
read_def $::env(DEF)

# The technology LEF gives the cut layers no resistance; the kit's RC
# settings give it in kilohm a cut
proc set_kit_via_resistance {} {
    global platform
    set file [open $platform/setRC.tcl]
    set text [read $file]
    close $file
    set count 0
    foreach {-> layer kilohm} [regexp -all -inline -line {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)\s*$} $text] {
        set cut [[ord::get_db_tech] findLayer $layer]
        if {$cut eq "NULL" || [$cut getType] ne "CUT"} {
            error "kit RC settings name $layer, no cut layer of the technology"
        }
        $cut setResistance [expr {$kilohm * 1000.0}]
        incr count
    }
    if {$count == 0} {
        error "no via resistance in $platform/setRC.tcl"
    }
    return $count
}
puts "cut layers with the kit's via resistance: [set_kit_via_resistance]"

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
file mkdir [file dirname $::env(SPEF)]
write_spef $::env(SPEF)
