======================================================
Run 016: revision 2.0, both levels with spare cells
======================================================

Revision 2.0 carries the full-scale flags of 1.2 in its RTL and lays out
both levels again from the RTL with spare cells, on the floorplans, pins,
grids, clock structure and constraints of 1.1, as planned in Lacewing-BIF
integration notes, Spare cells. The figures below come from the working
build, whose layouts the stage scripts of commit ``a6705cc`` made (they have
not changed since), and from its sign-off runs; the release run repeated
them (see the release record).

Spare placement
===============

The spare stage runs in each level's placement after global placement and
before the scan chains are stitched. Its first version took each group's
place at the unit's cell nearest the centre of the unit's cells, as global
placement had left them. make check-spares on the first final layouts
failed at both levels::

   FAIL group g15 of lane[7] lies 6.3 um from the unit's nearest cell (limit 5 um)
   FAIL group g04 moved 19.6 um from its listed place (limit 10 um)
   FAIL group g08 moved 47.7 um from its listed place (limit 10 um)
   FAIL group g09 moved 32.9 um from its listed place (limit 10 um)

Global placement leaves some cells in the plain channels between the
partitions, which have no rows, and some top cells inside a bank pin
channel's region, which takes bank cells only. The ingress and egress
groups g08 and g09 stood in the channels and the splitter group g04 in the
region of channel 0, so the legalizer moved them to the nearest rows. Group
g15 stood beside a clock gate of its lane, which the tree moved 10 um. The
stage now takes a place only on a row, outside every region but the
group's own, and never at a clock gate. After that every group moved at
most 1.9 um in legalization and the check passed at both levels.

Scan net name
=============

The first flat timing of the 2.0 layouts failed to read the top's
parasitics, and the top's sign-off equivalence failed at one SRAM input::

   FLAT TIMING FAIL
     func SS: parasitics reader: Warning 1651: build/bif_top/final.spef line 742094, u_group0 not connected to net _02836_.
   FAIL  equiv        5 of 6 items passed, 290 s
           fail macros: 1 of 1556 macro inputs differ from the synthesised netlist: u_pass_buffer.gen_bank[2].u_bank.u_sram.u_macro/wd_in[33]

Chain 1 runs from ``u_group0/scan_out[1]`` through top flops to the port
``scan_out[1]``. In the 2.0 netlist the partition's exit net still had the
port's name, ``scan_out[1]``, after stitching had moved the port to the
chain's last flop, whose output also drives an inverter to ``wd_in[33]`` of
bank 2. Read by name, the exit net and the port's net became one. In 1.1 a
repair buffer had given the exit net another name. Stitching now renames
such a net (``scan_out_1_chain``), and both checks passed on the next
layout, which differs only in that name.

Spare cells
===========

The spare cells of both levels are listed below by kind. Every group has
the 13 cells of the plan, all LVT.

==============  ==========  ======================  =======================
Cell            In a group  ``beam_group``, 24      ``bif_top``, 16 groups
                            groups
==============  ==========  ======================  =======================
``INVx2``       2           48                      32
``BUFx4``       2           48                      32
``NAND2x1``     2           48                      32
``NOR2x1``      2           48                      32
``AOI22x1``     1           24                      16
``OAI22x1``     1           24                      16
``XOR2x1``      1           24                      16
``SDFHx1``      1           24                      16, one on ``pclk``
``TIELOx1``     1           24                      16
All             13          312                     208
==============  ==========  ======================  =======================

Seen flat, the block holds 4 x 312 + 208 = 1,456 spare cells, 112 of them
flops. Their sizes and utilization are listed below. Utilization counts
cell area over the core area less the macros.

=================================  ==============  ==============
Figure                             ``beam_group``  ``bif_top``
=================================  ==============  ==============
placed cells, 2.0 with spares      18,785          17,797
placed cells, 2.0 without spares   18,473          17,589
placed cells, 1.2                  18,492          17,965
spare cell area                    37.1 um2        24.7 um2
utilization, 2.0 with spares       59.6%           12.9%
utilization, 2.0 without spares    58.9%           12.8%
utilization, 1.2                   58.9%           12.9%
=================================  ==============  ==============

The partition's spares take 0.71 points of utilization, as the plan
expected. The top's 17,589 cells without spares are 376 fewer than the
ECO'd top of 1.2, whose ECO had added 315 cells with 57 buffers, since the
flags were now placed and repaired with the rest of the logic.

Scan chains
===========

The chains of the final netlists are listed below, as traced by the scan
shift check, which shifted a pattern through each of them.

