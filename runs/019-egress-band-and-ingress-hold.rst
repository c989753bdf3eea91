===========================================================
Run 019: revision 3.1, the egress band and the ingress hold
===========================================================

Revision 3.1 closes the top's one-track global-route overflow of release
3.0 at its cause, and raises the ingress hold at FF as sign-off counts it.
The RTL, testbench, floorplans, outlines, pins, macros, grids, spare plan,
modes, clocks, port budgets and both grades' limits are those of 3.0, the
router's reserve stays 0.25 on every layer, and ``make check-overflow`` is
unchanged. The partition was not laid out again: its DEF, netlist and
views are those of 3.0. Every figure below is of the top at 870 ps unless
another period is named; the working build of this run is the one the
sign-off runs read.

The edge
========

``scripts/route_edge_trace.tcl`` repeats the top's first global route on
a clock-tree database in the route stage's own session (constraints,
layers, reserve) and lists every route over the horizontal gcell
boundaries around one point, with layer, driver, loads and class. It gave
the route stage's overflow back: 1 on the 3.0 database (same demand per
layer as the stage's log), 0 on 2.0's (commit ``2ed315f``). The failing
edge is the upper boundary of gcell (336.30, 115.14) to (336.87, 115.71)
um, the west column of the egress band at the north corner of the east
channel's mouth; the router sums the vertical layers there (M3, M5, M7)
to a capacity of 27 tracks. Its routes in 2.0, 3.0 and 3.1 are in
`019-egress-edge.tsv <019-egress-edge.tsv>`_:

=====================================  =====  ======  =====
Routes over the edge                   2.0    3.0     3.1
=====================================  =====  ======  =====
plain nets                             24     22      27
double-spaced clock roots (3 tracks)   1      2       0
tracks used, against 27                27     28      27
=====================================  =====  ======  =====

A net of the tree's non-default rule (double spacing) counts three tracks,
which gives the router's own 28 and 27. What 3.0 added there are the root
trunks of the egress code gates of groups 0 and 1
(``clknet_0__06203_`` on M5 and ``clknet_0__06204_`` on M7), together with
the scan-enable branch (``net114``, 64 loads) and a hold cell on group 0's
gate enable (``net2986``) that follow the gate. The other routes in both
revisions are repair buffers and inverters of the egress data paths; no
east pin net crosses the edge in 3.0 (2.0 had ``mod_code[78]`` and
``mod_code[79]``), unlike what run 018 supposed.

The cause is placement. The egress registers drive the east pins through
one inverter or buffer each, and the timing-driven placer left some of
them in the centre column, over 100 um from their pins: 29 at 870 ps in
3.0 (77 at 941 ps in 2.0). The tree builder places a clock gate among its
registers, so in 3.0, with 79 of 80 and 52 of 80 registers in the band, it
put the gates of groups 0 and 1 in the band at (337.2, 128.2) and (337.2,
119.6) um; each gate's root then reached its few registers in the centre
column by a double-spaced trunk down the band's west column and through
the channel mouth. In 2.0, with 15 and 61 registers in the centre, both
gates stood in the centre at (229.0, 121.0) and (229.7, 119.6) um and only
one root crossed the edge, which then had no track left either.

.. image:: ../doc/images/bif_top_egress_band.png

*Vertical routes over each gcell's upper edge in the egress band, x 300
to 352 um and y 80 to 150 um, as a share of 27 tracks, on 2.0, 3.0 and
3.1 from left to right (route_edge_trace.tcl with GRID, congestion_band.py;
grey: partitions). The hot gcells sit at the band's west column on both
corners of the channel mouth; 3.0 has one over 100%.*

The fix
=======

The top's place stage now moves, after global placement, every east pin's
register that lies west of the band, with the buffers between it and the
pin, to the band at its pin's height, and legalization places them (59
cells: 29 registers and their output cells). Pins, outline, partition
layout and spare plan are unchanged; the spare groups of the egress unit
follow the unit's cells as before. With every code register in the band,
the tree builder put all four gates in the band among their registers,
and no gate's trunk leaves it.

Judged at global route, on the first try: overflow 0 at the first route
and 0 after repair (``make check-overflow`` passes), detailed route and DRC
clean. The traced edge carries 27 plain routes, at capacity as in 2.0, and
the router's tightest area moved to (293.0, 115.1) um at 94% of what
detailed routing can fill (88% at (126.5, 112.9) um in 3.0). The setup at
the route stage's own session was -1.8 ps, on the ingress (below).

The ingress hold
================

In 3.0 the ECO stage kept 10 ps of hold at FF on each ``rin_*`` bit in its
own session, and sign-off counted +2.2 ps on ``rin_data[15]``. The
difference is the extraction, not the timer: read with sign-off's SPEF of
the 3.0 top, the flow's one-corner session gave 2.19 ps on that bit, and
with its own 10.15 ps. The layout tool's extraction gave 12% more
capacitance than OpenROAD's (median over the top's nets; resistance within
2%), and the ingress registers' clock 10.6 ps less delay at FF (222.2
against 232.8 ps), while the budgets' mean moved by 2.7 ps. Setting the
kit's via resistance on the cut layers changed nothing in the layout
tool's extraction, which takes resistance from the rules.

