// ============================================================================
// bench.f  macro models and bench of the four-state reset run
// ============================================================================

tb/models/sram_model.v
tb/models/fakeram_256x128.v
tb/models/fakeram_256x64.v
tests/reset/reset_tb.sv
