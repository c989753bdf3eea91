=============================
Run 007: top route and final
=============================

The top was taken from its floorplan through clock tree, routing, ECO and
fill to the merged GDS, against the final partition views of run rt-2. The
floorplan now cuts the rows between the bank pairs, and the router's
crosstalk repair is off through the layout tool settings of the top's
stages.

The first try stopped in the floorplan stage. The layout tool setting acts
on a loaded design, and the configuration applied it before any design was
read, so every stage now applies it right after reading its design.

The next run reached global route with an overflow of 1 at the mouth of
the west channel. The clock tree stage had inserted 2,605 hold buffers, 570
of them on the write data pins of the banks. The bank clock taps were timed
at SS, and at FF the bank clock arrived 7 ps after its write registers
instead of leading them, against a 50 ps hold time of the SRAM. The taps
are now timed at FF, where the lead measures 40.6 to 48.4 ps after
routing, and no write data pin takes a hold buffer.

Trial routes of that placement showed two further causes. The repair on
global routes padded hold with about 2,000 buffers when every endpoint
already met it. With a margin of 5 ps it padded 40 endpoints with 2,080
buffers, and with a margin of zero it still padded 1,199 endpoints that met
hold narrowly with 1,728 buffers. Most of them sit on scan inputs, the
landing registers and the partition data inputs. From global route on the
hold margin is now -0.1 ps, so the clock uncertainty of 8 ps is the margin,
and the repair added 16 buffers. Secondly, the read and port registers of
banks 4 and 5 stood up to 50 um away, in the other pair's pin channel and in
the middle band, and their wires crossed the banks on M6 near the pin
edges, where the global route overflowed. Each pin channel is now a
placement region that holds the registers of its two banks and the gates on
their pins (3,264 cells). A first version held the registers alone, and
the gates left outside it crossed the banks, with an overflow of 737.

With these changes the first global route has no overflow and the detailed
route leaves no violation. The route after the repair uses part of the
layer adjustment's reserve on 16 gcell edges (19 tracks), at the east
channel mouth. Each code pin of the east partitions is driven by an
HB1xp67 buffer inside the partition, with a capacitance limit of 23.04 fF,
so most of the 173 buffers that the repair adds stand on these nets in the
rows of the mouth, and the nets turn back through it. Without that repair the
overflow after repair was 1. The stage therefore holds the first route to
no overflow, reports the overflow after repair, and stops on any violation
left by the detailed route.

The table below gives the figures before and after the changes.

=================================  ============  ============
Figure                             Before        After
=================================  ============  ============
Hold buffers at the clock tree     2,605         2,057
Hold buffers added at global route about 2,000   16
Overflow, first global route       1             0
Overflow after repair              not reached   19
Detailed route violations          not reached   0
Bank clock lead at FF              -7 ps         40.6 to 48.4 ps
=================================  ============  ============

The figures of each stage are listed below. Hold at the final stage is at
SS only, because that stage reads the slow views. The ECO round repaired
two hold endpoints of -4.8 ps with one buffer.

==========  =======  =======  =========  =======  =========  =====
Stage       WNS ps   TNS ps   Hold ps    Cells    Area um2   Util
==========  =======  =======  =========  =======  =========  =====
placement   -7.4     -16.5                15,752   2,867.0   12.5%
clock tree  +34.4    0        +5.4       18,730   3,171.1   13.8%
global      +66.5    0        +0.4       18,919   3,185.1   13.9%
route       +64.8    0        -4.8       18,919   3,185.1   13.9%
ECO         +64.8    0        +2.7       18,920   3,185.1   13.9%
final       +64.8    0        +15.8 SS   18,920   3,185.1   13.9%
==========  =======  =======  =========  =======  =========  =====

The clock arrivals of the routed top are listed below by clock, from its
extracted parasitics. Each partition's registers are placed at its clock
pin arrival plus the middle of its view's clock tree path.

=========================================  ==========  ==========
Figure                                     SS          FF
=========================================  ==========  ==========
``clk`` registers (5,128), mean            390.7 ps    227.0 ps
``clk`` registers, skew                    64.6 ps     38.7 ps
``pclk`` registers (79), mean              127.8 ps    73.9 ps
``pclk`` registers, skew                   9.4 ps      8.8 ps
Bank lead over port registers              72.2 to     40.6 to
                                           92.0 ps     48.4 ps
West partitions, inside less top registers -6.7 ps     -0.5 to
                                                       +0.4 ps
East partitions, inside less top registers +16.6 to    +16.8 to
                                           +26.7 ps    +20.6 ps
=========================================  ==========  ==========

The east partitions' clock pins lie at the east channel mouth, and their
routed tap wires came out 17 to 27 ps later than the placement estimate
that tuned them. Placement timing is negative because the bank registers
now stand in the pin channels. The clock tree stage closes it.

``make check-floorplan-bif_top`` now reads the final DEF and passed 9 of 9
rules. Its utilization leaves out fill cells as well as taps.

Tried without effect on the overflow: placement densities of 0.30, 0.35,
0.45 and 0.50, layer adjustments of 0.20, 0.15 and 0.10, 100 and 200
congestion iterations, routing without timing, rows cut at the channel
mouths, M7 straps of 0.288 um, a wire length limit at placement and M2
wire values for the placement repair. Most of the single overflowing edges
of those trials lay on an M7 strap, where the stacks from the M2 rails and
from the banks' M4 bars leave 3 to 8 tracks to a gcell.

Not run on this layout: the sign-off command, flat timing, IR drop, the
scan shift and reset simulations and the equivalence check. The detailed
route reports metal near the die edge in 4 places (the first on
``rin_valid``), which matters only if the top abuts another block.
