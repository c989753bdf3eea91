# ============================================================================
# layout.tcl  laypnr settings with no OpenROAD equivalent
# ============================================================================

# Sourced by the top's stages through LAYOUT_HOOK. OpenROAD itself, which
# draws the pictures and runs the checks, has none of these commands.
if {[info commands set_signoff_parts] eq ""} {
    return
}

# No limit of the specification asks for crosstalk repair. With it on,
# repair at global route added about 6,000 buffers on wires over the banks
# and partitions, and the top overflowed (39 against 11 with it off).
set_signoff_parts -noise_cures 0
