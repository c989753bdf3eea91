===========================
Lacewing-BIF release record
===========================

.. sectnum::

After release 3.2
=================

Commit ``dc633d9`` adds the register-reset bench (``tests/register_reset``),
which checks every register of the top against its reset value after each
reset, and its bad inputs (run 021). No RTL, constraint, flow or layout
file changed. It is not a release: the design, its views and every figure
of release 3.2 stand.

One ``make signoff`` from a clean clone of that commit rebuilt both levels,
with final DEFs and netlists identical byte for byte to those of the 3.2
release run, and took 113 minutes. It ended with ``make signoff: every step
of revision 3.2 passed``, the new steps ``make register-reset``, ``make
register-reset-fault`` and the third case of ``make bench-faults``
included.

================================================  ===============  ======================================
Run                                               Configuration    Verdict
================================================  ===============  ======================================
``signoff run signoff/beam_group.toml``           beam_group       SIGNOFF PASS, 28 checks passed
``signoff run signoff/beam_group_1150.toml``      beam_group_1150  SIGNOFF PASS, 28 checks passed
``signoff run signoff/bif_top.toml``              bif_top          SIGNOFF PASS, 29 checks passed
``signoff run signoff/bif_top_1150.toml``         bif_top_1150     SIGNOFF PASS, 29 checks passed
================================================  ===============  ======================================

With the register-reset bench counted, the top's coverage stayed at 99.4%
of lines and 99.1% of branches and its mutants at 29 of 30 and 15 of 20 in
both grades.

``signoff run --release`` then ran on that clone's build for the two
configurations that changed, ``bif_top`` and ``bif_top_1150``, which now
list the register-reset bench: SIGNOFF PASS at both, 29 checks each, with
the lock not applicable in a clone, which holds no copy of the locked
files. The partitions' configurations did not change and were not run
with ``--release`` again.

Release 3.2
===========

Release 3.2 of Lacewing-BIF is commit ``8469f87``. It mends the shift
constraints of both levels and both grades and adds the register-clock
check. RTL, testbench, layouts, func constraints, views other than the
shift SDC, and every limit are those of 3.1. No flow or RTL file changed,
and the layout's recorded figures (cells, area, wire length, power) equal
those of release 3.1.

The 3.1 shift constraints held ``scan_en`` at 1 on its port. With the
kit's Liberty, whose clock gate has conditional clock arcs, OpenSTA then
passes no rising edge through any clock gate, so a chip team timing scan
with the handed-off shift SDC would have left every register behind a
gate untimed. The sign-off command reads its own copy of the sequential
Liberty, without that condition, and had timed those registers. The 3.2
constraints hold the enable of every scan flop instead, and time the
gates' test enables from ``scan_en``, but for the two ``pclk`` gates of
the APB bridge. The partition's shift input budget is 5 ns, since
``scan_en`` reaches the partitions' pins up to 4.63 ns after the top's
mean clock. The change is described in run 020.

The release run was one ``make signoff`` from a clean clone of that commit.
It rebuilt both levels from the sources to GDS, signed off all four
configurations on that one build and ran every project check, the
clock-dependent ones once a grade. Both final DEFs and netlists came out
identical, byte for byte, to those of the working build of run 020. The
run took 154 minutes and ended with ``make signoff: every step of
revision 3.2 passed``. **The design is signed off in both grades**:
SIGNOFF PASS at all four configurations, every project check passed, and
signoff/pending is empty.

Sign-off runs
-------------

================================================  ===============  ======================================
Run                                               Configuration    Verdict
================================================  ===============  ======================================
``signoff run signoff/beam_group.toml``           beam_group       SIGNOFF PASS, 28 checks passed
``signoff run signoff/beam_group_1150.toml``      beam_group_1150  SIGNOFF PASS, 28 checks passed
``signoff run signoff/bif_top.toml``              bif_top          SIGNOFF PASS, 29 checks passed
``signoff run signoff/bif_top_1150.toml``         bif_top_1150     SIGNOFF PASS, 29 checks passed
================================================  ===============  ======================================

``signoff run --release`` ran on the working build of run 020, whose DEFs
and netlists equal the release run's, after the release run: SIGNOFF PASS
at ``beam_group`` (29 checks, the lock included), ``beam_group_1150``
(29), ``bif_top`` (30) and ``bif_top_1150`` (30). The lock check is not
applicable in a clean clone, which holds no copy of the locked limits.

The figures that changed are listed below beside those of release 3.1;
every other figure of the 3.1 record holds unchanged (release run of
3.2).

=====================================  ================  ================  ================  ================
Figure                                 3.1, 941 ps       3.1, 870 ps       3.2, 941 ps       3.2, 870 ps
=====================================  ================  ================  ================  ================
partition shift setup at SS (ps)       +5,183.3          +5,183.3          +3,965.1          +3,965.1
top shift setup at SS (ps)             +218.8            +147.8            +218.8            +147.8
shift hold at FF, partition, top (ps)  +5.7, +3.6        +5.7, +3.6        +5.7, +3.6        +5.7, +3.6
registers with a rising edge in        465, 392          465, 392          4,877, 4,754      4,877, 4,754
shift, partition, top
timed endpoints, partition, top        21,192, 22,870    the same          21,383, 22,936    the same
top exceptions                         14                14                15                15
=====================================  ================  ================  ================  ================

