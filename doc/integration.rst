===============================
Lacewing-BIF integration notes
===============================

.. sectnum::

Block
=====

Lacewing-BIF is delivered as one hard block, ``bif_top``, of 352 x 220 um.
It contains four copies of the hardened partition ``beam_group``, 40 SRAM
macros and about 116,000 placed cells, and runs on a core clock of 941 ps in
the ASAP7 PDK, or of 870 ps in its 1.15 GHz speed grade. The outline follows from a partition side of 104 um and is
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
          (870 ps at
          1.15 GHz)
``pclk``  10 ns        10 ns         setup 30 ps, hold 8 ps  north edge
========  ===========  ============  ======================  ==========

In the func mode ``scan_en`` must be low. In the shift mode ``scan_en`` is
high and both clocks run at 10 ns. The shift constraints hold the scan enable
of every scan flop at 1 and leave the ``scan_en`` port free. With the kit's
Liberty as shipped, whose clock gate has conditional clock arcs, an
OpenSTA-based timer passes no rising clock edge through a clock gate whose
test enable is a constant 1. The gates' test enables are then timed from
``scan_en``, except those of the two ``pclk`` gates of the APB bridge, whose
check would be a crossing from ``clk``. A chip-level shift mode must hold the enables in the same way,
or the registers behind the block's clock gates go untimed without a warning.
The block contains its clock tree, and the arcs of its Liberty views include
the clock insertion delay.

The insertion delay and skew of each clock at the registers of the final
layouts are listed below in ps (Lacewing-BIF clock report, run 018 of
revision 3.0). Latency is the middle of the early and late arrival at a
register's clock pin. The shift mode and both speed grades give the same
figures, since they share one layout.

==========  =====  ======  =========  ============  ========  ====
Level       Clock  Corner  Registers  Min           Mean      Skew
==========  =====  ======  =========  ============  ========  ====
bif_top     clk    SS      4,662      342.7         365.4     70.8
bif_top     clk    FF      4,662      199.0         215.5     42.0
bif_top     pclk   SS      80         142.2         144.5     6.6
bif_top     pclk   FF      80         77.4          81.9      8.8
beam_group  clk    SS      4,869      217.0         230.9     33.3
beam_group  clk    FF      4,869      126.6         136.8     24.0
==========  =====  ======  =========  ============  ========  ====

Each partition copy hangs on a tap of the top's tree, which lands the mean
latency of its registers near the mean of the top's own. The SRAMs at both
levels are clocked from an earlier net of the tree than their port
registers, except two banks of the top, which are clocked up to 22 ps
after theirs. The leads are -13.2 to 47.3 ps at FF and -22.0 to 82.1 ps at
SS, each within the window between hold at the SRAM inputs and hold at the
read registers that Lacewing-BIF design specification, SRAM clock lead
derives, by 11.1 ps or more. The windows are the same in both grades,
since hold bounds them. The SRAM figures are estimates.

Port budgets
============

Top
---

The top's port budgets are listed below. They count from the mean clock
arrival at the block's port registers, with a minimum delay of 0 ps. Each
port is timed with a ``BUFx2_ASAP7_75t_R`` driver and a 10 fF load, and the
chip must keep its paths to and from the block within these figures.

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

The figures are the specification's. Inside the block each leaves one core
cycle (941 ps) less the budget and the 30 ps setup uncertainty, which the
floorplan spends as follows.

==============  ===========  ===========================================================
Ports           Inside       Spent on
==============  ===========  ===========================================================
``rin_*`` in    299 ps       pin to the landing register in the west band, within 30 um
``rin_ready``   299 ps       register in the west band to the pin
``mod_*``       486 ps       egress register in the east band to the pin, within 60 um
``pc_*``        441 ps       pin at the north end of the center column to its register
==============  ===========  ===========================================================

``rst_n`` and ``presetn`` are asynchronous and are bounded inside the block to
one core cycle. ``rin_ready`` and the other outputs leave from registers, and
``rin_ready`` does not depend on ``rin_valid``.

Partition
---------

One set of budgets serves all four placements of ``beam_group`` in both
speed grades. They are listed below by port group and mode, from the mean
clock arrival at the partition's registers.

