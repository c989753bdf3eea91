# ============================================================================
# libraries.tcl  ASAP7 technology, cell and macro views
# ============================================================================

set platform $::env(FLOW_HOME)/platforms/asap7

# ============================================================================
# Physical views
# ============================================================================

proc read_physical_views {macros} {
    global platform
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
    read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
    foreach macro $macros {
        read_lef $macro
    }
}

# ============================================================================
# Timing views of one corner
# ============================================================================

# Corner is SS, TT or FF. The SRAMs have one typical view for every corner.
proc read_timing_views {corner macros} {
    global platform
    foreach vt {LVT SLVT} {
        foreach group {AO INVBUF OA SEQ SIMPLE} {
            foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib*] {
                read_liberty $lib
            }
        }
    }
    foreach macro $macros {
        read_liberty [corner_view $macro $corner]
    }

    # The constraints drive the ports from an RVT buffer, which is never placed
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_${corner}_nldm_2*.lib*]
}

# ============================================================================
# Timing views of several corners
# ============================================================================

# A partition has a view of its own for each corner, written in a session
# of its own, and is named here by its slow view. Loaded for every corner,
# the slow view gave the top's hold repair the slow clock-to-output.
proc corner_view {view corner} {
    if {[string match *_SS.lib $view]} {
        set view [string map [list _SS.lib _$corner.lib] $view]
        if {![file exists $view]} {
            error "no $corner view: $view"
        }
    }
    return $view
}

# Setup is repaired at the first corner named and hold at all of them
proc read_corner_views {corners macros} {
    global platform
    define_corners {*}$corners
    foreach corner $corners {
        foreach vt {LVT SLVT} {
            foreach group {AO INVBUF OA SEQ SIMPLE} {
                foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib*] {
                    read_liberty -corner $corner $lib
                }
            }
        }
        foreach macro $macros {
            read_liberty -corner $corner [corner_view $macro $corner]
        }
        read_liberty -corner $corner [glob $platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_${corner}_nldm_2*.lib*]
    }
}

# ============================================================================
# Parasitics and cell choice
# ============================================================================

proc set_layout_defaults {} {
    global platform
    source $platform/setRC.tcl
    set_extraction_rules_file $platform/rcx_patterns.rules

    # Scan flops and clock gates are placed by the flow only, and the
    # smallest drives are too weak for the long wires of this floorplan
    set_dont_use {*_ASAP7_75t_R SDF* ICG* *xp33_ASAP7* DFFHQx4* DFFL* DHL* DLL*}
}

# Extraction fills the database only, so the timer reads the parasitics
# back from the SPEF
proc extract_for_timing {spef} {
    global platform
    file mkdir [file dirname $spef]
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $spef
    read_spef $spef
}
