===============================
Lacewing-BIF release 1.0 record
===============================

.. sectnum::

Release
=======

Release 1.0 of Lacewing-BIF is commit ``e0449a0``. The release run was one
``make signoff`` from a clean clone of that commit, which rebuilt both
levels from the sources to GDS, ran the sign-off command on both and then
the project's own checks. Both final layouts came out identical, byte for
byte in their DEF, to those of the working build of the same commit.

**The design is not signed off.** The partition gives SIGNOFF PASS. The top
gives SIGNOFF OPEN, with one DRC rule open as a fault of the sign-off
command, and two of the project's own checks fail, as listed under Closed
and open. The release run took 42 minutes and ended with ``make signoff
failed: overflow liberty-check``.

Sign-off runs
=============

The runs of the release are listed below.

=========================================  ==========  ===========================================
Run                                        Level       Verdict
=========================================  ==========  ===========================================
``signoff run signoff/beam_group.toml``    beam_group  SIGNOFF PASS, 28 checks passed
``signoff run signoff/bif_top.toml``       bif_top     SIGNOFF OPEN, 28 checks passed, drc open
``signoff run ... --release``              beam_group  SIGNOFF PASS, 28 checks passed
``signoff run ... --release``              bif_top     SIGNOFF FAIL, 28 checks passed, drc failed
=========================================  ==========  ===========================================

The release bars allow nothing open, so the top's open M4.W.3 row fails
its ``--release`` run, on the same 759 markers and nothing else. The figures
of the release run are given in the README's table of targets: setup slack
+54.2 ps in the partition and +33.6 ps at the top, hold slack +5.0 ps and
+2.7 ps, static IR drop 2.27% on VDD and 2.31% on VSS summed over both
levels. The record check of both runs passed against runs/signoff.csv.

Project checks
==============

The project's own checks of the release run are listed below.

===========================  =================================================  ========
Check                        What it holds                                      Result
===========================  =================================================  ========
make checks                  scan shift through all 11 chains of the final      pass
                             netlists, four-state reset, SLVT share
make latency-netlist         7 cycles from every bank to every partition, RTL   pass
                             and final netlists
make clock-reports           every SRAM clock lead within its window             pass
make flat-timing             flat timing, every driven net annotated, func and  pass
                             shift at SS and FF
make ir-split                drop of both levels within 3% per rail             pass
make check-floorplan         channels, pin sides, layers, scan rules            pass
make check-overflow          no global-route overflow at the top                fail
make check-nested-pads       top M4.W.3 markers only on partition SRAM bars     pass
make views                   every view built, LEF abstracts against their      pass
                             DEF
make liberty-check           Liberty views against flat timing within 10 ps     fail
===========================  =================================================  ========

Views
=====

The hand-off views of both levels and the checks that each was held to are
listed in Lacewing-BIF integration notes, Hand-off views. ``make views``
builds them from a clean checkout. None is committed.

Closed and open
===============

Closed in this release: the RTL and its testbench, constraints, the flow of
both levels to GDS, the partition's sign-off, every check of the top's
sign-off but one DRC rule, the views, the flat timing, the latency table,
the clock leads and the IR split.

The open items are listed below, as signoff/pending holds them.

========================  ================================================================
Item                      State
========================  ================================================================
top DRC, M4.W.3           759 markers, all on the supply bars of the partitions' SRAMs,
                          which the top's sign-off reads as empty cells while the
                          partition's reads them as their LEF pins; a fault of the
                          sign-off command, with make check-nested-pads standing in
top global route          1 track over the router's reserve at a channel mouth of the
                          middle band, down from 49; detailed routing is clean
top Liberty views         clock-to-output arcs of the gated egress registers 88 to 104 ps
                          under the flat timing; the partition's views agree
mutants                   five control survivors at the top and two at the partition
                          have no test, and one equivalence proof ended undecided
========================  ================================================================

Figures that rest on the kit's fakeram SRAM views (SRAM paths, macro power,
IR drop) are estimates, since those views come from an abstract model with a
single typical corner.