======================================================  =========  ======  =========  =========  ==========
Port group                                              Direction  Mode    Max delay  Min delay  Load
======================================================  =========  ======  =========  =========  ==========
``grp_data``, ``grp_valid``, ``grp_first``,             in         func    450 ps     0 ps
``grp_seam``, ``fct_gain``, ``fct_load``,
``cfg_addr``, ``cfg_wdata``, ``cfg_write``,
``cfg_read``, ``rst_n``
``code_data``, ``code_strobe``                          out        func    600 ps     0 ps       40 fF
``cfg_rdata``                                           out        func    600 ps     0 ps       10 fF
every input, ``scan_*`` included                        in         shift   5 ns       0 ps
every output, ``scan_*`` included                       out        shift   4 ns       -10 ps     as func
======================================================  =========  ======  =========  =========  ==========

The budgets follow from the period, the crossing wire and the registers at
both ends. Every partition input comes from a launch register that the top
places beside the partition's input edge (E6 of the pipeline), so the
crossing wire is short. The 450 ps input delay leaves the partition
941 - 450 - 30 = 461 ps from the pin to its input register, and gives the
top 450 ps for the launch register's clock-to-output and the few micrometres
to the pin. The outputs leave from the partition's code and read-data
registers, whose clock-to-output and output driver take well under the
311 ps (941 - 600 - 30) left inside. The 600 ps outside cover the longest
wire that the top must drive, from a west copy's code pins through the
middle band and the east channel to the east band, some 230 um with the
top's buffers. The code outputs carry 40 fF in the partition's constraints,
the channel wire of about 120 um from an east copy to the east band, so
that the partition sizes its output drivers to reach the east band without
a buffer. In shift mode the top's scan pins have 4 ns, since scan shifts
at 10 ns. ``scan_en`` fans out from its pin to every register of the top
and reaches a partition's ``scan_en`` pin up to 0.63 ns later, so the
partition's inputs have 5 ns in that mode. Its outputs hold 10 ps past the
mean clock, since the top's scan flops that take them are clocked up to
9 ps later than the partition's mean.
Revisions up to 2.0 gave every port 4 ns with a minimum of 0 ps in shift
mode, which the flat layouts did not meet at the scan pins (4.18 ns at a
scan input and 8.8 ps of hold short at a scan output in 2.0), though flat
timing passed.

The worst slack of each group in each placement, from the flat timing of
both levels, is given in section Flat timing below.

Resets
======

The two resets are listed below, with their timing in rising edges of the
domain's clock. Each is active low and asynchronous at its pin, and is
synchronized inside the block by two flops in its clock domain.

===========  ========  ==============================  ==============================  =======
Pin          Domain    Outputs in reset state from     First input taken at            Minimum
===========  ========  ==============================  ==============================  =======
``rst_n``    ``clk``   third edge after the pin falls  third edge after the pin rises  40 ns
``presetn``  ``pclk``  third edge after the pin falls  third edge after the pin rises  40 ns
===========  ========  ==============================  ==============================  =======

A pin change close to an edge can add one edge to either figure, as a
synchronizer may. A longer reset is always allowed, and the resets can be
applied alone or together. The clocks must run during a reset. ``pclk`` may
stop while no access is in progress and neither reset is applied. A core
reset clears ``ENABLE``, so the rasterizer and polygon controller must restart
at a sweep boundary before software sets it again. The full effect of each
reset is given in Lacewing-BIF interface and register map, Resets.

Operation at the ports
======================

A start request on ``pc_start`` is accepted only with ``ENABLE`` set, with no
sweep running, and 32 cycles or more after the previous accepted request.
Other requests are ignored and counted. Clearing ``ENABLE`` stops the
acceptance of requests only, and a started sweep runs to the end of its tail.
Software then waits for ``STATUS.BUSY`` to fall before it restarts the
rasterizer.

Each beat of a sweep gives one cycle of ``mod_strobe`` a fixed number of
cycles later (Lacewing-BIF interface and register map, Modulator codes),
and ``mod_code`` holds its value between strobes.

Scan
====

