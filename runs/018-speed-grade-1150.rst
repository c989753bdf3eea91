=================================================
Run 018: revision 3.0, one layout at 870 ps
=================================================

Revision 3.0 lays out both levels once with ``clk`` at 870 ps and signs the
result off at 941 ps and at 870 ps. Synthesis and every layout stage read
the grade's constraints (``beam_group_1150_func.sdc``,
``bif_top_1150_func.sdc``), and nothing else of the flow changed at first.
The RTL is that of release 2.0: ``make rtl-release-2.0`` compares ``rtl/``
with commit ``2ed315f`` and passed, and failed as it must with one line
added to ``rtl/top/ingress.v`` and with a commit that the clone lacks. The
four layouts below were built in turn in the working build, each from the
stage that its change touched.

First layout
============

With the grade's constraints alone, synthesis mapped the adder chains of
the partition and the splitter for 870 ps, and the repair stages sized
them. Flat timing (``make flat-timing FLAT_GRADE=_1150``) then met every
class but the ingress::

   FLAT TIMING FAIL
     func SS: all all setup slack -3.5 ps
     func SS: top ports_in setup slack -3.5 ps

The classes that failed on the 2.0 layout at 870 ps (run 017) now passed:
top internal +49.2 ps and partition inside +28.8 ps. No faster adder and no
RTL change were needed, and the partition's placement stayed under its
57% bound, as the placement figures show against 2.0.

==============================  ============  ============  ===========  ===========
Figure at placement             Partition     Partition     Top 3.0      Top 2.0
                                3.0           2.0
==============================  ============  ============  ===========  ===========
cells                           16,518        16,309        15,419       15,441
cell area                       2,905.2 um2   2,888.5 um2   2,707.5 um2  2,713.6 um2
utilization                     56.0%         55.7%         11.8%        11.8%
SLVT share                      7.1%          4.0%          6.8%         4.4%
==============================  ============  ============  ===========  ===========

The partition took 16.7 um2 more cells at placement, of the 88 um2 that the
bound leaves, and its SLVT share at placement rose by 3.1 points.

Ingress
=======

The top's ECO stage trims hold cells off a port input, one size at a time,
while its setup at SS is short of a margin and its hold at FF keeps 10 ps
in a session of that corner alone. Those sessions count the port budgets
from the mean clock of the top's own registers, as the top's sign-off
does. Flat timing counts them from the mean of every register, the
partitions' included, which on this layout lay 15 ps later at SS: the bit
with -3.5 ps flat had +11.6 ps in the session, over the margin of 10 ps.
The margin was raised to 30 ps, and 141 cells were made smaller. Flat
timing then passed, with the ingress at +18.0 ps.

The top's sign-off at 870 ps passed slack on that layout, but with 0.7 ps
of hold at FF on ``rin_data[116]``, where the ECO's session had counted
more than 10 ps. The port sessions read the constraints before extracting
the layout, so that the budgets' reference register was picked on
unextracted timing. Sign-off picked another register, 16 ps earlier at FF
than the one in flat timing. The sessions now read the constraints on the
extracted layout. On the next layout they trimmed 161 cells and kept every
bit at 10 ps of hold in their own count.

The window of every ``rin_*`` input is in the CSV file of this run
(``018-ingress-window.csv``, written by ``scripts/window_compare.py`` from
``make ingress-window`` on each layout), for release 2.0 at 870 ps, the
first 3.0 layout and the final one. Its summary is listed below, flat, in
func mode, setup at SS and hold at FF.

=================================  ===========  ===========  ===========
Figure                             2.0          3.0 first    3.0
=================================  ===========  ===========  ===========
worst setup                        -33.3 ps     -3.5 ps      +17.8 ps
inputs short of setup              112 of 129   52           0
worst hold                         +19.5 ps     +25.2 ps     +16.9 ps
hold cells at SS, median           164.8 ps     117.5 ps     96.7 ps
hold cells at FF, median           71.8 ps      51.2 ps      42.3 ps
land clock at SS, median (early)   358.8 ps     347.0 ps     325.8 ps
reference at SS (late)             426.4 ps     418.9 ps     400.6 ps
=================================  ===========  ===========  ===========

For the worst bit of 2.0, ``rin_data[114]``, setup rose by 52.1 ps to
+18.8 ps and hold fell by 14.6 ps to +24.4 ps. The parts were as follows.

* Hold cells: 173.8 ps at SS became 96.6 ps, which gave 77.2 ps of setup
  for 33.2 ps of hold. The rest of the data path (input buffer and wire)
  grew by 16.5 ps.
* Land clock: the whole tree of the 870 ps top is shorter. The land flop's
  clock came 33.4 ps earlier at SS and 24.1 ps earlier at FF, and the
  reference 25.8 ps and 13.4 ps earlier. Against the reference that cost
  7.6 ps of setup and gave 10.7 ps of hold. The land clock was not moved
  on its own, and no insertion was shortened at the ingress band alone,
  since the hold cells sufficed.

Partition drop
==============

The partition's sign-off at 870 ps on the first layouts passed with a
VDD drop of 0.476% (3.33 mV at ``clkbuf_leaf_0_clk``), against 0.5%. The
trace of run 017 had found the cause: clock buffers on the dead ends of
the channel rails. The partition's tree stage now moves every clock buffer
whose centre lies more than 0.5 um past the outer stacks of its two rails
back onto the stacks, before legalization (``flow/common/rail_ends.tcl``).
It moved 134 buffers.

