// ============================================================================
// latency.f  RTL sources of the pass-buffer latency run
// ============================================================================

rtl/common/clock_gate.v
rtl/common/sram_256x128.v
rtl/common/sram_256x64.v
rtl/common/sync_2ff.v
rtl/top/apb_bridge.v
rtl/top/bif_top.v
rtl/top/crossbar.v
rtl/top/egress.v
rtl/top/ingress.v
rtl/top/pass_bank.v
rtl/top/pass_buffer.v
rtl/top/pass_splitter.v
rtl/top/reg_block.v
rtl/top/sweep_sequencer.v
rtl/beam_group/beam_group.v
rtl/beam_group/beat_control.v
rtl/beam_group/gain_former.v
rtl/beam_group/gain_multiply.v
rtl/beam_group/input_config.v
rtl/beam_group/line_delay.v
rtl/beam_group/output_register.v
rtl/beam_group/seam_blend.v
rtl/beam_group/seam_lane.v
tests/latency/icg_cell.v