The block has nine scan chains, which are listed below. The top's chains
are stitched once its clock tree is built, keeping the flops of each clock
leaf together, and each partition's two chains after its placement.

=====  ===============================  ========  ===============================================  ======
Chain  Ports                            Clock     Contents                                         Flops
=====  ===============================  ========  ===============================================  ======
0..7   ``scan_in[k]``, ``scan_out[k]``  ``clk``   for chain k = 2g + j, chain j of partition g     3,017
                                                  (2,434 or 2,435 flops), then a share of the      to
                                                  top's ``clk`` flops (582 or 583)                 3,018
8      ``scan_in[8]``, ``scan_out[8]``  ``pclk``  the top's ``pclk`` flops                         80
=====  ===============================  ========  ===============================================  ======

The counts include the spare flops (section Spare cells). All flops are
scan flops (ASAP7's SDFH, whose only output is inverted, so each chain
inverts at every flop), and each clock gate takes ``scan_en`` as
its test enable. Shift runs at 100 MHz with both clocks at 10 ns. make
checks shifts a pattern through every chain of the final netlists.

Power
=====

The block has one supply pair, ``VDD`` and ``VSS``, at the ASAP7 nominal
0.7 V. Its grid is listed below. Each partition brings its supplies out as
the M6 straps of its own grid, which the top's M7 straps cross.

=====  ==========  ==================================  ==========================================
Layer  Width       Pitch                               Use
=====  ==========  ==================================  ==========================================
M1     0.018 um    one row                             rails under the cells
M2     0.018 um    one row                             rails, joined to M7 by stacks of two cuts
                                                       at every strap, or at every other strap
                                                       on rails that cross four or more
M7     0.544 um    5.4 um a net, VDD and VSS 2.7 um    straps over the whole die, meeting the
                   apart                               partitions' M6 and the banks' M4 bars
M8     1.6 um      12.5 um a net                       straps
M9     1.6 um      25 um a net                         straps and the block's supply pins
=====  ==========  ==================================  ==========================================

A stack's M4 vias stand on the M4 track nearest to its rail, and its M3 and
M5 pads reach from the rail to that track, so that each stack closes one
M4 track instead of two. On the long rails of the middle band and the
block's north and south ends, each rail meets every other strap of its
net, offset by one strap from the rails beside it. Both changes leave the
global route more room in the strap columns of the middle band.

The pads that join a macro's M4 supply bars, those of the partition's
SRAMs to its M5 straps and those of the banks to the top's M7 stacks, are
72 nm high with one row of cuts, an odd multiple of the M4 width, and lie
inside the 96 nm bar. The SRAMs have no layout in the kit and stand in
both GDS files as empty cells, so the pads are legal on their own in any
DRC that reads the block's GDS without the memory layouts, and lie inside
their bars once those are merged.

The chip's bumps stand on a 50 um pitch, and each bump over the block
feeds the M9 straps through its full 16 um pad. The sign-off configuration
lists these pads as the supply sources (signoff/bif_top.feeds.toml, written
from the floorplan by scripts/supply_feeds.tcl).

The static IR drop inside the block is held to 3% per rail with all macros
active, split as 2.5% for the top and 0.5% for the partition, because the
drops of the two levels add. The drop of the chip's grid and package comes
on top of it. The measured figures are given in the README with the run
that made them, and make ir-split sums the two levels per rail.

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

make views builds every view of both levels from a clean checkout, into
``build/beam_group`` and ``build/bif_top``. None of them is committed. They
are listed below with the make target and the check that each was held to.

==================  ==========================================  ====================================================
View                Files and target                            Checked against
==================  ==========================================  ====================================================
GDS                 ``final.gds`` (final-LEVEL)                 sign-off drc and lvs of its level, which first hold
                                                                it to the routed database
LEF abstract        ``views/LEVEL.lef`` (views-LEVEL)           scripts/lef_check.py against the final DEF: outline,
                                                                every signal pin and its layer, supply pins on M6
                                                                (partition) or M9 (top) alone, obstructions from M1
                                                                to M6 (partition) or M7 (top); the partition's also
                                                                by the top's sign-off macros check
