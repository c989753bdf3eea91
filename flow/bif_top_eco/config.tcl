# ============================================================================
# config.tcl  full-scale flag ECO settings
# ============================================================================

set released        build/bif_top
set eco_results     build/bif_top_eco

# ============================================================================
# Registers read by the change
# ============================================================================

set code_ports      {mod_code[*]}
set strobe_port     mod_strobe
set beams           32
set code_width      10

set flag_registers  {u_reg_block.full_scale_low u_reg_block.full_scale_high}
set flag_width      16
set address_reg     u_apb_bridge.held_address
set wdata_reg       u_apb_bridge.held_wdata
set request_reg     u_apb_bridge.access_request
set write_reg       u_apb_bridge.held_write
set wait_reg        u_reg_block.read_wait
set rdata_reg       u_reg_block.access_rdata
set reset_reg       u_core_reset.stage2

# Word addresses of FULL_SCALE_LOW and FULL_SCALE_HIGH
set flag_addresses  {0x00B 0x00C}
set address_width   10

# ============================================================================
# Cells
# ============================================================================

set detect_or       OR5x1_ASAP7_75t_L
set detect_join     OR3x1_ASAP7_75t_L
set strobe_cell     INVx2_ASAP7_75t_L
set strobe_buffer   BUFx2_ASAP7_75t_L
set flag_flop       SDFHx1_ASAP7_75t_L
set flag_keep       AO21x1_ASAP7_75t_L
set flag_next       AOI21x1_ASAP7_75t_L
set read_select     OAI22x1_ASAP7_75t_L
set read_join       OR2x2_ASAP7_75t_L
set fanout_buffer   BUFx4_ASAP7_75t_L

# ============================================================================
# Placement
# ============================================================================

# Detectors stand in the free east half of the east band, the flags at the
# mouth of the east channel in the middle band
set detector_x      346.0
set flag_area       {214.0 104.0 228.0 122.0}

# Flags added to one clock leaf of the register block, at most
set leaf_share      4
set leaf_reach      30.0

# ============================================================================
# Repair
# ============================================================================

set eco_hold_margin 5.0

# ============================================================================
# Global-route overflow
# ============================================================================

# An incremental route prints no table. Its congestion report lists every
# gcell edge over capacity and is written only when there is one.
proc congestion_total {file} {
    set total 0
    if {[file exists $file]} {
        set stream [open $file]
        foreach {-> count} [regexp -all -inline {congestion:(\d+)} [read $stream]] {
            incr total $count
        }
        close $stream
    }
    return $total
}

# ============================================================================
# Path report
# ============================================================================

# Worst setup slack at SS and hold slack at FF of one group of endpoints,
# appended to a table of the ECO's stages. An empty group fails.
proc report_endpoints {file stage group pins} {
    if {$pins eq {}} {
        error "no endpoints in group $group"
    }
    set line [list $stage $group]
    foreach {delay corner} {max SS min FF} {
        set paths [find_timing_paths -path_delay $delay -to $pins -corner $corner -group_path_count 1]
        if {$paths eq {}} {
            error "no $delay path to group $group at $corner"
        }
        lappend line [format %.1f [get_property [lindex $paths 0] slack]]
    }
    set stream [open $file a]
    puts $stream [join $line \t]
    close $stream
    puts "paths $stage $group: setup SS [lindex $line 2] ps, hold FF [lindex $line 3] ps"
}
