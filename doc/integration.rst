===============================
Lacewing-BIF integration notes
===============================

.. sectnum::

Block
=====

Lacewing-BIF is delivered as one hard block, ``bif_top``, of 352 x 220 um.
It contains four copies of the hardened partition ``beam_group``, 40 SRAM
macros and about 116,000 placed cells, and runs on a core clock of 941 ps in
the ASAP7 PDK. The outline follows from a partition side of 104 um and is
final once the partition outline is fixed at RTL freeze, as derived in
Lacewing-BIF design specification, Floorplan.

The block routes signals on M1 to M7 and builds its power grid on M7 to M9,
with M8 and M9 carrying the supplies. The ports, registers and their
behaviour are specified in Lacewing-BIF interface and register map.

Pins
====

The pins stand on the four edges as listed below.

=====  ==================================================  ==============================
Edge   Ports                                               Partner
=====  ==================================================  ==============================
north  ``clk``, ``rst_n``, ``pclk``, ``presetn``           clock and reset sources
north  ``pc_facet``, ``pc_start``                          polygon controller
north  ``apb_*``                                           APB master
west   ``rin_data``, ``rin_valid``, ``rin_ready``          rasterizer, across the die
east   ``mod_code``, ``mod_strobe``                        adjacent beam driver block
south  ``scan_en``, ``scan_in``, ``scan_out``              scan controller
=====  ==================================================  ==============================

The north pins are grouped at the north end of the center column and the scan
pins at the south end. The ingress pins spread along the west edge and the
code pins along the east edge.

Clocks and modes
================

The clocks and modes are listed below. ``clk`` and ``pclk`` are asynchronous
to each other in both modes.

========  ===========  ============  ======================  ==========
Clock     Func period  Shift period  Uncertainty             Enters
========  ===========  ============  ======================  ==========
``clk``   941 ps       10 ns         setup 30 ps, hold 8 ps  north edge
``pclk``  10 ns        10 ns         setup 30 ps, hold 8 ps  north edge
========  ===========  ============  ======================  ==========

In the func mode ``scan_en`` must be low. In the shift mode ``scan_en`` is
high and both clocks run at 10 ns. The block contains its clock tree, and the
arcs of its Liberty views include the clock insertion delay.

Port budgets
============

The port budgets are listed below. They count from the mean clock arrival at
the block's port registers, with a minimum delay of 0 ps. Each port is timed
with a ``BUFx2_ASAP7_75t_R`` driver and a 10 fF load, and the chip must keep
its paths to and from the block within these figures.

==================================  =====  ======  ============  ============
Ports                               Edge   Clock   Input delay   Output delay
==================================  =====  ======  ============  ============
``rin_data``, ``rin_valid``         west   clk     612 ps
``rin_ready``                       west   clk                   612 ps
``mod_code``, ``mod_strobe``        east   clk                   425 ps
``pc_facet``, ``pc_start``          north  clk     470 ps
``apb_*`` inputs                    north  pclk    4 ns
``apb_*`` outputs                   north  pclk                  4 ns
``scan_*``, shift mode only         south  both    4 ns          4 ns
==================================  =====  ======  ============  ============

``rst_n`` and ``presetn`` are asynchronous and are bounded inside the block to
one core cycle. ``rin_ready`` and the other outputs leave from registers, and
``rin_ready`` does not depend on ``rin_valid``.

Resets
======

The two resets are listed below. Each is active low and asynchronous at its
pin, and is synchronized inside the block by two flops in its clock domain.

===========  ===========  =========================  ==================  =======
Pin          Domain       Takes effect               Ends                Minimum
===========  ===========  =========================  ==================  =======
``rst_n``    ``clk``      2 cycles after it falls    2 cycles after it   40 ns
                                                     rises
``presetn``  ``pclk``     2 cycles after it falls    2 cycles after it   40 ns
                                                     rises
===========  ===========  =========================  ==================  =======

A longer reset is always allowed, and the resets can be applied alone or
together. The clocks must run during a reset. A core reset clears ``ENABLE``,
so the rasterizer and polygon controller must restart at a sweep boundary
before software sets it again. The full effect of each reset is given in
Lacewing-BIF interface and register map, Resets.