The register counts are those of the register-clock check, with the kit's
Liberty, out of 4,877 and 4,754. The 3.1 shift figures were measured on
the same layout with the 3.1 constraints (run 020). The shift setup of the
partition is now that of ``scan_en`` at a clock gate's test enable; the
top's worst shift setup and both levels' worst shift hold are on paths
that the 3.1 constraints timed too. No ECO or metal change was made, so
none was set aside.

Project checks
--------------

Every project check of the release run passed, those of 3.1 and the two
added: ``make check-register-clocks`` in each grade, and ``make
register-clocks-fault``, which must see that check fail with ``scan_en``
held at its port. The records that the checks wrote (the clock reports,
the latency tables and the flat-timing summaries of both grades) name
commit ``8469f87`` and were published with make records.

Closed and open
---------------

Closed in this release: the shift constraints, which now give every
register of both levels a rising clock edge in OpenSTA with the kit's
Liberty, and time the clock gates' test enables. Open, as listed in the
README: the test enables of the APB bridge's two ``pclk`` gates, which
shift does not time, the top's ``scan_en`` tree, which no timing sizes,
and the items of 3.1.

Release 3.1
===========

Release 3.1 of Lacewing-BIF is commit ``7c88403``. It closes the top's
one-track global-route overflow of release 3.0 at its cause and raises the
ingress hold at FF as sign-off counts it. RTL, testbench, function,
floorplans, outlines, pins, macros, grids, spare plan, modes, clocks, port
budgets, both grades' limits and the router's reserve of 0.25 are those of
3.0, and so is the partition's layout.

The release run was one ``make signoff`` from a clean clone of that commit.
It rebuilt both levels from the sources to GDS, signed off all four
configurations on that one build and ran every project check, the
clock-dependent ones once a grade. Both final DEFs and netlists came out identical, byte for byte, to those of the working build of run 019, the partition's DEF also to that of release 3.0, and the run left the clone's checkout as it was. The run took 142 minutes
and ended with ``make signoff: every step of revision 3.1 passed``. **The
design is signed off in both grades**: SIGNOFF PASS at all four
configurations, every project check passed, and signoff/pending is empty.

Sign-off runs
-------------

================================================  ===============  ======================================
Run                                               Configuration    Verdict
================================================  ===============  ======================================
``signoff run signoff/beam_group.toml``           beam_group       SIGNOFF PASS, 28 checks passed
``signoff run signoff/beam_group_1150.toml``      beam_group_1150  SIGNOFF PASS, 28 checks passed
``signoff run signoff/bif_top.toml``              bif_top          SIGNOFF PASS, 29 checks passed
``signoff run signoff/bif_top_1150.toml``         bif_top_1150     SIGNOFF PASS, 29 checks passed
================================================  ===============  ======================================

``signoff run --release`` ran on the working build of run 019, whose DEFs and netlists equal the release run's, after the release run: SIGNOFF PASS at ``beam_group`` (29 checks, the lock included), ``beam_group_1150`` (29) and ``bif_top`` (30), and at ``bif_top_1150`` (30). The lock check is not applicable in a clean clone,
which holds no copy of the locked limits.

Change
------

The change is described in run 019.

* Egress placement: after global placement, the top's place stage moves
  every east pin's register that lies west of the egress band, with its
  output buffer, to the band at its pin's height (29 registers). The tree
  builder then keeps all four egress code gates and their double-spaced
  root trunks in the band, where in 3.0 two trunks ran down the band's
  west column to the channel mouth and took 28 tracks of 27 there.
* Ingress: the top's ECO stage extracts the routed top in OpenROAD, as
  sign-off does, and its port sessions and its round time the ports on
  that; each ingress bit under 9 ps of hold at FF climbs a ladder of
  buffers and hold cells on its own path while its setup in those sessions
  keeps 15.5 ps. The layout tool's own extraction had given the ingress
  registers' clock 10.6 ps less delay at FF than sign-off's.
* Scan: a delay cell before each partition scan output's loads at the top
  keeps the top's share of the shift hold budget (-10 ps).

The figures of the release run are listed below beside those of release
3.0.

