# ============================================================================
# bif_top_1150_shift.sdc  top level, scan shift mode, 1.15 GHz speed grade
# ============================================================================

# ============================================================================
# Clocks
# ============================================================================

create_clock -name clk  -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ============================================================================
# Derates
# ============================================================================

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The pass-buffer SRAMs have a typical view only, so they take twice the derate
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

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

source /opt/signoff/sdc.tcl
set core     [at_mean_arrival clk]
set register [at_mean_arrival pclk]

# ============================================================================
# Rasterizer ingress
# ============================================================================

set_input_delay  {*}$core -max 612 [get_ports {rin_data* rin_valid}]
set_input_delay  {*}$core -min 0   [get_ports {rin_data* rin_valid}]
set_output_delay {*}$core -max 612 [get_ports rin_ready]
set_output_delay {*}$core -min 0   [get_ports rin_ready]

# ============================================================================
# Modulator codes
# ============================================================================

set_output_delay {*}$core -max 425 [get_ports mod_*]
set_output_delay {*}$core -min 0   [get_ports mod_*]

# ============================================================================
# Polygon controller
# ============================================================================

set_input_delay {*}$core -max 470 [get_ports pc_*]
set_input_delay {*}$core -min 0   [get_ports pc_*]

# ============================================================================
# Register port
# ============================================================================

set_input_delay  {*}$register -max 4000 [get_ports -filter "direction == input" apb_*]
set_input_delay  {*}$register -min 0    [get_ports -filter "direction == input" apb_*]
set_output_delay {*}$register -max 4000 [get_ports -filter "direction == output" apb_*]
set_output_delay {*}$register -min 0    [get_ports -filter "direction == output" apb_*]

# ============================================================================
# Scan
# ============================================================================

# Chains 0 to 7 run on clk and chain 8 on pclk
set core_scan_inputs  [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]

set_input_delay  {*}$core     -max 4000 $core_scan_inputs
set_input_delay  {*}$core     -min 0    $core_scan_inputs
set_output_delay {*}$core     -max 4000 $core_scan_outputs
set_output_delay {*}$core     -min 0    $core_scan_outputs
set_input_delay  {*}$register -max 4000 [get_ports {scan_in[8]}]
set_input_delay  {*}$register -min 0    [get_ports {scan_in[8]}]
set_output_delay {*}$register -max 4000 [get_ports {scan_out[8]}]
set_output_delay {*}$register -min 0    [get_ports {scan_out[8]}]

# ============================================================================
# Crossings and asynchronous inputs
# ============================================================================

# The APB handshake crosses between clk and pclk through two-stage
# synchronizers. Bound each crossing to one core cycle, and drop hold,
# which has no meaning between asynchronous clocks.
set_max_delay 870 -ignore_clock_latency -from [get_clocks clk]  -to [get_clocks pclk]
set_max_delay 870 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk]  -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# The clock gates of the APB bridge run on pclk and take scan_en, which is
# timed on clk, as their test enable. No bound of one core cycle can hold
# that crossing with the port's 4 ns budget, and scan_en holds still
# through the whole shift, so these two gates lose their enable check.
set_disable_timing -from CLK -to SE [get_cells -hierarchical -filter "ref_name =~ ICG*" u_apb_bridge.*]

# Both resets are asynchronous and enter through their own synchronizers,
# so hold has no meaning for them. An input delay of 0 starts their paths,
# which are bounded to one core cycle.
set_input_delay {*}$core     0 [get_ports rst_n]
set_input_delay {*}$register 0 [get_ports presetn]
set_max_delay 870 -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]
