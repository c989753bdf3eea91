# ============================================================================
# config.tcl  bif_top settings by stage
# ============================================================================

set level           bif_top
set partition       beam_group
set partition_lef   build/beam_group/views/beam_group.lef
set partition_lib   build/beam_group/views/beam_group_SS.lib
set bank_master     fakeram_256x128
set bank_lef        $::env(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef
set bank_lib        $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib

# ============================================================================
# Floorplan
# ============================================================================

# The die follows from the partition side: two partitions and a channel
# high, two partitions, two bands and the centre column wide. Each width
# is rounded up to whole sites and rows.
set band_width      16.0
set centre_width    112.0
set channel_height  12.0
set macro_halo      1.08

# Partitions by corner, each with its inputs towards the centre column
set partition_places {
    u_group0 {south west MY}
    u_group1 {north west R180}
    u_group2 {south east R0}
    u_group3 {north east MX}
}

# Banks in two rows of four in the centre column, as two mirrored pairs a
# row whose pins face a shared channel. The register block takes the north
# end and the scan pins the south end.
set bank_columns    4
set bank_rows       2
set pin_channel     10.0
set north_end       10.0
set south_end       6.0

# Rows of the middle band next to each bank row, and its ends at the
# channel mouths, kept free of placement
set band_edge_depth     2.16
set channel_mouth_depth 4.32

# The utilization rule is the partition's, the top is sized by its partitions
set target_util     0.54
set util_tolerance  0.0
set util_rule       max

# ============================================================================
# Pins
# ============================================================================

# West and east rows are centred on the channels
set west_layer      M4
set west_step       0.576
set west_ports {
    rin_ready rin_valid rin_data*
}

set east_layer      M4
set east_step       0.48
set east_ports {
    mod_strobe mod_code*
}

# North and south rows are centred on the centre column
set north_layer     M5
set north_step      0.48
set north_ports {
    apb_pready apb_pslverr apb_prdata* apb_pwdata* apb_paddr*
    apb_psel apb_penable apb_pwrite pclk presetn
    clk rst_n pc_start pc_facet*
}

set south_layer     M5
set south_step      0.96
set south_ports {
    scan_en scan_in* scan_out*
}

# ============================================================================
# Taps
# ============================================================================

set tap_master      TAPCELL_ASAP7_75t_L
set tap_distance    25

# ============================================================================
# Power grid
# ============================================================================

# M7 meets the partitions' M6 straps and the banks' M4 bars. M8 and M9
# carry the supply from the bumps, 50 um apart. With M7 at 10.8 um and M8
# at 25 um the static drop reached 3.4% over the partitions, against the
# top's 2.5% share; halving both pitches doubles the vias into each
# partition and brought it to 1.8%.
#
# The stacks from the rails and the banks' bars to M7 are at most two and
# four cuts wide. At the full strap width of seven cuts the rail stacks
# closed M3 and M5 under every strap, a fifth of the middle band, and a
# strap that ended over a row end got five cuts, whose M5 pad of 0.336 um
# is an even multiple of the minimum width (M5.W.3).
set rail_width      0.018
set m7_width        0.544
set m7_pitch        5.4
set m7_offset       3.0
set m8_width        1.6
set m8_pitch        12.5
set m8_offset       6.0
set m9_width        1.6
set m9_pitch        25.0
set m9_offset       6.0

# Cut pitches that keep pdngen's via arrays within the V6 and V8 spacing
set v6_cut_pitch    0.078
set v8_cut_pitch    0.114
set rail_cuts       2
set bar_cuts        4

# Rails that meet at least this many straps of their net meet every other
set stacks_thinned  4

# V4 enclosure by M4 on two opposite sides, kept by the pads on the bank bars
set bar_enclosure   0.011

# ============================================================================
# Routing
# ============================================================================

set signal_layers   M2-M7
set clock_layers    M4-M7
set top_layer       M7

# M1 carries the cells' own pins and rails only, as in the partition
set bottom_layer    M2
set layer_adjustment 0.25
set route_wns_floor -20.0
set antenna_rounds  3

# ============================================================================
# Final
# ============================================================================

set fill_cells      {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# ============================================================================
# Placement
# ============================================================================

# The middle band fills to the target density at placement, and the tree
# and the repairs at global route add a further fifth of its cells there.
# At 0.55 its routing overflowed before and after those repairs.
set place_density   0.40
set place_route_target 0.85
set scan_chains     9
set core_chains     8
set scan_band       5.4

# ============================================================================
# Clock tree
# ============================================================================

# Setup at the first corner, hold at both, clock wires priced on M5 as in
# the partition
set corners         {SS FF}
set clock_rc_layer  M5
set clock_root      BUFx12_ASAP7_75t_L
set clock_buffers   {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_skew      30.0

# The partitions are tapped again after the tree so that their registers,
# by the middle of their view's clock tree path, meet the top's registers,
# timed at SS. The tree's branches at the partitions' arrival stand up to
# 100 um from their clock pins, which the partitions' reach allows.
set partition_pin     clk
set partition_corner  SS

# The banks lead their port registers like the partition's SRAMs. The lead
# is set at FF, where the SRAMs' 50 ps hold time is hardest to meet. Set at
# SS, it came out at -7 ps at FF, and 570 write data pins took hold buffers.
set bank_clock_pin    clk
set bank_lead         50.0
set bank_corner       FF

# Tap cells
set tap_masters     {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L
                     BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set tap_buffer      BUFx8_ASAP7_75t_L
set tap_reach       70.0
set partition_reach 110.0
set tap_delay       40.0
set tap_tolerance   5.0
set tap_rounds      6

set hold_margin     5.0

# Hold is padded with a margin on placement estimates only. On global
# routes every endpoint already met hold, yet the repair padded about
# 1,200 scan, ingress and partition input endpoints that met it narrowly,
# with 1,700 to 2,100 buffers, and the channel mouths overflowed. A margin
# just below zero leaves those out, so from global route on the clock
# uncertainty of 8 ps is the hold margin.
set route_hold_margin -0.1

# Port inputs in the ECO stage, hold at the fast corner and setup at the
# slow one, each timed in a session of its own corner on OpenROAD's
# extraction, as sign-off times them. A delay cell goes on every input
# under the hold margin there, in the smallest steps of the ladder: the
# buffers of its path, one rung slower at a time, or a new buffer. The
# margin is the 8 ps that sign-off should count at least, and 1 ps for the
# round's estimate, which came out up to 0.4 ps over the routed figure.
set port_hold_margin  9.0
set port_hold_corner  FF
set port_hold_ladder  {BUFx6f_ASAP7_75t_SL BUFx6f_ASAP7_75t_L BUFx5f_ASAP7_75t_SL BUFx5f_ASAP7_75t_L
                       BUFx4f_ASAP7_75t_SL BUFx4f_ASAP7_75t_L BUFx3_ASAP7_75t_SL BUFx3_ASAP7_75t_L
                       BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_L HB1xp67_ASAP7_75t_SL HB1xp67_ASAP7_75t_L
                       HB2xp67_ASAP7_75t_SL HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_SL HB3xp67_ASAP7_75t_L
                       HB4xp67_ASAP7_75t_SL HB4xp67_ASAP7_75t_L}
set port_hold_cell    BUFx2_ASAP7_75t_L
set port_setup_corner SS

# Flat timing counts the port budgets from the mean of every register, the
# partitions' included, on the layout tool's extraction of both levels. On
# the release 3.0 layout its ingress setup lay 16.2 to 17.7 ps under the
# port sessions' at 870 ps (and its hold 14.5 to 15.4 ps over them at FF),
# bit by bit, and 14 to 15 ps under them on this layout. No delay step may
# take an input's setup in the port sessions under this margin, so that
# its setup stays positive flat. The window is narrow: the smallest steps
# gave about 2.2 ps of setup at SS for each ps of hold at FF, and at this
# margin the ingress kept at least 8.3 ps of hold in the port session and
# 0.7 ps of setup flat at 870 ps; at 16 ps, 7.7 and 3.9 ps.
set port_setup_margin 15.5

# Delay cell before the loads of each partition scan output (ECO stage)
set scan_exit_cell    HB1xp67_ASAP7_75t_L

# Slew limit of the ECO round, in ps, under the cells' 320 ps
set eco_max_slew     290

# ============================================================================
# Checks
# ============================================================================

set macro_lefs         [list $bank_lef $partition_lef]
set macro_libs         [list $bank_lib $partition_lib]
set channel_masters    [list $bank_master]
set block_orientations {}
dict for {name place} $partition_places {
    dict set block_orientations $name [lindex $place 2]
}

# ============================================================================
# Layout tool settings
# ============================================================================

# Settings that have no OpenROAD command are kept with the tools. They
# act on a loaded design, so every stage applies them after reading it.
proc apply_layout_hook {} {
    if {[info exists ::env(LAYOUT_HOOK)] && $::env(LAYOUT_HOOK) ne ""} {
        uplevel #0 [list source $::env(LAYOUT_HOOK)]
    }
}
