=====================================================
Run 004: partition clock tree, routing and final
=====================================================

The partition was taken from placement through the clock tree, routing,
the ECO stage and fill to GDS and its hand-off views, on the netlist of
run pl-2. Slack is at SS with all clocks propagated; hold is over SS and
FF. The table below gives the figures by stage.

==========  ========  =====  =============  ======  ==========  =======
Stage       WNS       TNS    Hold WNS       Cells   Hold bufs.  Util.
==========  ========  =====  =============  ======  ==========  =======
2_place     +65.0 ps  0      +8.3 ps ideal  15,969  0           54.9%
3_cts       +44.1 ps  0      +5.5 ps        18,016  1,700       58.5%
4_groute    +45.0 ps  0      +7.8 ps        18,946  2,629       59.6%
4_route     +54.2 ps  0      +4.5 ps        18,946  2,629       59.6%
6_final     +54.2 ps  0      +17.0 ps SS    18,946  2,629       59.6%
==========  ========  =====  =============  ======  ==========  =======

Global routing had no overflow (26% usage, 93% at the busiest spot) and
detailed routing left no violation. The ECO stage found nothing to fix.

Each SRAM's clock pin is hung on an earlier net of the register tree. The
first tuning guessed the tap buffer at 18 ps where it measured 44 to 68 ps,
which clocked the SRAMs late and called for 2,438 hold buffers on 1,443
endpoints. The taps are now chosen by measured delay. The table below gives
the clocks of the final layout from scripts/clock_report.tcl.

======  =====================  ==========  ===============
Corner  Register latency       Skew        SRAM lead
======  =====================  ==========  ===============
SS      202 / 220 / 238 ps     36.1 ps     29.8 to 48.3 ps
FF      119 / 129 / 143 ps     24.3 ps     11.8 to 25.4 ps
======  =====================  ==========  ===============

No SRAM input fails hold. The 2,629 hold buffers stand on the input ports,
whose minimum input delay is 0 ps, and on scan hops between clock-gate
branches; 929 of them were added at global route to restore a 5 ps margin.
The SRAM lead is short of the intended 50 ps for some SRAMs, because the
taps are tuned on placement estimates.

Other faults fixed on the way: four M4 spacing markers between the two SRAM
rows (a 0.48 um gap between the rows), a figure set timed without wire
parasitics (every stage now writes and reads back its SPEF), eight
unbuffered input ports (the electrical check), and one V0/M1 marker from
the router's use of M1 (signals now start at M2).

A sign-off run of the logic, timing, layout and deck checks on this layout
(5 minutes) passed everything but IR drop: setup +57.7 ps, hold +4.1 ps,
clock skew 35.6 ps, port skew 17.6 ps, clock slew 24 ps, 52.0 mW. The rtl
check rests 123 of 15,232 compare points (gain-multiplier product bits) on
random cycles. The DRC deck ran on 36 of 121 windows.

  FAIL  ir  drop/VDD: 0.63429 % (at most 0.5), 4.44 mV at sram_clock_tap_2 (78.678, 41.85)

Run 005 records the fix.
