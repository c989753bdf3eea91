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
set m5_width        0.120
set m5_pitch        4.32
set m5_offset       1.08
set m6_width        0.288
set m6_pitch        4.32
set m6_offset       2.16

# ============================================================================
# Routing
# ============================================================================

set signal_layers   M2-M6
set clock_layers    M4-M6
set top_layer       M6

# ============================================================================
# Placement
# ============================================================================

set place_density   0.62
set scan_chains     2
set scan_band       5.4

# ============================================================================
# Checks
# ============================================================================

set macro_lefs         [list $sram_lef]
set channel_masters    [list $sram_master]
set block_orientations {}