=============================  ============  ===========================
Figure, partition at 870 ps    Before        After
=============================  ============  ===========================
VDD drop                       0.476%        0.197%, at an SRAM
VSS drop                       0.225%        0.223%, at the trunk buffer
setup at SS                    +36.2 ps      +19.3 ps
hold                           +6.0 ps       +5.7 ps
power                          54.06 mW      54.06 mW
=============================  ============  ===========================

The moved buffers changed the skew on the seam-blend lanes, and the
partition's setup fell by 16.9 ps. It stays positive in every sign-off
and flat.

Partition budgets
=================

``make partition-budgets`` (``scripts/partition_budgets.tcl``) times the
flat layout and gives, for each copy and port group, the top's share of
each budget from the copy's own mean clock. The functional budgets of 2.0
hold at 870 ps and are kept. The shift budgets did not hold in any layout,
2.0's included: the top's wire added up to 0.18 ns to its 4 ns scan pins,
and a partition's scan output had to hold up to 9 ps past the partition's
mean clock. They became 4.5 ns at the inputs and a minimum of -10 ps at
the outputs. No layout changed with them, since the flow times func mode
alone.

The worst figures on the final layout at 870 ps are listed below in ps,
with the margin that each leaves to the top and inside the partition
(``make partition-budgets BUDGET_GRADE=_1150``).

==========  ======  ======  ============  ==================  ==========  ======
Mode        Budget  Value   Worst figure  Where               Top margin  Inside
==========  ======  ======  ============  ==================  ==========  ======
func        in      450     365.6         u_group0 rst_n      84.4        120.4
func        out     600     419.8         u_group0            180.2       51.8
                                          code_strobe
func        in min  0       1.0           u_group1 grp_data   1.0         19.2
func        out     0       7.4           u_group2 code_data  7.4         13.9
            min
shift       in      4,500   4,179.6       u_group1 scan_in    320.4       5,200.4
shift       out     -10     -9.5          u_group3 scan_out   0.5         3.9
            min
==========  ======  ======  ============  ==================  ==========  ======

The copies' mean clocks at SS lay 365.8 to 380.1 ps from the clock port.
On the first layout of this run they had spread over 53 ps (371 to 424
ps), and u_group2's late clock took the top's data there 14.6 ps before
its mean at FF, below the minimum of 0 ps. Both later layouts kept the
copies within 15 ps. The base grade's budgets hold on the same layout
with the same worst figures at FF and larger setup margins.

Sign-off
========

The four sign-off runs on the final layout, each with ``--record``, are
listed below with the flat timing of both grades. The partition ran first
in each grade, so that the top's ``levels`` check found its run.

==============================  ============  ============  ============  ==========
Figure                          2.0 at 941    3.0 at 941    3.0 at 870    Limit
==============================  ============  ============  ============  ==========
verdict, partition              PASS          PASS          PASS
verdict, top                    PASS          PASS          PASS
partition setup, hold (ps)      +66.6, +6.2   +90.3, +5.7   +19.3, +5.7   0, 0
top setup, hold (ps)            +49.3, +4.4   +107.6, +2.2  +36.6, +2.2   0, 0
flat setup, hold (ps)           +37.7, +5.6   +85.7, +5.8   +14.7, +5.8   0, 0
partition power (mW)            52.0          52.0          54.1
top power (mW)                  278.9         279.0         289.6
partition drop, VDD, VSS (%)    0.40, 0.18    0.19, 0.21    0.20, 0.22    0.5
top drop, VDD, VSS (%)          1.81, 2.06    1.83, 2.06    1.91, 2.14    2.5
summed drop, VDD, VSS (%)       2.21, 2.24    2.02, 2.26    2.11, 2.36    3.0
placed cells, partition         18,785        19,101        19,101
placed cells, top               17,797        18,380        18,380
SLVT share, partition, top (%)  2.3, 5.0      3.8, 6.0      3.8, 6.0      32
==============================  ============  ============  ============  ==========

The top's tightest figure is the hold of the ingress at FF, +2.2 ps on
``rin_data[15]`` in both grades, where the ECO's own session kept 10 ps.
Sign-off took another reference register for the budgets, whose early
arrival lay about 8 ps before that of the ECO's, since the two timers pick
the register nearest the mean from slightly different arrivals. Flat
timing gives the same input 16.9 ps of hold.

Every project check but one passed on the final layout: scan shift,
four-state reset, SLVT, floorplan rules, spares, LEF abstracts and Liberty
views (within 1.10 ps), and, once a grade, latency (7 cycles), SRAM clock
leads, flat timing, partition budgets and the IR split. make check-overflow
failed::

   bif_top global route first: 1
   bif_top global route repaired: 1
   FAIL overflow

The top's global route ended one track over the router's reserved
capacity (a quarter of each layer's tracks) on one M3 gcell edge of the
egress band at (336.3, 115.1) um, where the router counted free tracks,
and the repair on global routes left the same edge. Detailed routing was
clean and every sign-off passed. The edge carries 28 routes against a
capacity of 27, among them the clock roots of the two egress code gates
and the nets of the east pins. Three attempts on copies of the flow each
left one track: a reserve of 0.24 on every layer moved the edge to (281.6,
114.0) um, where the placement had changed with it; routing again three
times from the congested route ended on the same edge; and a reserve of
0.20 on M3 alone, after the tree, left the same edge at (336.3, 115.1) um.
The router ends its iterations once every edge over its reserve still has
free tracks, and 2.0's layout ended with none. The item stands in
signoff/pending with its figure of one track.

Not checked here
================

The trial fix of run 016 was not built again on the 3.0 layout. The
sign-off command's equivalence of RTL and synthesized netlist left 125 to
231 of the partition's 15,256 compare points to 20,000 random cycles in
the runs of this layout, against 124 in 2.0, all in the gain multipliers.
