// ============================================================================
// bench.f  macro models and bench of the pass-buffer latency run
// ============================================================================

tb/models/sram_model.v
tb/models/fakeram_256x128.v
tb/models/fakeram_256x64.v
tests/latency/latency_tb.sv
