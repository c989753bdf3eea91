// ============================================================================
// scan.f  macro models and bench of the scan shift simulation
// ============================================================================

tb/models/sram_model.v
tb/models/fakeram_256x128.v
tb/models/fakeram_256x64.v
tests/scan/scan_tb.sv
