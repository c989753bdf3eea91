===========================================
Run 015: the full-scale flag ECO on the top
===========================================

Revision 1.2 adds ``FULL_SCALE_LOW`` and ``FULL_SCALE_HIGH`` as a
functional ECO on the routed and filled top of release 1.1, as planned in
Lacewing-BIF integration notes, Revision 1.2 full-scale flags. The stages
in ``flow/bif_top_eco`` ran on the 1.1 top that make rebuilt from the
committed sources, whose final DEF is byte for byte that of the 1.1 release
run. The figures below come from the working build of commit ``318daf2``
and its sign-off run; the release run repeated them (see the release
record).

Edit
====

The edit stage found every connection by query and added 258 cells. The
strobe's east-band net is the one between its INVx2 at the channel's east
end and the port buffer. Of the 320 code bits, 315 were tapped on their
register's own output net. Five code registers of group 1 stand across the
channel at the mouth, and their bits were tapped on the first net of the
port path that reaches the east band; two of those nets carry the true bit
and got an inverter each. The flags hang on eight ungated leaves of the
register block, four each, and join the chain ahead of
``u_reg_block.underrun_count[2]``, whose chain grew from 577 to 609 flops.
Repair on placement estimates added 57 buffers on the new nets and sized 16
new cells, and changed no cell of 1.1.

The first edit tapped every code bit on its register's output net. For the
remote register of ``mod_code[89]`` that stub ran 118 um back across the
channel, the net's slew reached 355 ps and the port's setup slack fell to
-38.6 ps on placement estimates. The taps were then taken on the first net
of each port path that reaches the band, which gave +19.6 ps on the same
estimates and +47.5 ps once routed.

Routing
=======

Incremental global routing after the edit reported no gcell edge over
capacity. Detailed routing rerouted the 693 nets with new or moved pins and
ended with 0 violations and 0 antenna violations. The routed ECO had no
setup, hold, slew, capacitance or fanout finding, so the repair round of
the route stage did not run. The stage figures are listed below.

=========  ===========  ========  ===========  =====  =======
Stage      Setup (ps)   TNS (ps)  Hold (ps)    Cells  Overflow
=========  ===========  ========  ===========  =====  =======
1.1 final  +11.1        0         +11.1        17650
edit       +19.6        0         +5.9         17965  0
route      +47.5        0         +5.9         17965  0
final      +10.3        0         +12.0        17965
=========  ===========  ========  ===========  =====  =======

The edit and route figures come from sessions with both corners loaded and
placement or extracted wires, the final ones from the final stage's session
at SS alone, as in 1.1.

Paths
=====

The worst setup slack at SS and hold slack at FF of the new paths and of
the outputs that the ECO touched are listed below, from the ECO's own
sessions (``reports/eco_paths.tsv``). The flags' paths end at their D, SI
and SE pins, the read data's at the D pins of the 16 low read data
registers.

===============  ==============  ==============  ==============  ==============
Endpoints        1.1             placed, before  placed, after   routed
                                 repair          repair
===============  ==============  ==============  ==============  ==============
flags                            557.0 / 19.0    520.7 / 19.0    573.7 / 20.7
read data        177.2 / 29.6    66.2 / 20.2     72.3 / 19.3     122.7 / 27.1
``mod_code``     156.7 / 39.9                                    146.2 / 43.5
``mod_strobe``   159.2 / 122.8                                   145.8 / 128.7
===============  ==============  ==============  ==============  ==============

The sign-off run measured the port skew of the ``clk`` port registers at
27.2 ps at SS and 29.1 ps at FF, against 25.3 and 27.7 ps in 1.1 and a limit
of 47.05 ps. The latest of them is still the remote code register of
``mod_code[89]``, whose clock came 2.4 ps later at SS. No clock net of the
east band was changed; the eight leaves that took the flags load the tree
above them, which was not traced further.

The code and strobe outputs lost 10 and 13 ps of setup slack, more than the
few ps that the plan expected, though with over 140 ps left. In a session
at SS alone, the strobe's INVx2 drives 11.5 fF after the ECO against 8.3 fF
before, the new inverter's input and its 6 um stub from the net's trunk, and
its delay grew from 52.7 to 62.3 ps. The worst code output is that of the
remote register of ``mod_code[89]``, whose channel buffer drives 18.1 fF
against 15.5 fF. Hold at the outputs grew.

Sign-off
========

The ECO's sign-off configuration includes the top's limits unchanged,
freezes ports, pins, pin order, outline and placement against the 1.1
final DEF, and bounds the changed cells and nets at twice the plan's
estimate. Its figures are listed below.

=================================  ============  ============  ===========
Figure                             Estimate      Bound         Run
=================================  ============  ============  ===========
``cells_added``                    about 400     800           315
``nets_rerouted``                  about 750     1,500         738
cells removed, resized, moved                                  0, 0, 0
setup slack at SS (ps)                                         +40.1
hold slack (ps)                                                +6.0
static IR drop, VDD and VSS                                    1.79%, 2.06%
=================================  ============  ============  ===========

A comparison of the two final DEFs accounts for the 738 nets: 315 new nets
and 423 nets of 1.1 whose wiring changed. Of these, 378 gained or lost a
pin, the eight clock leaves among them, and 45 kept their pins and were
moved by the router around the new wires, the port net of ``mod_code[85]``
and three nets of the core reset's tree among them. Every check of the run
passed but the record, which had no row for the ECO yet.

The sign-off lines that failed on the way were these. The first run stopped
in the structure and crossings checks, whose netlist reader refused a cell
and a net of the same name::

   ERROR structure    0 of 1 items passed, 12 s
           error run: yosys exited with 1: ... ERROR: Cannot add cell
           `\eco_fs_address_match_0' because a signal with the same name
           was already created

The ECO's nets now take the suffix ``_net``. The second run passed every
check of the design and layout and failed two of the project's::

   FAIL  levels       0 of 1 items passed, 0 s
           fail beam_group: no run of its own has judged this GDS
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for bif_top_eco

The partition's run in the working build was older than its GDS, so the
top counted the partitions with no power of their own and gave 70.9 mW and
an IR drop of 1.25%, against 278.9 mW and 2.06% in 1.1. After a new run of
the partition, the ECO's run counted each partition with the 52 mW of its
own run. The record row was then written with ``--record``.

Two faults of the flow showed before any sign-off run. The edit had marked
``VDD`` and ``VSS`` dont_touch with the other nets of 1.1, so the final
stage's global connect skipped them and the fill cells' 937,790 supply pins
stayed unconnected; the check of the supplies stopped the stage. And the
picture of the ECO's cells could not be drawn with OpenROAD's highlight,
which needs its viewer, so it is drawn from a cell dump instead.

Picture
=======

.. image:: ../doc/images/bif_top_eco_cells.png

*The top after the ECO, cells of 1.1 in blue, macros grey, the 315 cells of
the ECO in red: the detectors in the east band, the flags at the mouth of
the east channel, the decode beside the APB bridge's registers and the
write data inverters and four read entries at the north end.*

Left unchecked
==============

The ECO's global route overflow is summed from the incremental router's
congestion report, which is written only when some edge is over capacity,
as in the 1.1 route stage; no report was written. The nets that the
detailed router moved besides those it was told to reroute were not
counted apart from the sign-off command's ``nets_rerouted``.
