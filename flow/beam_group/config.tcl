# ============================================================================
# config.tcl  beam_group partition settings by stage
# ============================================================================

set level           beam_group
set sram_master     fakeram_256x64
set sram_lef        $::env(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef
set sram_lib        $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib

# ============================================================================
# Floorplan
# ============================================================================

# Core side from sqrt(5,618 + cell area / 0.54), rounded to whole rows
# and sites (385 x 0.27 um, 1925 x 0.054 um). The die is the core.
set core_side       103.95
set target_util     0.54
set util_tolerance  0.03

# SRAM block in the south-east corner: two stacked rows, each of two
# mirrored pairs whose pins face a shared channel
set block_columns   4
set block_rows      2
set pin_channel     10.0
set macro_halo      1.08

# The upper row's lowest pin lies 48 nm above its edge, too near the
# lower row's M4 obstruction for the end-of-line rule, so the rows stand
# ten M4 pitches apart, which keeps the pins on their tracks
set row_gap         0.48

# ============================================================================
# Pins
# ============================================================================

# Listed from the north corner down the west edge
set west_layer      M4
set west_first      101.52
set west_step       0.576
set west_ports {
    clk rst_n
    cfg_read cfg_write cfg_addr* cfg_wdata* cfg_rdata*
    fct_load fct_gain*
    scan_en scan_in* scan_out*
    grp_first grp_seam grp_valid grp_data*
}

# Listed from the west corner along the north edge
set north_layer     M5
set north_first     1.44
set north_step      0.24

# M5 spacing to a strap wider than 0.025 um
set north_clearance 0.072
set north_ports {
    code_strobe code_data*
}

# ============================================================================
# Taps
# ============================================================================

set tap_master      TAPCELL_ASAP7_75t_L
set tap_distance    25

# ============================================================================
# Power grid
# ============================================================================

set rail_width      0.018
# The M5 straps carry the supply into the SRAM pin channels, where the
# clock taps sit; at 0.12 um the drop there was 0.63%, over the 0.5% share
set m5_width        0.216
set m5_pitch        4.32
set m5_offset       1.08
set m6_width        0.288
set m6_pitch        4.32
set m6_offset       2.16

# V4 enclosure by M4 on two opposite sides, kept by the pads on the SRAM bars
set bar_enclosure   0.011

# ============================================================================
# Routing
# ============================================================================

set signal_layers   M2-M6
set clock_layers    M4-M6
set top_layer       M6

# M1 carries the cells' own pins and rails only. Router wires on M1
# widen the cells' M1 over their V0 cuts, which the deck rejects.
set bottom_layer    M2

# Stock share of each layer held back for the detailed router
set layer_adjustment 0.25

# Detailed routing starts only where global routing left no overflow and
# setup is within this much of met, since it gains 20 to 45 ps on ASAP7
set route_wns_floor -20.0
set antenna_rounds  3

# ============================================================================
# Final
# ============================================================================

# Plain fill only, because decap cells placed after routing can break the
# spacing to wires. Each threshold has its own fill.
set fill_cells      {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# ============================================================================
# Placement
# ============================================================================

set place_density   0.62
set scan_chains     2
set scan_band       5.4

# ============================================================================
# Clock tree
# ============================================================================

# Setup at the first corner, hold at both. The clock wires are priced on
# M5, where the tree is routed, because the platform's clock value of
# 51 ohm/um is above that of every routing layer.
set corners         {SS FF}
set clock_rc_layer  M5
set clock_root      BUFx12_ASAP7_75t_L
set clock_buffers   {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}

# Each SRAM is clocked this far ahead of its port registers, from a tap
# buffer fed by a tree net no further than the reach. The tap's drive is
# stepped through the masters, slowest first, to land between the levels
# of the tree. The lead is counted at the fast corner, where the SRAM
# inputs' hold binds; counted at the slow one it fell to 10 to 26 ps at
# the fast corner and left 502 of 592 SRAM inputs behind hold buffers.
set sram_clock_pin  clk
set sram_lead       50.0
set tap_masters     {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L
                     BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set tap_buffer      BUFx8_ASAP7_75t_L
# At 70 um two SRAMs could not reach the early tree net
set tap_reach       100.0
set tap_delay       40.0
set tap_tolerance   5.0
set tap_rounds      6

# Hold is repaired to this margin at both corners
set hold_margin     5.0

# A clock buffer whose centre lies further than this past the last stack of
# its rails is moved back onto the stack, in um
set rail_end_reach  0.5

# ============================================================================
# Checks
# ============================================================================

set macro_lefs         [list $sram_lef]
set macro_libs         [list $sram_lib]
set channel_masters    [list $sram_master]
set block_orientations {}