=================================  ================  ================  ================  ================
Figure                             3.0, 941 ps       3.0, 870 ps       3.1, 941 ps       3.1, 870 ps
=================================  ================  ================  ================  ================
partition setup, hold (ps)         +90.3, +5.7       +19.3, +5.7       +90.3, +5.7       +19.3, +5.7
top setup, hold (ps)               +107.6, +2.2      +36.6, +2.2       +87.1, +3.6       +16.1, +3.6
flat setup, hold (ps)              +85.7, +5.8       +14.7, +5.8       +73.6, +5.0       +2.6, +5.0
ingress setup, hold at FF (ps)     --                +36.6, +2.2       --                +16.1, +8.3
top global route overflow          1, 1              the same          0, 0              the same
partition power (mW)               52.0              54.1              52.0              54.1
top power with partitions (mW)     279.0             289.6             279.3             289.9
partition IR drop, VDD, VSS        0.19%, 0.21%      0.20%, 0.22%      0.19%, 0.21%      0.20%, 0.22%
top IR drop, VDD, VSS              1.83%, 2.06%      1.91%, 2.14%      1.79%, 2.06%      1.86%, 2.14%
summed IR drop, VDD, VSS           2.02%, 2.26%      2.11%, 2.36%      1.98%, 2.26%      2.05%, 2.36%
placed cells, partition, top       19,101, 18,380    the same          19,101, 18,309    the same
SLVT share, partition, top         3.8%, 6.0%        the same          3.8%, 5.8%        the same
utilization at placement           56.0%             the same          56.0%             the same
=================================  ================  ================  ================  ================

The ingress row gives sign-off's worst setup of an ``rin_*`` path at SS
and the worst hold at FF of those paths as the port sessions count them on
sign-off's extraction (sign-off's hold report lists no ``rin_*`` path among
its five worst).

Project checks
--------------

Every project check of the release run passed; those marked "each grade"
ran once at 941 ps and once at 870 ps.

===========================  =================================================  ========
Check                        What it holds                                      Result
===========================  =================================================  ========
make rtl-release-2.0         ``rtl/`` equal to that of release 2.0              pass
make flag-proof              the flag rule on the register block, and three     pass
                             bad inputs that fail
make mutant-window,          top 109 and top 97 proved equal under the          pass
mutant-bridge                interface's rules, and their bad inputs fail
make bench-faults            the testbench's checks fail on their bad copies    pass
make checks                  scan shift through all 11 chains, four-state       pass
                             reset on the RTL and the final netlists, SLVT
make latency-netlist,        7 cycles from every bank to every partition, RTL   pass
each grade                   and final netlists
make clock-reports,          every SRAM clock lead within its window            pass
each grade
make flat-timing,            flat timing with the four partitions, every        pass
each grade                   driven net annotated
make partition-budgets,      every partition budget in all four placements,     pass
each grade                   and its bad inputs fail
ir_split.py, each grade      drop of both levels within 3% per rail             pass
check_floorplan.tcl          utilization, channels, pin sides, layers, scan     pass
make check-overflow          no global-route overflow at either level           pass
make check-spares            spares of both levels against the plan, and its    pass
                             bad inputs fail
make views                   both LEF abstracts against their DEFs              pass
make liberty-check           both levels' Liberty views against flat timing     pass
                             within 10 ps
===========================  =================================================  ========

The records that these checks wrote (the clock reports, the latency tables
and the flat-timing summaries of both grades) name commit ``7c88403`` and
were published with make records.

Closed and open
---------------

Closed in this release: the top's global-route overflow (0 at the first
route and after repair), the ingress hold at FF in sign-off's count (at
least +8 ps, from +2.2 ps), and with them every item of release 3.0's
pending list. Open, as listed in the README: the thin margins of the 870 ps
grade (flat ingress setup +2.6 ps, sign-off's worst top hold +3.6 ps on a
top internal path), the flow's own timing of the top on the layout tool's
extraction, which reads the ingress short of setup where sign-off and flat
timing pass it, the traced edge of the egress band at its capacity, and
the items of 3.0 that did not concern these (mutant survivors, equivalence
by random simulation, the spare distance measure, the trial fix not
rebuilt, the lock check in a clean clone).

Release 3.0
===========

Release 3.0 of Lacewing-BIF is commit ``625414d``. It adds a 1.15 GHz
speed grade to the design of release 2.0: one layout, closed with ``clk``
at 870 ps, signed off at 941 ps under ``beam_group`` and ``bif_top`` with
the specification's limits, and at 870 ps under ``beam_group_1150`` and
``bif_top_1150`` with the grade's. The RTL, model, testbench, floorplans,
pins, grids, spare plan, modes and clock names are those of 2.0, following
review cases DR-23 and DR-24.

The release run was one ``make signoff`` from a clean clone of that commit.
It rebuilt both levels from the sources to GDS, signed off all four
configurations on that one build, and ran every project check, the
clock-dependent ones once a grade. Both final DEFs and netlists came out identical, byte for byte,
to those of the working build of run 018, and the run left the clone's
checkout as it was.

**All four configurations give SIGNOFF PASS, and the design is not
signed off**, because one project check fails: the top's global route ends
one track over the router's reserve on one gcell edge (make
check-overflow). The release run took 141 minutes and ended with ``make
signoff failed: overflow``. Every other project check passed in both
grades.

Sign-off runs
-------------

The runs of the release are listed below.

================================================  ===============  ======================================
Run                                               Configuration    Verdict
================================================  ===============  ======================================
``signoff run signoff/beam_group.toml``           beam_group       SIGNOFF PASS, 28 checks passed
``signoff run signoff/beam_group_1150.toml``      beam_group_1150  SIGNOFF PASS, 28 checks passed
``signoff run signoff/bif_top.toml``              bif_top          SIGNOFF PASS, 29 checks passed
``signoff run signoff/bif_top_1150.toml``         bif_top_1150     SIGNOFF PASS, 29 checks passed
================================================  ===============  ======================================