``scripts/open_parasitics.tcl`` extracts a routed DEF in OpenROAD with the
extraction rules and the kit's via resistance; on the 3.0 top it gave
sign-off's SPEF net for net. The ECO stage now runs it on the routed top,
and its port sessions and its own round read that SPEF. Attempts, each
laid out and measured by the port sessions on the final layout (as
sign-off's parasitics) and by flat timing. Tries a to f ran on variants of
the ECO stage that were not committed; g is commit ``6a12b0c`` without the
scan exit cells of the next section:

=====  ====================================================  ==========  ==========  ========
Try    ECO round                                             hold FF     setup SS    flat SS
=====  ====================================================  ==========  ==========  ========
a      port sessions on OpenROAD's extraction, round on      -15.8       +39.2       --
       the layout tool's: its setup repair sized 162
       hold cells down
b      round on OpenROAD's extraction too, a hold cell on    +9.9        +10.5       -3.1
       each input under 10 ps (161)
c      steps on the path's cells up a ladder of buffers      +4.5        +19.8       +7.7
       and hold cells, setup margin 19 ps
d      passing rungs that gain no hold, margin 18 ps         +7.0        +17.6       +5.5
e      the step with the most hold for its setup, 16 ps      +7.7        +16.1       +3.9
f      as e, 15 ps                                           +8.3        +14.4       +0.3
g      as e, 15.5 ps (kept)                                  +8.3        +15.0       +0.7
=====  ====================================================  ==========  ==========  ========

Hold and setup are the worst ingress endpoint's, in ps, at 870 ps; the
flat column is flat timing's ``Top ports in`` setup at SS. Try a is the
failure the change addresses: with the round on the layout tool's
extraction, it saw the ingress 27 ps short of setup where sign-off's
parasitics left it 30 ps, and took back the hold delay. A new cell cost
about 22 ps of setup at SS for 10 ps of hold at FF (try b), more than most
bits needed; steps on the cells already on each path gave finer ones.

The window is narrow. Flat timing counts the budgets from the mean of
every register, the partitions' included, on the layout tool's extraction,
and its ingress setup lies 14 to 15 ps under the port sessions' on this
layout (16.2 to 17.7 ps on 3.0), while its hold lies about 15 ps over them.
The smallest steps gave about 2.2 ps of setup at SS for each ps of hold at
FF, so that 8 ps of hold in sign-off's terms leaves the worst bits under
1 ps of setup flat. With the margin at 15.5 ps, the ingress keeps at least
8.3 ps of hold (``rin_data[15]``) in the port sessions and 0.7 ps of setup
flat (``rin_data[36]``); the bits that bound it are those with the least
setup, ``rin_data[1]``, ``[121]``, ``[36]``, ``[4]`` and ``[119]``.

The cost at 870 ps: sign-off's ingress setup fell from +36.6 ps (3.0) to
+16.1 ps, flat from +17.8 ps to +0.7 ps (+2.6 ps once the scan exits
below were in). Sign-off's worst hold in func at
FF is now +3.6 ps on a top internal path (``u_crossbar.fresh_e3[84]`` to
``u_splitter.gen_lane[10].pixel_hold[5]``), and no ``rin_*`` path is
among its five worst ``clk`` hold paths, the fifth at +8.0 ps. The table
of every ingress endpoint before and after, as the port sessions count
them on sign-off's extraction of the final tops, is
`019-ingress-ports.csv <019-ingress-ports.csv>`_ (``make ingress-ports``,
``scripts/port_table.py --merge``), and the flat window of every bit is
`019-ingress-window.csv <019-ingress-window.csv>`_ (``make
ingress-window``, ``scripts/window_compare.py``).

The final stage's own report, on the layout tool's extraction with both
corners loaded, gives the top -18.5 ps of setup on the ingress; sign-off
and flat timing, which the release is judged by, give +16.1 and +0.7 ps.

Sign-off and the scan exits
===========================

Both top configurations were signed off in full on the working build of
try g, with the partition's runs of 3.0 on its unchanged GDS. Every check
passed but ``record``, whose recorded setup was 3.0's:

==========================  =================  =================  =============================
Figure                      3.1 try g, 941 ps  3.1 try g, 870 ps  3.0 release run, 941 / 870 ps
==========================  =================  =================  =============================
setup, hold (ps)            +87.1, +3.6        +16.1, +3.6        +107.6 / +36.6, +2.2
power with partitions (mW)  279.3              289.9              279.0 / 289.6
top IR drop, VDD, VSS       1.79%, 2.06%       1.86%, 2.14%       1.83%, 2.06% / 1.91%, 2.14%
placed cells                18,301             the same           18,380
cell area (um2)             3,054.2            the same           3,015.9
SLVT share                  5.8%               the same           6.0%
==========================  =================  =================  =============================

The project checks on that build passed (latency, clock reports, flat
timing with +0.7 ps at 870 ps, IR split, scan, reset, SLVT, floorplan,
overflow, spares, views) but one: the partition budgets at 870 ps, where
``u_group3``'s ``scan_out[0]`` left the top a shift hold share of -10.4 ps
against the budget's -10 ps (-9.5 ps in 3.0), while the path itself kept
21 ps of hold. The top's stitching takes each chain's first flop by
location, and that flop's clock now arrived later. The ECO stage now puts
a delay cell (HB1) before the loads of each of the eight partition scan
outputs. With it the budgets passed in all four placements (worst top
margin 4.2 ps, ``u_group2`` ``code_data[57]`` in func hold), the ingress
kept +15.0 ps of setup and +8.3 ps of hold in the port sessions, and flat
ingress setup +2.6 ps. That build's figures were recorded for both top
configurations (``--record`` with the checks that give them: size,
design, slack, exceptions, constrained, routing, placement, power and
bench); the release run's are in the release record.
