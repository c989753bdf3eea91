====================================================
Run 017: the layouts of release 2.0 timed at 870 ps
====================================================

Before any change for the 1.15 GHz grade, the final netlists and
parasitics of the release 2.0 run (commit ``2ed315f``) were timed flat
with the grade's constraints, ``bif_top_1150_func.sdc`` and
``bif_top_1150_shift.sdc``, by ``make flat-timing FLAT_GRADE=_1150``. The
constraints differ from the base grade's only in the period, the crossing
bound and the 40% budget of the scan pins in func mode. The ingress window
of each ``rin_*`` bit was measured on the same inputs by ``make
ingress-window`` (``scripts/ingress_window.tcl``).

Failing classes
===============

Flat timing failed in three classes, all setup at SS in func mode. Every
other class kept at least 34 ps, and hold did not change.

=====================  ===========  ========================================================  ==================================================
Class                  Slack        Startpoint                                                Endpoint
=====================  ===========  ========================================================  ==================================================
top ports in           -33.3 ps     ``rin_data[114]``                                         ``u_ingress.land_data[114]``
top internal           -9.4 ps      ``u_splitter.fraction_copy[2]``                           ``u_splitter.gen_lane[13].low_product[11]``
partition inside       -8.7 ps      ``u_seam_blend.g_lane[6].g_used.u_lane.lane_weight[6]``   ``u_seam_blend.g_lane[6].g_used.u_lane.blended[7]``
top ports out          +34.3 ps     ``u_egress.gen_group[0].codes[68]``                       ``mod_code[68]``
partition entering     +124.9 ps    ``scan_in[0]``                                            partition copy 0
flat hold, all         +11.7 ps     ``u_ingress.transport_data[30]``                          ``u_splitter.gen_lane[4].second[6]``, scan input
=====================  ===========  ========================================================  ==================================================

The partition's worst path is the same in all four copies. Its endpoints
and those of the splitter's lanes end in ripple chains of full adders
(``FAx1``), which synthesis had mapped for 941 ps.

Ingress window
==============

Of the 129 ``rin_*`` inputs, 112 missed setup at SS. None missed hold at
FF, where the worst bit kept 19.5 ps (``rin_data[122]``). Shift mode holds
``scan_en`` high, so the land flops take their scan input and only
``rin_valid`` has a data path in that mode (hold at FF 12.9 ps). The
worst bits are listed below with the parts of their paths. Data is the
delay from the pin to the land flop's D, and hold cells is the part of it
in the input buffer and the hold buffers (``HB1xp67``, ``HB3xp67``). The
land clock is the flop's clock latency as each check times it (early at
SS, late at FF), and the reference is the budget's reference pin (late at
SS, early at FF). All figures are in ps.

===============  =====  =====  ========  ========  ===========  ===========  ======  ======
Input            Setup  Hold   Data SS   Data FF   Hold cells   Hold cells   Land    Land
                 SS     FF                         SS           FF           SS      FF
===============  =====  =====  ========  ========  ===========  ===========  ======  ======
rin_data[114]    -33.3  39.0   176.7     76.8      173.8        75.5         358.6   245.8
rin_data[103]    -32.6  37.9   176.5     76.9      173.8        75.6         359.2   246.8
rin_data[106]    -32.6  38.4   176.3     76.7      173.8        75.5         358.9   246.2
rin_data[105]    -31.7  37.7   175.7     76.5      172.6        75.0         359.1   246.5
rin_data[122]    +8.9   19.5   135.1     59.2      132.6        57.9         359.7   247.5
rin_valid        +20.0  22.0   112.2     53.7      74.1         37.6         356.6   241.6
===============  =====  =====  ========  ========  ===========  ===========  ======  ======

The reference pin was a line-delay register of ``u_group0`` at SS (426.4 ps
late) and an egress register at FF (221.7 ps early). The land flops'
clock arrived 67.8 ps before the reference's late arrival at SS, and
24.1 ps after its early arrival at FF. Of the 176.7 ps of data delay at
SS, 173.8 ps were hold cells. They cost a third to a half of their SS
delay at FF (75.5 of 173.8 ps), so each bit could give up setup delay
where its FF hold allowed: the worst bit, at 39.0 ps of hold, could give
about 40 ps of SS delay for about 17 ps of hold. The whole table is in the
record of run 018, beside the 3.0 layout's.

Flat timing counts the port budgets from the mean clock arrival of every
register, the partitions' included. The top's sign-off counts them from
the top's own registers and found the same bit 5 ps better (+49.3 ps at
941 ps, so -21.7 ps at 870 ps).

Partition drop
==============

The partition's static VDD drop rose from 0.26% in release 1.2 to 0.40%
in 2.0. The sign-off runs of both releases and their final DEFs were
read, and no drop was solved anew. The grid of both is the same (equal
special-net sections), and the partition's power did not change (4.0 mW
of cells in both). The worst node of 2.0 lies under the trunk buffer
``clkbuf_1_0__f_clk``, which the clock tree step placed on the first legal
site east of the ``g_delay[4]`` halo. The M1 and M2 rails of that channel
meet M5 only at x = 37.80 and 42.12 um, because the strap at 33.48 um lies
over the SRAM, so each rail has a 2.9 um dead end on its west side. The
buffer, the highest-power cell of the partition at 30.9 uW, sat 2.48 um
out on that dead end, where in 1.2 it sat between the two stacks.

=====================================  ===========================  ============================
Figure                                 Release 1.2                  Release 2.0
=====================================  ===========================  ============================
worst VDD drop                         1.84 mV, 0.26%               2.79 mV, 0.40%
worst node                             ``clkbuf_leaf_7_clk``        ``clkbuf_1_0__f_clk``
trunk buffer to nearest stack          1.19 um, between stacks      2.48 um, on a dead end
V4 current at the stacks 37.80, 42.12  14.8 and 32.6 uA             41.3 and 7.2 uA
clock buffers over 1.84 mV             1                            4, all on dead ends
=====================================  ===========================  ============================

A hand estimate of the rail alone (27.9 ohm/um for the paralleled M1 and
M2 rails) gives 1.10 mV for 1.2 and 3.06 mV for 2.0, against 1.18 and
2.79 mV solved. The rise therefore lies in the 2.5 um of rail between the
buffer and its stack. Three more clock buffers sit on such dead ends in
2.0 (``clkbuf_leaf_0_clk`` 2.54 mV, ``clkbuf_leaf_3_clk`` 2.17 mV and
``sram_clock_tap_4`` 2.10 mV), so moving the trunk buffer alone would leave
about 2.54 mV. Hold buffers and spares near the buffer draw too little to
matter (17 hold buffers with 0.07 uW, no spare). Why the tree step chose
these sites was not traced, nor were VSS, dynamic drop or current density.

Consequences
============

The grade was closed in the layout rather than by changes of RTL. The
layout's constraints became the grade's, so that synthesis and repair
work at 870 ps, with SLVT and sizing on the adder chains first. The
ingress takes its setup from the hold cells, bit by bit, against its hold
at FF. The drop at the trunk buffer stays within the partition's 0.5%
share and is watched in each sign-off run.