Liberty SS, FF, TT  ``views/LEVEL_SS.lib`` and so on            make liberty-check, each arc against the flat
                    (views-LEVEL)                               timing of its level at SS and FF
Netlist             ``final.v`` (final-LEVEL)                   sign-off equivalence, gate-level benches, scan shift,
                                                                four-state reset and latency simulations
SPEF                ``final.spef`` (final-LEVEL)                sign-off parasitics check; ASAP7 has one set of
                                                                extraction rules, so one file serves every corner
SDC func, shift     ``views/LEVEL_func.sdc``,                   written back by the timer from the project's
                    ``views/LEVEL_shift.sdc`` (views-LEVEL)     constraints after the tree, with every budget as a
                                                                number; the script fails if a helper or a variable
                                                                remains
==================  ==========================================  ====================================================

Each Liberty view is written in a session with its corner alone, from
constraints without a driving cell on the clock port, so that no arc carries
the driver's delay or another corner's figures. The timing corners are SS
(0.63 V, 100 C) for setup and hold and FF (0.77 V) for hold, both with 5% OCV,
and TT for power. The top's view leaves out the path exceptions that name
internal pins, which the timer warns of, so it is tighter than the layout.

The top's abstract closes M1 to M9 over the die, so the chip reaches the
block only through its signal pins and the M9 supply straps. Its signal pins
lie on the edges listed in section Pins.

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

Flat timing
===========

The top of revision 3.1 was timed flat with the final netlists and
extracted parasitics of both levels, each partition copy under its own
instance path, in func and shift at SS and FF, once a grade, by make
flat-timing in the release run. The full reports, the worst path of each
class and the worst slack through each partition port group and placement
are in the two flat-timing records of the release run, one a grade, and
every class passes in both. The worst figures are listed below
in ps, beside those of revision 3.0.

==============================  ==========  ==========  ==========  ==========
Figure                          3.1, 941    3.1, 870    3.0, 941    3.0, 870
==============================  ==========  ==========  ==========  ==========
setup at SS, all paths          +73.6       +2.6        +85.7       +14.7
setup at SS, ingress            +73.6       +2.6        +88.8       +17.8
hold at FF, all paths           +5.0        +5.0        +5.8        +5.8
==============================  ==========  ==========  ==========  ==========

In 3.1 the worst setup path at 870 ps is an ingress input: the top's ECO
stage gives each ``rin_*`` bit hold delay until sign-off's count at FF
reaches 8 ps, which sign-off's own timing of the ingress leaves at +16.1
ps of setup, and flat timing counts the port budgets from the mean of every
register, the partitions' included, 14 to 15 ps later. The worst hold path
is a top scan path. make partition-budgets times the same layouts and
gives, for each copy and port group, the part of each partition budget
that the top takes. Every budget holds in all four placements in both
grades, with the smallest margin at the partition's data output hold in
func (4.2 ps, ``code_data`` of ``u_group2``). The top puts a delay cell
after each partition scan output, which keeps the top's share of the
shift hold budget (-10 ps) at every scan output.

Registers
=========

The register map, with each register's offset, fields, reset value and
access, is given in Lacewing-BIF interface and register map, Registers.
Registers are reached over the APB port, and the partitions' beam gains,
staggers and seam lanes through the top's configuration bus at offsets
0x400 and up.

Pass-buffer latency
===================

The second-pass shares reach every partition's input register 7 cycles
after the column address leaves the sequencer, from each of the 8 banks
alike. The measured table per bank and partition, on the RTL and on the
final netlists of both levels, is Lacewing-BIF pass-buffer latency, which
make latency-netlist writes and which fails on any pair above 7 cycles.

Spare cells
===========

From revision 2.0 both levels carry spare cells, so that a later change of
function can be made in the metal layers alone. The partition has 24 spare
groups and the top 16. Spares serve no function until a fix uses them, and
they are counted apart from the design's cells in every size figure.

Spare group
-----------

Each group holds the cells listed below, in LVT, the main threshold flavour
of both levels, and in sizes that synthesis uses. A group takes about
1.55 um2, so the 24 groups of a partition add about 0.7 points of
utilization within the 1.1 outline.