=====  ========  ======  ============  ==================================
Chain  Clock     Flops   Spare flops   Contents
=====  ========  ======  ============  ==================================
0      ``clk``   3,017   10            partition chain 0 of ``u_group0``
1      ``clk``   3,017   16            partition chain 1 of ``u_group0``
2      ``clk``   3,017   14            partition chain 0 of ``u_group1``
3      ``clk``   3,018   16            partition chain 1 of ``u_group1``
4      ``clk``   3,017   14            partition chain 0 of ``u_group2``
5      ``clk``   3,017   16            partition chain 1 of ``u_group2``
6      ``clk``   3,017   10            partition chain 0 of ``u_group3``
7      ``clk``   3,018   15            partition chain 1 of ``u_group3``
8      ``pclk``  80      1             the APB bridge's spare among the
                                       top's ``pclk`` flops
=====  ========  ======  ============  ==================================

The partition's chains hold 2,434 and 2,435 flops, with 10 and 14 spares,
which stitching by location gave. The core chains gain 10 to 16 spare
flops, about 14 as the plan expected, and chain 8 holds
``spare_g02_flop``.

Distance to the spares
======================

make check-spares measured the final layouts. In the partition every one
of its 18,473 logic cells lies within 19.1 um of a group (limit 25 um). Each
gain stage has its own group within 2.1 um of its centre and 1.2 um of its
nearest cell, and each seam-blend lane its own within 5.8 um of its centre
and 1.9 um of its nearest cell. At the top the distance from each unit's
centre to the nearest group and the 90th percentile and maximum over the
unit's cells are listed below in um.

=====================  ======  ======  =====  =====
Unit                   Groups  Centre  P90    Max
=====================  ======  ======  =====  =====
register block         2       14.4    11.2   22.9
APB bridge             1       16.4    14.3   23.4
sweep sequencer        1       10.6    14.3   27.1
splitter and crossbar  3       9.0     37.0   55.4
ingress band           2       15.0    30.9   40.3
egress band            2       30.0    24.6   49.2
facet gain table       1       1.7     20.2   25.2
bank pin channel 0     1       1.0     34.7   47.0
bank pin channel 1     1       2.9     34.7   47.0
bank pin channel 2     1       5.7     30.6   35.2
bank pin channel 3     1       5.5     24.1   28.8
=====================  ======  ======  =====  =====

Each channel's group lies inside its region and is a member of it. The
splitter and crossbar, 1,649 cells spread over the middle band, and the
south channels, 83 um long, have cells up to 47 to 55 um from a group. The
egress band's centre falls in the east channel, 30 um from its groups. The
pictures below mark the spares in red.

.. image:: ../doc/images/beam_group_spares.png

.. image:: ../doc/images/bif_top_spares.png

Sign-off
========

The sign-off figures of revision 2.0 are listed below beside those of
release 1.2, whose top was the ECO'd top on the 1.1 partition. Setup and
hold come from the sign-off runs, flat timing from make flat-timing, with
both levels' final netlists and parasitics, and the drops from the release
run, in which both levels were signed off in one build.

==============================  ==============  ==============
Figure                          Revision 2.0    Release 1.2
==============================  ==============  ==============
partition setup at SS (ps)      +66.6           +50.3
partition hold (ps)             +6.2            +5.8
top setup at SS (ps)            +49.3           +40.1
top hold (ps)                   +4.4            +6.0
flat setup at SS (ps)           +37.7           +28.9
flat hold (ps)                  +5.6            +3.1
partition power (mW)            52.0            52.0
partition IR drop, VDD and VSS  0.40%, 0.18%    0.26%, 0.23%
top IR drop, VDD and VSS        1.81%, 2.06%    1.79%, 2.06%
top power with partitions (mW)  278.9           279.2
SLVT share, partition and top   2.3% and 5.0%   3.0% and 1.8%
==============================  ==============  ==============

In the working build the partition's run gave SIGNOFF PASS. The top's run
passed every check of the design and layout and failed two of the
project's::

   FAIL  levels       0 of 1 items passed, 0 s
           fail beam_group: no run of its own has judged this GDS
   FAIL  record       13 of 16 items passed, 0 s
           fail power_mw: 70.987, recorded as 279.15 (within 5.58)

The partition had been rebuilt after its run, identical in its DEF, with a
new GDS, so the top counted the partitions without their power. After a new
run of the partition the top's figures were recorded with ``--record``
(278.9 mW), and the trial's run on the same build passed ``levels``. The
release run signs off both levels in one build.

No figure fell by more than 5 ps. The top's hold fell by 1.6 ps, to
+4.4 ps. The partition's VDD drop rose from 0.26% to 0.40% (limit 0.5%);
its worst point is now a trunk buffer of the clock tree,
``clkbuf_1_0__f_clk`` at (35.3, 69.9) um, with 2.79 mV, where it was a leaf
buffer in 1.2. The partition's power is unchanged, and the drop was not
traced further. Summed with the top's, the drop is 2.21% and 2.24%, within
the 3% of the specification. The top's SLVT share
rose from 1.8% to 5.0%, within the 32% of the specification, because the
flags and their read path were now repaired with the rest of the top; the
cells that changed Vt were not traced one by one.

