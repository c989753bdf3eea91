# ============================================================================
# cts.tcl  beam_group clock tree, SRAM taps and timing repair
# ============================================================================

source flow/common/libraries.tcl
source flow/common/checks.tcl
source flow/common/clocks.tcl
source flow/common/reports.tcl
source flow/common/rail_ends.tcl
source flow/beam_group/config.tcl

set_thread_count 4
set results build/$level

# ============================================================================
# Placement and constraints
# ============================================================================

read_physical_views [list $sram_lef]
read_corner_views $corners [list $sram_lib]
read_db $results/2_place.odb

set ::clock_tree_built 0
read_constraints_strictly $::env(SDC)
set_layout_defaults
set_wire_rc -clock -layer $clock_rc_layer

# ============================================================================
# Clock tree
# ============================================================================

# The SRAM clock pins are kept off the tree, which would otherwise
# balance them against the registers
set srams [detach_macro_clocks $sram_master $sram_clock_pin]

clock_tree_synthesis -root_buf $clock_root -buf_list $clock_buffers
estimate_parasitics -placement

# ============================================================================
# SRAM taps
# ============================================================================

# Taps are timed at the fast corner
set arrival_scene [lindex $corners 1]
set taps [add_macro_taps $srams $sram_clock_pin clk $tap_buffer $tap_reach $sram_lead $tap_delay]
global_connect
detailed_placement

# Each round moves a tap by the delay that the last one measured
for {set round 0} {$round < $tap_rounds} {incr round} {
    estimate_parasitics -placement
    set miss [tune_macro_taps $taps $sram_clock_pin clk $tap_reach $tap_masters $tap_tolerance]
    puts "tap round $round, largest miss [format %.1f $miss] ps"
}

# ============================================================================
# Rail ends
# ============================================================================

# The channel rails between the SRAMs meet the straps only where an M5
# strap crosses them, and run up to 4 um past the last stack to a halo. The
# clock buffers draw the most current of the partition's cells, and one out
# on such an end gave the worst VDD drop of 2.0 (2.8 mV, against 1.2 mV
# between two stacks), so they are moved back between the stacks of both
# rails.
set moved [clear_rail_ends {VDD VSS} M2 M4 {clkbuf_* sram_clock_tap_*} $rail_end_reach]
puts "clock buffers moved off rail ends: [llength $moved]"
detailed_placement
estimate_parasitics -placement

# ============================================================================
# Constraints on the built tree
# ============================================================================

# The port budgets now count from the mean arrival at the registers
set ::clock_tree_built 1
read_constraints_strictly $::env(SDC)
check_timing_setup

# ============================================================================
# Repair
# ============================================================================

# The scan inputs keep their hold checks under the functional case
# analysis, so this also pads the shift paths
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin

detailed_placement
check_placement
check_macros

# ============================================================================
# Results
# ============================================================================

estimate_parasitics -placement
report_stage $results/reports/3_cts
report_clock_skew > $results/reports/3_cts.skew

write_db  $results/3_cts.odb
write_def $results/3_cts.def