A first release run, of commit ``8cc3ae2``, was stopped after its top
failed the record check at 941 ps: with the partition's runs of both grades
on one GDS under ``build/signoff``, the top took the power of the 870 ps
run, 287.4 mW against the 279.0 mW recorded. The top's base-grade
configuration now names its partition's run, and the release commit is the
next one. The lock check is not applicable in a clean clone, which holds no
copy of the locked limits.

``signoff run --release`` ran on the working build of run 018, whose
DEFs and netlists equal the release run's, after the release run's own
sign-offs: SIGNOFF PASS at ``beam_group`` (29 checks, the lock included),
``beam_group_1150`` (29) and ``bif_top`` (30), and at ``bif_top_1150``
(30).

Change
------

The change is described in runs 017 and 018 and in the documents.

* Grade: constraints of both levels and modes at 870 ps (period, one-cycle
  crossing bound, scan pins at 40% in func), design files and sign-off
  configurations of the grade, the partition's budgets judged on the flat
  layout in all four placements, and every clock-dependent check run once
  a grade.
* Layout: synthesis and every stage at 870 ps. The top's ECO trims hold
  cells off the ingress inputs against each bit's hold at FF, with its
  port sessions reading the constraints on the extracted layout. The
  partition's tree stage keeps clock buffers off the dead ends of the
  channel rails.
* Budgets: the partition's shift budgets follow the top, 4.5 ns at its
  inputs and a minimum of -10 ps at its outputs. The functional budgets
  and every external budget are those of 2.0.

The figures of the release run are listed below beside those of release
2.0.

=================================  ================  ================  ================
Figure                             2.0, 941 ps       3.0, 941 ps       3.0, 870 ps
=================================  ================  ================  ================
partition setup, hold (ps)         +66.6, +6.2       +90.3, +5.7       +19.3, +5.7
top setup, hold (ps)               +49.3, +4.4       +107.6, +2.2      +36.6, +2.2
flat setup, hold (ps)              +37.7, +5.6       +85.7, +5.8       +14.7, +5.8
partition power (mW)               52.0              52.0              54.1
top power with partitions (mW)     278.9             279.0             289.6
partition IR drop, VDD, VSS        0.40%, 0.18%      0.19%, 0.21%      0.20%, 0.22%
top IR drop, VDD, VSS              1.81%, 2.06%      1.83%, 2.06%      1.91%, 2.14%
summed IR drop, VDD, VSS           2.21%, 2.24%      2.02%, 2.26%      2.11%, 2.36%
placed cells, partition, top       18,785, 17,797    19,101, 18,380    the same
SLVT share, partition, top         2.3%, 5.0%        3.8%, 6.0%        the same
utilization at placement           55.7%             56.0%             the same
=================================  ================  ================  ================

Project checks
--------------

The project's own checks in the release run are listed below. Those marked
"each grade" ran once at 941 ps and once at 870 ps.

===========================  =================================================  ========
Check                        What it holds                                      Result
===========================  =================================================  ========
make rtl-release-2.0         ``rtl/`` equal to that of release 2.0              pass
make flag-proof              the flag rule on the register block, and three     pass
                             bad inputs that fail
make mutant-window,          top 109 and top 97 proved equal under the          pass
mutant-bridge                interface's rules, and their bad inputs fail
make bench-faults            the testbench's checks fail on their bad copies    pass
make checks                  scan shift through all 11 chains, four-state       pass
                             reset on the RTL and the final netlists, SLVT
make latency-netlist,        7 cycles from every bank to every partition, RTL   pass
each grade                   and final netlists
make clock-reports,          every SRAM clock lead within its window            pass
each grade
make flat-timing,            flat timing with the four partitions, every        pass
each grade                   driven net annotated
make partition-budgets,      every partition budget in all four placements,     pass
each grade                   and its bad inputs fail
ir_split.py, each grade      drop of both levels within 3% per rail             pass
check_floorplan.tcl          utilization, channels, pin sides, layers, scan     pass
make check-overflow          no global-route overflow at either level           **fail**
make check-spares            spares of both levels against the plan, and its    pass
                             bad inputs fail
make views                   both LEF abstracts against their DEFs              pass
make liberty-check           both levels' Liberty views against flat timing     pass
                             within 10 ps
===========================  =================================================  ========

The records that these checks wrote (the clock reports, the latency tables
and the flat-timing summaries of both grades) name commit ``625414d`` and
were published with make records.

Closed and open
---------------

Closed in this release: the 1.15 GHz grade at every sign-off
configuration, review cases DR-23 and DR-24, and the partition's VDD drop
at its clock trunk buffer (0.40% in 2.0, 0.19% at 941 ps and 0.20% at
870 ps).

Open, and written down in the documents:

