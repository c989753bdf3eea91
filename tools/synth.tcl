# ============================================================================
# synth.tcl  gatesyn synthesis of one level at the slow corner
# ============================================================================

lassign $argv level out_dir threads partition_lib sdc

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir  $platform/lib/NLDM
set lef_dir  $platform/lef

set_thread_count $threads

# ============================================================================
# Level
# ============================================================================

switch $level {
    beam_group {
        set sources [lsort [glob rtl/common/*.v rtl/beam_group/*.v]]
        set macros  {fakeram_256x64}
        set boxes   {}
        set resets  {rst_n}
    }
    bif_top {
        set sources [lsort [glob rtl/common/*.v rtl/top/*.v]]
        set macros  {fakeram_256x128}
        set boxes   {beam_group}
        set resets  {rst_n presetn}
    }
    default {
        error "unknown level $level"
    }
}

# ============================================================================
# Libraries
# ============================================================================

# LVT comes first, so it sets the units and gives the base cells
foreach vt {LVT SLVT} {
    foreach group {SIMPLE INVBUF AO OA SEQ} {
        read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*]] 0]
    }
}

# RVT buffer only for the port driver of the constraints
read_liberty -dont_use {*_ASAP7_75t_R} [glob $lib_dir/asap7sc7p5t_INVBUF_RVT_SS_nldm_*]

foreach macro $macros {
    read_liberty $lib_dir/$macro.lib
}

# A placed partition brings its own timing view
if {$partition_lib ne ""} {
    read_liberty $partition_lib
}

read_lef $lef_dir/asap7_tech_1x_201209.lef
read_lef $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef
foreach macro $macros {
    read_lef $lef_dir/$macro.lef
}
flow_source $platform/setRC.tcl

# ============================================================================
# Cell choice
# ============================================================================

# Fractional-drive cells crowd the router's pin access, as in the kit's flow
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7*}

# Layout swaps every flop for its scan twin, which exists only for DFFHQN.
# DFFHQx4 has Q alone, and falling-edge flops, latches and flops with
# asynchronous controls have no twin at all.
set_dont_use {SDF* DFFHQx4* DFFL* DHL* DLL* DFFASR*}

set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# ============================================================================
# Registers
# ============================================================================

# Registers keep their names and stored polarity, so that sign-off's RTL
# check and the equivalence check can pair them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs $resets

# ============================================================================
# Design and constraints
# ============================================================================

# Without its timing view the partition stays a black box, declared by the
# ports of its RTL
set read_options {}
if {$partition_lib eq ""} {
    foreach box $boxes {
        lappend read_options -blackbox $box
        lappend sources rtl/$box/$box.v
    }
}
read_rtl -top $level {*}$read_options {*}$sources

read_sdc -read_dir /opt/signoff $sdc

# Port budgets count from the registers' clock edge, so the estimate of the
# tree must not shift them
set_clock_latency 0 [all_clocks]

# Build with 5% more late derate than layout times with, to leave room for
# placement and the tree. Every SLVT cell counts 4% larger than its LVT
# twin, which keeps SLVT to the paths that need it; raise leak_price if
# the share below comes near its limit.
set_layout_estimate -figures {derate 0.05 leak_price 0.04}

# Every clock gate of the RTL stays, also one that is always open
set_dont_touch [get_cells -hierarchical *u_icg]

# ============================================================================
# Synthesis
# ============================================================================

file delete -force $out_dir/stages
synthesize -stages $out_dir/stages

# ============================================================================
# Reports
# ============================================================================

report_results              > $out_dir/results.txt
report_cell_usage           > $out_dir/cells.txt
report_estimate             > $out_dir/estimate.txt
report_checks -path_count 8 > $out_dir/paths.txt
report_self_check           > $out_dir/self_check.txt
write_register_record $out_dir/registers.tsv

# ============================================================================
# Threshold voltage share
# ============================================================================

set total 0
set slvt  0
foreach cell [get_cells *] {
    set name [get_property $cell ref_name]
    if {[string match *_ASAP7_75t_* $name]} {
        incr total
        if {[string match *_SL $name]} {
            incr slvt
        }
    }
}
set share [expr {100.0 * $slvt / max($total, 1)}]
set summary [format "cells %d  slvt %d  share %.1f%%" $total $slvt $share]
puts "Vt share: $summary"
set channel [open $out_dir/vt_share.txt w]
puts $channel $summary
close $channel

# The specification allows SLVT on at most 32% of the cells of each level
if {$share > 32.0} {
    puts stderr "Error: SLVT share $share% is over 32%, no netlist written"
    exit 1
}

# ============================================================================
# Netlist
# ============================================================================

write_netlist $out_dir/$level.v
