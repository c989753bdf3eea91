# ============================================================================
# place.tcl  beam_group placement, scan stitching and repair
# ============================================================================

source flow/common/libraries.tcl
source flow/common/scan.tcl
source flow/common/spares.tcl
source flow/common/checks.tcl
source flow/common/reports.tcl
source flow/beam_group/config.tcl

set_thread_count 4
set results build/$level

# ============================================================================
# Floorplan and constraints
# ============================================================================

read_physical_views [list $sram_lef]
read_timing_views SS [list $sram_lib]
read_db $results/1_floorplan.odb

set ::clock_tree_built 0
read_constraints_strictly $::env(SDC)
set_layout_defaults

# ============================================================================
# Global placement
# ============================================================================

global_placement -timing_driven -density $place_density

# ============================================================================
# Spare cells
# ============================================================================

# One group beside each beam's gain stage and each seam-blend lane, then
# eight where the logic lies farthest from every group placed so far
set spare_list {}
set clock_net  [port_net clk]
set enable_net [port_net scan_en]
set places     {}

for {set beam 0} {$beam < 8} {incr beam} {
    set place [central_place [unit_cells [list "g_gain\[$beam\]."]]]
    create_spare_group [format g%02d [llength $places]] "gain\[$beam\]" $place $clock_net $enable_net NULL
    lappend places $place
}
for {set lane 0} {$lane < 8} {incr lane} {
    set place [central_place [unit_cells [list "u_seam_blend.g_lane\[$lane\]."]]]
    create_spare_group [format g%02d [llength $places]] "lane\[$lane\]" $place $clock_net $enable_net NULL
    lappend places $place
}

set logic {}
foreach inst [unit_cells {""} {spare_}] {
    lassign [inst_centre $inst] x y
    if {![string match TAPCELL* [[$inst getMaster] getName]] && [legal_spot $x $y NULL]} {
        lappend logic [list $x $y]
    }
}

# Nearest place of each logic cell, as index and distance
proc nearest_places {logic places} {
    set result {}
    foreach cell $logic {
        lassign $cell x y
        set best -1
        set best_gap 1e18
        set index 0
        foreach place $places {
            set gap [expr {hypot($x - [lindex $place 0], $y - [lindex $place 1])}]
            if {$gap < $best_gap} {
                set best $index
                set best_gap $gap
            }
            incr index
        }
        lappend result [list $best $best_gap]
    }
    return $result
}

# Farthest-point choice, then a few rounds that move each coverage place
# to the logic cell nearest the middle of the cells that it serves, which
# shortens the longest distance. The best round is kept.
set fixed [llength $places]
for {set cover 0} {$cover < 8} {incr cover} {
    set nearest [nearest_places $logic $places]
    set farthest 0
    for {set index 0} {$index < [llength $logic]} {incr index} {
        if {[lindex $nearest $index 1] > [lindex $nearest $farthest 1]} {
            set farthest $index
        }
    }
    lappend places [lindex $logic $farthest]
}
for {set round 0} {$round < 6} {incr round} {
    set nearest [nearest_places $logic $places]
    for {set index $fixed} {$index < [llength $places]} {incr index} {
        set xs {}
        set ys {}
        for {set cell 0} {$cell < [llength $logic]} {incr cell} {
            if {[lindex $nearest $cell 0] == $index} {
                lappend xs [lindex $logic $cell 0]
                lappend ys [lindex $logic $cell 1]
            }
        }
        if {$xs eq {}} {
            continue
        }
        set middle_x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}]
        set middle_y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0}]
        set best_gap 1e18
        foreach cell $logic {
            set gap [expr {hypot([lindex $cell 0] - $middle_x, [lindex $cell 1] - $middle_y)}]
            if {$gap < $best_gap} {
                set best_gap $gap
                lset places $index $cell
            }
        }
    }
    set longest 0
    foreach entry [nearest_places $logic $places] {
        set longest [expr {max($longest, [lindex $entry 1])}]
    }
    puts [format "coverage round %d: longest distance to a group %.1f um" $round [ord::dbu_to_microns [expr {int($longest)}]]]
    if {$round == 0 || $longest < $best_longest} {
        set best_longest $longest
        set best_places $places
    }
}
set places $best_places
for {set index $fixed} {$index < [llength $places]} {incr index} {
    create_spare_group [format g%02d $index] cover [lindex $places $index] $clock_net $enable_net NULL
}
write_spare_list $results/reports/spares.tsv

# ============================================================================
# Scan chains
# ============================================================================

set block  [ord::get_db_block]
set domain [clock_domain_flops clk]
set chains [split_balanced [order_by_location $domain $scan_band] $scan_chains]

for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set source [$block findBTerm "scan_in\[$chain\]"]
    if {[$source getNet] eq "NULL"} {
        $source connect [odb::dbNet_create $block [$source getName]]
    }
    set length [stitch_chain [lindex $chains $chain] [$source getNet] "scan_out\[$chain\]" $domain {}]
    puts "scan chain $chain: $length flops"
}

# Open SI pins count as unconstrained until the chains exist
check_timing_setup

# ============================================================================
# Repair and legalization
# ============================================================================

# Every switching port gets its own buffer. The scan enable, held by case
# analysis, is skipped here and has its buffer tree from repair.
buffer_ports -inputs -outputs
estimate_parasitics -placement
repair_design -case_ports
detailed_placement
improve_placement
check_placement
check_macros

# ============================================================================
# Results
# ============================================================================

estimate_parasitics -placement
report_stage $results/reports/2_place

write_db  $results/2_place.odb
write_def $results/2_place.def
write_verilog $results/2_place.v