* The top's global route ends one track over the router's reserved
  capacity on one M3 gcell edge of the egress band, before and after its
  repair, so make check-overflow fails. The router counts free tracks on
  that edge, detailed routing and DRC are clean, and three attempts each
  left one track. It stands in signoff/pending with that figure.
* The top's hold on the ingress at FF is +2.2 ps in the 870 ps sign-off,
  against 10 ps in the ECO's own session, because the two timers pick
  different reference registers for the port budgets.
* The partition's scan outputs leave 0.5 ps to the top in shift, and its
  data inputs 1.0 ps of the hold budget in func.
* The sign-off command counts the survivors of 1.1 in its own draw, within
  its bars, and top 10 in runs where its proof does not end. Top 97 and
  109 are equal only under the interface's rules.
* At the top, some cells lie 47 to 55 um from the nearest spare group, and
  the trial fix of 2.0 was not built on the 3.0 layout.

Figures that rest on the kit's fakeram SRAM views (SRAM paths, macro power,
IR drop) are estimates, since those views come from an abstract model with a
single typical corner.

Release 2.0
===========

Release 2.0 of Lacewing-BIF is commit ``2ed315f``. It is a new set of
base layers. The full-scale flags of release 1.2 are part of its RTL, model
and testbench, and both levels, the partition ``beam_group`` and the top
``bif_top``, are laid out again from the RTL with spare cells, following
Lacewing-BIF integration notes, Spare cells, and review cases DR-19 to
DR-22. Floorplans, outlines, pins, grids, clock structure, modes,
constraints, port budgets and limits are those of release 1.1.

The release run was one ``make signoff`` from a clean clone of that commit.
It rebuilt both levels from the sources to GDS, signed both off, and ran
every project check. Both final DEFs came out identical, byte
for byte, to those of the working build in which run 016 was made, and the
run left the clone's checkout as it was.

**The design is signed off.** Both levels give SIGNOFF PASS, in the
release run and in ``signoff run --release`` on the same build, and every
project check passed. The release run took 71 minutes and ended with
``make signoff: every step of revision 2.0 passed``.

Sign-off runs
-------------

The runs of the release are listed below.

=========================================  ==========  ===========================================
Run                                        Level       Verdict
=========================================  ==========  ===========================================
``signoff run signoff/beam_group.toml``    beam_group  SIGNOFF PASS, 28 checks passed
``signoff run signoff/bif_top.toml``       bif_top     SIGNOFF PASS, 29 checks passed
``signoff run ... --release``              beam_group  SIGNOFF PASS, 28 checks passed
``signoff run ... --release``              bif_top     SIGNOFF PASS, 29 checks passed
=========================================  ==========  ===========================================

The lock check is not applicable in a clean clone, which holds no copy of
the locked limits. The ``--release`` runs ran on the release build after
the release run.

Change
------

The change has three parts, described in run 016 and in the documents.

* Sources: the RTL, model and testbench of revision 1.2, benched from the
  patches of that release, are the sources in ``rtl/``, ``model/`` and
  ``tb/``. The ECO's patches, stages and configuration left the
  repository. The testbench also checks a register-port reset while
  saturating strobes run and clearing writes during a core reset and in the
  port window after one, and top mutants 97 and 109 of the second draw are
  proved equal under the interface's rules, each with bad inputs that fail.
* Spare cells: a stage after global placement at each level places 24
  groups of 13 cells in the partition and 16 at the top by query from the
  units that they serve, ties their inputs, hangs each spare flop on its
  unit's clock and stitches it into a chain of that clock, and writes the
  spare list. make check-spares holds the final layouts to the plan.
* Layout and sign-off of both levels on the 1.1 floorplans.

The figures of the release run are listed below beside those of release
1.2.

=================================  ======================  ======================
Figure                             1.2                     2.0
=================================  ======================  ======================
partition setup, hold (ps)         +50.3, +5.8             +66.6, +6.2
top setup, hold (ps)               +40.1, +6.0             +49.3, +4.4
flat setup, hold (ps)              +28.9, +3.1             +37.7, +5.6
placed cells, partition            18,492                  18,785 (18,473 without
                                                           the 312 spares)
placed cells, top                  17,965                  17,797 (17,589 without
                                                           the 208 spares)
partition utilization              58.9%                   59.6% (58.9% without
                                                           spares)
partition IR drop, VDD, VSS        0.26% and 0.23%         0.40% and 0.18%
top IR drop, VDD, VSS              1.79% and 2.06%         1.81% and 2.06%
static IR drop, summed, VDD, VSS   2.05% and 2.29%         2.21% and 2.24%
SLVT share, partition and top      3.0% and 1.8%           2.3% and 5.0%
scan chains, flops                 2,999 to 3,000 and 79   3,017 to 3,018 and 80
                                   (one chain 609 in 1.2)
=================================  ======================  ======================

Trial of the spares
-------------------

