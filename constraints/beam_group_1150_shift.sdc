# ============================================================================
# beam_group_1150_shift.sdc  beam-group partition, scan shift mode, 1.15 GHz speed grade
# ============================================================================

# ============================================================================
# Clock
# ============================================================================

create_clock -name clk -period 10000 [get_ports clk]

set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# ============================================================================
# Derates
# ============================================================================

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The line-delay SRAMs have a typical view only, so they take twice the derate
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# ============================================================================
# Mode
# ============================================================================

# Shift mode holds scan_en high, so flops take their scan input and every
# clock gate is open. The case value goes on the scan flops' enables, not
# on the port. With the kit's Liberty, whose clock gate has conditional
# clock arcs, OpenSTA passes no rising edge through a gate whose test
# enable is a constant 1. The gates' test enables stay
# free and are timed from the port. A netlist from synthesis has no scan
# flops yet, and nothing is held in it.
set scan_flops [get_cells -hierarchical -filter "ref_name =~ SDF*"]
if {[llength $scan_flops]} {
    # Scan enables of the flops, not of the clock gates
    set_case_analysis 1 [get_pins -of_objects $scan_flops -filter "lib_pin_name == SE"]
}

# ============================================================================
# Boundary
# ============================================================================

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# The codes cross the top unbuffered where they can: about 120 um of channel
# from an east copy to the east band is 21 fF, and a west copy reaches the
# middle band's buffers in about as much
set_load 40 [get_ports {code_data[*] code_strobe}]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# ============================================================================
# Partition ports
# ============================================================================

# The top's 4 ns at its scan pins and its wire to the partition. scan_en
# fans out to every register of the top and reached 4.63 ns at a partition
# pin in the 3.1 layout, once shift timed it. The top's scan flops take a
# partition's scan output up to 9 ps after the partition's mean clock, so
# outputs hold 10 ps past it.
set_input_delay  {*}$core -max 5000 [all_inputs -no_clocks]
set_input_delay  {*}$core -min 0    [all_inputs -no_clocks]
set_output_delay {*}$core -max 4000 [all_outputs]
set_output_delay {*}$core -min -10  [all_outputs]