Trial fix on the spares
=======================

Before the release, a fix was made on a copy of the routed 2.0 top to show
that the spares serve. It adds a ``HOLD`` bit to ``CTRL`` (bit 1), written
with ``ENABLE`` and cleared by a core reset, which holds off start requests
so that they are ignored and counted. Its RTL change is a patch on a copy
(``trial/rtl.patch``); ``HOLD`` is not read back, so the read path stays as
it is. The edit (``flow/bif_top_trial``) finds by query the register of
``ENABLE`` and the one load of its output that reaches the sequencer's
acceptance and not the read path, the enable of the commit clock gate, the
write data bit and the core reset on the copies of their nets nearest the
group, and the register block's group nearest the cells of the fix, g01,
6.7 um from them. It takes six of the group's 13 cells, listed below.

==================  ==============================================
Spare               Use
==================  ==============================================
``nand2_1``         not (write data bit and reset released)
``inv_0``           not (commit enable)
``aoi22_0``         next state: enable ? data : ``HOLD``
``flop``            ``HOLD``, D moved from the tie net
``inv_1``           ``ENABLE`` from its register's inverted output
``nand2_0``         not (``ENABLE`` and not ``HOLD``), to the
                    acceptance in place of not ``ENABLE``
==================  ==============================================

The edit changed 12 pin connections on 11 nets, of which five were new.
Their wires were removed, the incremental global route wrote no congestion
report, which it writes only when a gcell edge is over capacity, and
detailed routing of those nets ended with 0 violations and 0 antenna
violations. The touched nets' wire grew from 78.9 to 107.8 um, the longest
the write data bit's net (32.4 to 40.1 um). No cell was added or moved, so
nothing could be repaired, and none was needed: on the routed wires the
``HOLD`` register has 527.0 ps of setup at SS and 29.9 ps of hold at FF,
and the acceptance path 275.5 and 63.2 ps.

The trial's sign-off configuration (``signoff/bif_top_trial.toml``)
includes the top's limits unchanged, keeps base layers, ports, pins, pin
order and outline against the 2.0 final DEF, and takes the synthesis of the
patched RTL as ``files.synth``. Its lines are these::

   PASS  frozen       5 of 5 items passed, 148 s
           base_layers, ports, pins, pin_order, outline: 0 changes each
           cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0,
           nets_rerouted 11
   PASS  equiv        6 of 6 items passed, 149 s
           4742 of 4742 registers' next states proved equal to the
           synthesised netlist; 1556 of 1556 macro inputs proved equal
           note: compared only with scan_en = 0
   PASS  routing      6 of 6 items passed, 414 s
           0 of 19930 signal nets open; 0 violations; 0 shorts
   PASS  drc          3 of 3 items passed, 1518 s
           0 wires, vias or pins of the database are missing from the GDS;
           0 cells differ between the GDS and the database; drc_violations 0
           note: the deck ran on 159 of the die's 792 windows
   SIGNOFF PASS bif_top_trial: 30 passed; not applicable: antenna, rebuilt, faults, record

The 11 rerouted nets are exactly those that the edit touched; the router
moved no neighbour. The ``HOLD`` register is proved against
``u_reg_block.hold`` of the patched RTL although its cell keeps the spare's
name. The trial's testbench runs, the twelve of 2.0 on the patched RTL and
on the trial's netlist, passed. The register test writes ``CTRL`` with bit
1 set and clears it again three writes later. Setup and hold
of the trial's top are +48.0 and +4.4 ps, against +49.3 and +4.4 ps of the
2.0 top.

The trial showed that a fix of one register and its enable logic takes
about half a group, so the plan's 13 cells leave room for a second bit or
a decode term. It also showed two things that a fix must do, which the
integration notes now state: clear the dont_touch mark of the spares and of
the tie net before reconnecting them, and take its inputs from the nearest
copy of a signal, since it cannot add a buffer. Nothing in the spare plan
was changed.

.. image:: ../doc/images/bif_top_trial_spares.png

Left unchecked
==============

* A unit of the top is measured by its centre. Cells of the splitter and
  crossbar, of the egress band and of the south pin channels lie 47 to
  55 um from the nearest group.
* The spare check reads the list's clock column and that each spare flop's
  clock pin is on a clock net, not which clock reaches it. The ``pclk``
  spare is seen on chain 8 by the scan trace.
* The trial's ``HOLD`` bit has no test of its own. The testbench of 2.0
  sets it only in its register test, and no run checks that a request is
  held off.