Before the release, a fix was made on a copy of the routed 2.0 top, outside
the release (run 016). A ``HOLD`` bit of ``CTRL``, with its enable logic,
was wired onto six cells of one register-block spare group by metal alone,
and its own sign-off configuration, which includes the top's limits
unchanged and keeps base layers, ports, pins, pin order and outline, gave
SIGNOFF PASS: ``frozen`` 0 changes and 11 nets rerouted, ``equiv`` every
register and macro input proved against the patched RTL, ``routing`` and
``drc`` 0 violations. The fix cost 28.9 um of wire on 11 nets. The spare
plan was kept as it was; the integration notes gained what a fix must do.

Project checks
--------------

The project's own checks in the release run are listed below.

===========================  =================================================  ========
Check                        What it holds                                      Result
===========================  =================================================  ========
make flag-proof              the flag rule on the register block, and three     pass
                             bad inputs that fail
make mutant-window,          top 109 and top 97 proved equal under the          pass
mutant-bridge                interface's rules, and their bad inputs fail
make bench-faults            the testbench's two new checks fail on their bad   pass
                             copies
make checks                  scan shift through all 11 chains of both levels    pass
                             with the spare flops, four-state reset on the
                             RTL and the final netlists, SLVT share
make latency-netlist         7 cycles from every bank to every partition, RTL   pass
                             and final netlists
make clock-reports           every SRAM clock lead within its window            pass
make flat-timing             flat timing of the top with the four partitions,   pass
                             every driven net annotated
ir_split.py                  drop of both levels within 3% per rail (2.21% and  pass
                             2.24%)
check_floorplan.tcl          utilization, channels, pin sides, layers, scan     pass
                             rules
make check-overflow          no global-route overflow at either level           pass
make check-spares            spares of both levels against the plan, and its    pass
                             thirteen bad inputs fail
make views                   both LEF abstracts against their DEFs              pass
make liberty-check           both levels' Liberty views against flat timing     pass
                             within 10 ps
===========================  =================================================  ========

The records that these checks wrote (the clock report, the latency table and
the flat-timing summary) name commit ``2ed315f`` and were published
with make records.

Closed and open
---------------

Closed in this release: the full-scale flags in the RTL, the spare cells of
both levels, the test debts of 1.2 (the two bench cases and top mutants 97
and 109), and review cases DR-19 to DR-22. signoff/pending is empty.

Open, and written down in the documents:

* The sign-off command counts the survivors of 1.1 in its own draw as
  survivors, within its bars, since its proof takes no input rules, and
  top 10 in runs where its proof does not end within the limit.
* Top 97 and 109 are equal only under the interface's rules. The proof of
  top 97 without them showed that a register-port reset of one or two
  ``pclk`` cycles, with ``clk`` barely faster, lets the next access return
  the previous read data; the specified 40 ns minimum rules it out.
* At the top, cells of the splitter and crossbar, the egress band and the
  south pin channels lie 47 to 55 um from the nearest spare group, though
  every unit's centre is within 30 um of one.
* The top's SLVT share rose from 1.8% to 5.0%, within 32%, untraced.
* The partition's VDD drop rose from 0.26% to 0.40% (limit 0.5%), at a
  trunk buffer of the clock tree, and was not traced further.
* Part. 25's equality rests on a gap rule proved at the sequencer, and the
  crossbar's alignment of beats and first flags was read from its RTL.

Figures that rest on the kit's fakeram SRAM views (SRAM paths, macro power,
IR drop) are estimates, since those views come from an abstract model with a
single typical corner.

Release 1.2
===========

Release 1.2 of Lacewing-BIF is commit ``49a2193``. It adds the full-scale
flags, ``FULL_SCALE_LOW`` at 0x02C and ``FULL_SCALE_HIGH`` at 0x030, which
tell calibration which beams reached a code of 1023 on a strobe
(Lacewing-BIF interface and register map, Control and status). The change
was made as a functional ECO on the routed and signed-off top of release
1.1, following the plan in the integration notes of that release (section
Revision 1.2 full-scale flags) and review cases DR-16 to DR-18. The released revision is
the ECO'd top, ``bif_top_eco`` in the sign-off configuration, on four copies
of the 1.1 partition ``beam_group``.

The release run was one ``make signoff`` from a clean clone of that commit.
It rebuilt release 1.1 from the sources to GDS, signed off both of its
levels and ran the project's checks on it, then built the ECO on the 1.1
top, signed it off and ran the project's checks on revision 1.2. Both tops'
final DEFs came out identical, byte for byte, to those of the working build
in which run 015 was made.

**The design is signed off.** Every sign-off run of the release gives
SIGNOFF PASS, and every project check of both revisions passed. The release
run took 82 minutes and ended with ``make signoff: every step of revisions
1.1 and 1.2 passed``.

A first release run, from a clean clone of ``31b49d5``, passed every step of
revision 1.1 and every check of the ECO's sign-off but its record, which
found 10 of the 14 recorded figures missing from runs/signoff.csv: the
ECO's row had been written by a run of two checks only. The row was
completed by a run of the eight checks that record figures, on the same
layout, and the release run was made again from ``49a2193``, which differs
from ``31b49d5`` only in runs/signoff.csv.

Sign-off runs
-------------

The runs of the release are listed below.

