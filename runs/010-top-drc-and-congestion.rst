=================================================
Run 010: top width markers and global congestion
=================================================

Run 009 left the top with two width rules of the DRC deck and a global
route that ended 19 tracks over after repair. This record covers the cause
of each, the changes made and the figures before and after. Each layout
figure comes from the top's stage logs at the commit named in the tables.

Width markers
=============

The markers of run 009 were read in the merged top GDS with a KLayout
script that lists every shape, and the cell that draws it, at a marker.

=========  ========================================================================  ======
Rule       Shape at the first marker                                                 Count
=========  ========================================================================  ======
M4.W.3     M4 pad of ``via4_5_216_96_2_1``, 0.216 x 0.096 um, inside a partition,    759
           on nothing but a partition M5 strap
M5.W.3     M5 pad of ``VIA45_1_5``, 0.336 x 0.054 um, in a stack from an M2 rail to  11
           an M7 strap at x = 173.1 um
=========  ========================================================================  ======

The M4 pads belong to the partition's grid, which joins its M5 straps to
the SRAMs' M4 supply bars. The SRAMs have no layout in the kit and are
empty cells in the GDS. The partition's own sign-off reads them as their
LEF pins, so each pad merges with its bar and passes. The top's sign-off
reads the same partition GDS without those pins, and each pad stands alone
at 96 nm, an even multiple of the M4 width. Drawing the SRAMs' pins into
their cells was tried. The pads then passed, but the kit's LEF puts each
signal pin 24 nm from the end of a supply bar, which broke M4.S.2 inside
the partition (188 markers), so the cells stay empty. The item is open in
signoff/pending as a fault of the sign-off command, and make
check-nested-pads stands in for it. It holds every marker of the rule to an
SRAM bar inside a partition, and fails on the M5.W.3 markers of run 009.

The M5 pads came from an M7 strap that ended 0.14 um over a row end next
to bank 1, where the stack from the M2 rail got five cuts. The M5 pad of a
five-cut stack is 0.336 um wide, an even multiple of the M5 width. The
stacks from the rails are now at most two cuts wide and those from the
bank bars at most four, so no strap can give a five-cut stack. The narrow
stacks also free M3 and M5 under every strap, which the global route uses.

Global congestion
=================

The route after repair in run 009 went 19 tracks over at the east channel
mouth. There the east partitions' code pins, driven by cells that the
partition had sized for 10 fF, got buffers in the rows at the mouth, and
their nets turned back through it. The partition's constraints now load
the code outputs with 40 fF, the channel wire to the east band, and its
output drivers reach the east band without a buffer.

With that fixed, the first global route overflowed in the middle band,
and each later change moved the overflow rather than removing it, as the
table below shows. Three causes were found and fixed in turn.

#. Hold buffers between a bank's registers and its SRAM were legalized
   past the bank, since a placement region keeps out cells that are not
   its members, and their nets crossed the bank twice. Repair cells whose
   every connection lies in one region now join that region.
#. The placer judged congestion against the full routing capacity while
   the route stage holds a quarter in reserve. Placement is now routability
   driven with the route stage's layers and reserve, aiming at 85% of the
   reserved capacity for the cells that the tree and the repairs add.
#. The bank read data ran from four pin channels to the bank select, 1,024
   wires along the edges of the middle band. Banks 2p and 2p+1 share a pin
   channel and are never read in one cycle, so they now share one read
   register there (an RTL change, with the bench, the latency runs on RTL
   and netlist, and equivalence passing). 512 wires and 512 flops fewer.

The scan chains are also stitched after the tree, so that each keeps the
flops of one clock leaf together. Hold buffers on shift paths fell from
1,112 to 226, and the top's hold buffers from about 2,250 to 800 to 1,500.
Soft blockages along both edges of the middle band and at the channel
mouths keep cells from the places where the buses turn.

==========================================================  ============  ==========
Change                                                      First route   Hold bufs
==========================================================  ============  ==========
run 009 (overflow only after repair: 19)                    0             not read
code drivers for 40 fF, M7 offset moved                     2 to 49       2,254
repair cells join the bank regions                          11 to 17      1,951
routability placement against the reserve                   7             2,242
chains stitched by clock leaf after the tree                14            1,347
two- and four-cut supply stacks                             23            962
placer aims at 85% of the reserve                           15            1,600
the same, three placer seeds (not kept)                     0, 6, 8       1,114
one read register per bank pair                             2             1,289
the same, two more placer seeds (not kept)                  2, 2          1,080
partition views read at their own corner, mouth blockages   4             1,487
==========================================================  ============  ==========

The seeds were drawn to see how far a result depends on the draw, not to
pick one. Before the pair registers the overflow moved between 0 and 23
tracks from draw to draw; after them it stays at 2 to 4. The flow keeps the
default seed.

The congestion pictures below come from the open-source router's global
route of the clock-tree database, run with the stage's layers and reserve
(make pictures). The first is the flow of run 009, the second the current
one. The columns under the M7 straps, closed on M3 and M5 by the seven-cut
stacks, are gone, and the middle band is less crowded.

.. image:: ../doc/images/bif_top_congestion_before.png
   :width: 100%

.. image:: ../doc/images/bif_top_congestion_after.png
   :width: 100%

The remaining overflow of 3 to 4 tracks lies at the mouths of the bank pin
channels and of the west channel into the middle band. Every overflowing
gcell edge still has free tracks beyond the reserve, and detailed routing
ends with no violation. It is open in signoff/pending with make
check-overflow, which fails on it.
