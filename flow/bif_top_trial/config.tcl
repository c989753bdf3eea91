# ============================================================================
# config.tcl  trial fix settings on spare cells of the top
# ============================================================================

set released        build/bif_top
set trial_results   build/bif_top_trial
set spare_list_file $released/reports/spares.tsv

# ============================================================================
# Nets read by the fix
# ============================================================================

set spare_unit      reg_block
set enable_reg      u_reg_block.enable
set wdata_reg       u_apb_bridge.held_wdata
set hold_bit        1
set reset_reg       u_core_reset.stage2
set commit_gate     u_reg_block.u_commit_gate.
set sequencer       u_sequencer.
set read_register   u_reg_block.access_rdata