=========================================  ============  ===========================================
Run                                        Level         Verdict
=========================================  ============  ===========================================
``signoff run signoff/beam_group.toml``    beam_group    SIGNOFF PASS, 28 checks passed
``signoff run signoff/bif_top.toml``       bif_top 1.1   SIGNOFF PASS, 29 checks passed
``signoff run signoff/bif_top_eco.toml``   bif_top 1.2   SIGNOFF PASS, 30 checks passed
``signoff run ... --release``              bif_top 1.2   SIGNOFF PASS, 30 checks passed
=========================================  ============  ===========================================

The lock check is not applicable in a clean clone, which holds no copy of
the locked limits. The ``--release`` run of the ECO'd top ran on the release
build. Those of the partition and of the 1.1 top were not repeated, since
both layouts are byte for byte those of the 1.1 release, whose
``--release`` runs passed.

The ECO's configuration includes the top's locked limits unchanged. Its
``[frozen]`` table takes the 1.1 final DEF as the start and keeps ports,
pins, pin order, outline and placement, and its goals bound the changed
cells and nets at twice the plan's estimate. Its ``files.synth`` is the
synthesis of the patched RTL, so the equivalence check proved the ECO's
hand-made gates against it, and the RTL check held them to the patched
RTL.

Change
------

The change has three parts, described in run 015 and in the documents.

* RTL, model and testbench: patches in ``eco/`` applied to a copy of the
  1.1 sources by make. A detector per beam in the egress module, the two
  flag registers with their clear and read logic in the register block. The
  testbench checks the flags in all twelve runs, with saturation of beams
  15, 16 and 31, partial clears, a clearing write swept around a
  saturating strobe and reads in the first cycle after each reset. The flag
  rule, that a set and a clear at one edge leave the flag set, is proved on
  the register block, since the ports cannot show it.
* Layout: a scripted stage on the routed and filled 1.1 top
  (``flow/bif_top_eco``). It found every connection by query, added 258
  cells in free sites (detectors in the east band, flags at the mouth of
  the east channel on eight ungated leaves of the register block, in the
  nearest scan chain), repaired the new nets only, and routed the changed
  nets with incremental global routing and detailed routing. No cell of
  1.1 moved.
* Sign-off: the configuration above, and the project's checks on the ECO'd
  top with the 1.1 partition.

The ECO's figures are listed below.

=================================  ===================  ===================
Figure                             1.1                  1.2
=================================  ===================  ===================
cells added (bound 800)                                 315
nets rerouted (bound 1,500)                             738
cells of 1.1 moved or removed                           0
top's placed cells                 17,650               17,965
setup slack at SS (ps)             +41.5                +40.1
hold slack (ps)                    +6.0                 +6.0
``mod_code`` output setup (ps)     156.7                146.2
``mod_strobe`` output setup (ps)   159.2                145.8
port skew, ``clk``, SS and FF      25.3 and 27.7 ps     27.2 and 29.1 ps
static IR drop, VDD and VSS        1.79% and 2.06%      1.79% and 2.06%
flat timing setup and hold (ps)    +29.0 and +2.7       +28.9 and +3.1
SLVT share at the top              1.6%                 1.8%
=================================  ===================  ===================

The output setup slacks come from the ECO's own sessions (run 015), the
others from the sign-off runs and the project's checks.

Project checks
--------------

The project's own checks of revision 1.2 in the release run are listed
below. Those of revision 1.1 ran too, with the same results as in the 1.1
release.

===========================  =================================================  ========
Check                        What it holds                                      Result
===========================  =================================================  ========
make flag-proof              the flag rule on the register block, and three     pass
                             bad inputs that fail
make checks                  scan shift through all 11 chains of the ECO'd top  pass
                             and the partition, four-state reset on the
                             patched RTL and the final netlists, SLVT share
make latency-netlist         7 cycles from every bank to every partition,       pass
                             patched RTL and final netlists
make clock-reports           every SRAM clock lead within its window            pass
make flat-timing             flat timing of the ECO'd top with the four         pass
                             partitions, every driven net annotated
ir_split.py                  drop of both levels within 3% per rail (2.05% and  pass
                             2.29%)
check_floorplan.tcl          channels, pin sides, layers, scan rules            pass
make check-overflow          no global-route overflow in the ECO (edit 0,       pass
                             routed 0)
lef_check.py                 the ECO'd top's LEF abstract against its DEF       pass
make liberty-check           the ECO'd top's Liberty views against flat timing  pass
                             within 10 ps (worst 1.41 ps)
===========================  =================================================  ========

The records that these checks wrote (the clock report, the latency table and
the flat-timing summary of revision 1.2) name commit ``49a2193`` and were
published with make records.

Closed and open
---------------

Closed in this release: the full-scale flags, their ECO and its sign-off,
and top mutant 95, now proved equal by a full-size induction (Lacewing-BIF
verification plan, Mutant survivors). signoff/pending is empty.

Open, and written down in the documents:

* The sign-off command counts the seven survivors of 1.1 as survivors,
  within its bars, since its own proof takes no input rules. In the ECO's
  run of the release it also counted top 10, whose proof did not end within
  its limit (29 of 30 in the all draw, bar 85%).