==============  ======  ==========================================
Cell            Count   Use in a fix
==============  ======  ==========================================
``INVx2``       2       inverted output, polarity
``BUFx4``       2       wire or fanout buffer
``NAND2x1``     2       enable mux, decode
``NOR2x1``      2       enable mux, decode
``AOI22x1``     1       two-input mux with inversion
``OAI22x1``     1       two-input mux with inversion
``XOR2x1``      1       compare, invert under control
``SDFHx1``      1       one register bit, in scan
``TIELOx1``     1       ties every spare input of the group
==============  ======  ==========================================

Every input of a combinational spare is tied low by its group's tie cell,
its output stays unconnected, and it is marked dont_touch, so that repair
and resizing leave it alone. The spare flop's D is tied low as well. Its
clock comes from the clock of the unit that it serves, before the tree is
built, so the tree hangs it on an ungated leaf near it, and its SE takes
the scan enable. It is stitched into the nearest chain of that clock like
any other flop, so a flop taken into use keeps its place in scan and its
chain stays within one clock domain. The flops stay free of dont_touch,
which the tree builder refuses on a sink.

Placement
---------

A scripted step after global placement finds each group's place from the
placed cells of the unit that it serves. A group stands at the unit's cell
nearest to the centre of those cells, or of their part when a unit has
several groups, and the legalizer then places its cells in the free sites
around that point. The groups of each level are listed below.

==============  ======  ================================================  ==========
Level           Groups  Served unit                                       Clock
==============  ======  ================================================  ==========
``beam_group``  8       gain stage of each beam (``g_gain``)              ``clk``
``beam_group``  8       each seam-blend lane                              ``clk``
``beam_group``  8       coverage of the rest of the logic, each at the    ``clk``
                        logic cell farthest from every group so far
``bif_top``     2       register block                                    ``clk``
``bif_top``     1       APB bridge                                        ``pclk``
``bif_top``     1       sweep sequencer                                   ``clk``
``bif_top``     3       pass splitter and crossbar                        ``clk``
``bif_top``     2       ingress band                                      ``clk``
``bif_top``     2       egress band                                       ``clk``
``bif_top``     1       facet gain table                                  ``clk``
``bif_top``     4       one in each bank pin channel, as a member of      ``clk``
                        that channel's placement region
==============  ======  ================================================  ==========

The pin channels take bank cells only, so a group there joins the
channel's region, or the legalizer would move it out. Every part of the
partition's logic is to have a group within about 25 um, and every top unit
within about 40 um. The step writes the spare list (cell, kind, group, unit
and place) beside each level's layout, and make check-spares measures these
distances on the final layouts.

Scan chains with spares
-----------------------

The spare flops add 24 flops to each partition, 12 to each of its chains,
and 16 to the top, one of them on ``pclk``. Seen flat, the chains gain 112
flops, about 14 in each of the eight core chains and one in the
register-port chain. The chain table of revision 2.0 is listed below as
planned. The final netlists have the lengths of the table in section Scan,
and the spare flops of each chain are given in the run record of revision
2.0.

=====  ========  ==========================================  ======================
Chain  Clock     Contents                                    Flops, planned
=====  ========  ==========================================  ======================
0..7   ``clk``   partition chain (2,434 or 2,435 flops with  about 3,017
                 12 spares), then a share of the top's
                 ``clk`` flops with their 15 spares
8      ``pclk``  the top's ``pclk`` flops and the APB        80
                 bridge's spare flop
=====  ========  ==========================================  ======================

Use in a fix
------------

A fix takes a group's cells by metal alone. It clears the dont_touch mark of
the spares that it takes and of the group's tie net, since the database
refuses to reconnect a marked cell, cuts the spares' tie connections, joins
their inputs and outputs to the nets of the fix, and keeps the base layers,
ports, pins and outline of revision 2.0. A taken flop keeps its clock, its
scan enable and its place in the chain, and only its D pin moves. No cell can
be added, so a fix has no hold buffer, and a net that it reads is best taken
from the copy of the signal, after buffers or inverters, that passes
nearest the group. The trial fix of the run record of revision 2.0 took six
cells of one group at the register block in this way.