Operation at the ports
======================

A start request on ``pc_start`` is accepted only with ``ENABLE`` set, with no
sweep running, and 32 cycles or more after the previous accepted request.
Other requests are ignored and counted. Clearing ``ENABLE`` stops the
acceptance of requests only, and a started sweep runs to the end of its tail.
Software then waits for ``STATUS.BUSY`` to fall before it restarts the
rasterizer.

Each beat of a sweep gives one cycle of ``mod_strobe`` a fixed number of
cycles later, and ``mod_code`` holds its value between strobes.

Scan
====

The block has nine scan chains, which are listed below. They are stitched
after placement, and their lengths are given in the run records.

=====  ===============================  ========  ==============================================
Chain  Ports                            Clock     Contents
=====  ===============================  ========  ==============================================
0..7   ``scan_in[k]``, ``scan_out[k]``  ``clk``   for chain k = 2g + j, chain j of partition g
                                                  and a balanced share of the top's ``clk``
                                                  flops
8      ``scan_in[8]``, ``scan_out[8]``  ``pclk``  the top's ``pclk`` flops
=====  ===============================  ========  ==============================================

All flops are scan flops, and each clock gate takes ``scan_en`` as its test
enable. Shift runs at 100 MHz.

Power
=====

The block has one supply pair, ``VDD`` and ``VSS``, at the ASAP7 nominal
0.7 V. The top's grid runs on M7 to M9, with M8 and M9 carrying the power, and
each partition brings its supplies out as M6 straps. The chip's bumps stand
on a 50 um pitch, and each bump over the block feeds the M9 straps through its
full 16 um pad.

The static IR drop inside the block is held to 3% per rail with all macros
active, split as 2.5% for the top and 0.5% for the partition. The drop of the
chip's grid and package comes on top of it.

The macro power is estimated in the following table. The logic power comes
from the sign-off power analysis of the workload run and is kept in the run
records.

==========================  =====  =================  =================
Macros                      Count  Each               Total
==========================  =====  =================  =================
``fakeram_256x64``          32     3 mW (estimate)    96 mW (estimate)
``fakeram_256x128``         8      5 mW (estimate)    40 mW (estimate)
All                         40                        136 mW (estimate)
==========================  =====  =================  =================

The 136 mW gives 1.76 W/mm2 over the die (estimate).

Hand-off views
==============

The Makefile builds the hand-off views from a clean checkout. They are listed
below.

==============  ============================================================  ====================
View            Content                                                       Variants
==============  ============================================================  ====================
GDS             layout of ``bif_top`` with its partitions, and of             one
                ``beam_group``
LEF             abstracts of ``bif_top`` and ``beam_group``                   one
Liberty         timing models of ``bif_top`` and ``beam_group``               SS and FF
Netlist         final Verilog netlists with scan, both levels                 one
SPEF            extracted parasitics, both levels                             slow and fast RC
SDC             constraints of both levels                                    func and shift
Reports         flat timing across both levels in all four placements, and    one
                the measured pass-buffer latency per bank and partition
==============  ============================================================  ====================

Each Liberty view is written in a session with its corner alone, from
constraints without a driving cell on the clock port, so that no arc carries
the driver's delay or another corner's figures. The timing corners are SS
(0.63 V, 100 C) for setup and hold and FF (0.77 V) for hold, both with 5% OCV.

SRAM models
===========

The kit's ``fakeram_256x128`` and ``fakeram_256x64`` are abstract macros. Their
timing comes from one typical view, which the block times with a 10% derate,
and their power is a fixed figure. Each SRAM timing and power figure in the
block's documents is therefore an estimate. The macros have no layout. The
GDS holds them as empty cells under their names, and the chip's memory
layouts must be merged in their place.

The kit's simulation model of these macros ORs each write into the old word,
and it cannot serve. RTL and netlist simulations of the block use the
project's model of both SRAMs instead. In that model a write overwrites the
word, a read returns the old word, and the output is unknown after a write or
an idle cycle. The design takes read data only in the cycle after a read.
Chip-level simulation must use the same model or one with the same behaviour.
When real memories replace the macros, their timing, power and models must be
checked again against these rules.