* A second draw of mutants on revision 1.2 (``--seed 2``) left top 97 and
  109, outside the flag logic, which were not followed up.
* The ECO cost the code and strobe outputs 10 and 13 ps of setup slack and
  raised the port skew by 1.4 to 1.9 ps, more than the plan expected.
* Part. 25's equality rests on a gap rule proved at the sequencer, and the
  crossbar's alignment of beats and first flags was read from its RTL.

Figures that rest on the kit's fakeram SRAM views (SRAM paths, macro power,
IR drop) are estimates, since those views come from an abstract model with a
single typical corner.

Release 1.1
===========

Release 1.1 of Lacewing-BIF is commit ``4889b46``. The release run was
one ``make signoff`` from a clean clone of that commit, which rebuilt both
levels from the sources to GDS, ran the sign-off command on both and then
the project's own checks, and left the clone's checkout as it was. Both
final layouts came out identical, byte for byte in their DEF, to those of
the clean-clone run of ``ded2542`` (run 013).

**The design is signed off.** Both levels give SIGNOFF PASS, in the
release run and in ``signoff run --release`` on the same build, and every
project check passed. The release run took 56 minutes and ended with
``make signoff: every step passed``.

Sign-off runs
-------------

The runs of the release are listed below.

=========================================  ==========  ===========================================
Run                                        Level       Verdict
=========================================  ==========  ===========================================
``signoff run signoff/beam_group.toml``    beam_group  SIGNOFF PASS, 28 checks passed
``signoff run signoff/bif_top.toml``       bif_top     SIGNOFF PASS, 29 checks passed
``signoff run ... --release``              beam_group  SIGNOFF PASS, 28 checks passed
``signoff run ... --release``              bif_top     SIGNOFF PASS, 29 checks passed
=========================================  ==========  ===========================================

The lock check is not applicable in a clean clone, which holds no copy of
the locked limits to compare. The figures of the release run are given in
the README's table of targets: setup slack +50.3 ps in the partition and
+41.5 ps at the top, hold slack +5.8 ps and +6.0 ps, static IR drop 2.05%
on VDD and 2.29% on VSS summed over both levels. The record check of both
runs passed against runs/signoff.csv, whose top figures were renewed after
the clean-clone run of ``ded2542`` on the same layout.

Changes from 1.0
----------------

The RTL is unchanged since 1.0, and so are the limits. The changes below
are described in runs 013 and 014.

* The supply via pads on the SRAMs' and banks' 96 nm M4 bars are 72 nm high
  with one cut row, legal on their own in any GDS without the memory
  layouts. The top's M4.W.3 markers went from 759 to none, the pending row
  and make check-nested-pads are removed, and the partition's drop is
  0.26% and 0.23%.
* At the top the rail stacks' M4 vias stand on M4 tracks, the long rails
  meet every other strap of their net, and chains of repair buffers join
  the bank regions as a whole. The top's first global route ends at 0
  tracks over the reserve, and at 0 in two other placer seeds.
* The ECO stage times the port inputs in one-corner sessions and gives up
  hold delay where setup is short and the fast corner has room.
* make liberty-check looks output arcs up at the outside load plus the view
  pin's own capacitance, and the top's view sessions time a gate's
  shared-net inputs one at a time. Both levels' views agree with flat
  timing within 1.4 ps.
* The generated records go to build/records, and make records publishes
  them with the commit of their inputs. The benches end in ``$fatal`` on a
  failure.
* The seven mutant survivors were simulated beside the RTL with no output
  differing, and six were proved equal. The kit that repeats this, in
  tests/mutants, landed after the release commit, in ``773d3f1``.

Project checks
--------------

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
                             shift at SS and FF (setup +29.0 ps, hold +2.7 ps)
make ir-split                drop of both levels within 3% per rail (2.05% and  pass
                             2.29%)
make check-floorplan         channels, pin sides, layers, scan rules            pass
make check-overflow          no global-route overflow at the top (first route   pass
                             0, after repair 0)
make views                   every view built, LEF abstracts against their      pass
                             DEF
make liberty-check           Liberty views against flat timing within 10 ps     pass
                             (worst 1.3 ps)
===========================  =================================================  ========

The records that these checks wrote in the run (the clock report, the
latency table and the flat-timing summary) name commit ``4889b46`` and were
published with make records.

Closed and open
---------------

Closed in this release: every item that 1.0 left open but top mutant 95.
Top mutant 95 changes no output in any bench run, and its proof ended
undecided at 1,200 s. The sign-off command counts it and the six proved
equal as survivors within its bars. signoff/pending is empty.

Figures that rest on the kit's fakeram SRAM views (SRAM paths, macro power,
IR drop) are estimates, since those views come from an abstract model with a
single typical corner.

Release 1.0
===========

Release
-------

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
-------------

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
--------------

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
-----

The hand-off views of both levels and the checks that each was held to are
listed in Lacewing-BIF integration notes, Hand-off views. ``make views``
builds them from a clean checkout. None is committed.

Closed and open
---------------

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
