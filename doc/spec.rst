==================================
Lacewing-BIF design specification
==================================

.. sectnum::

Design
======

Lacewing-BIF is the beam intensity formatter of the laser mask writer's
data-path chip. It takes the rasterizer's 8-bit gray pixels one scan column at
a time, 16 new lines per column, and delivers 32 modulator codes of 10 bits
per cycle to the beam driver, one for each beam of the writing head's brush.
The brush steps half its height per facet of the polygon. Each line is
therefore written twice, and each pixel is divided between the two passes. Throughput is
32 codes per cycle from 16 new pixels per cycle.

The design is one top level, ``bif_top``, and four placed copies of the
hardened partition ``beam_group`` (``u_group0`` to ``u_group3``), each of
which drives eight beams. It runs on one core clock of 941 ps (1.0625 GHz) in
the ASAP7 PDK, and its registers are written over APB on an asynchronous
100 MHz clock. The block contains about 116,000 placed cells and 40 SRAM
macros, which are the kit's ``fakeram_256x128`` and ``fakeram_256x64``
behind the project's wrappers.

The ports, the registers and the arithmetic of each stage are given in
Lacewing-BIF interface and register map. Figures that rest on the kit's
abstract SRAM model (access and hold times, macro power) are estimates and
are marked as such.

Data flow
=========

Sweeps
------

A sweep writes one facet. It starts with an accepted start request
(``pc_start``, with the facet index on ``pc_facet``) and has an active phase
of ``COLUMNS`` beats, 2,048 at most, followed by a tail of ``TAIL`` beats.
Each active beat is one column from the rasterizer. The sequencer makes the
tail beats itself, with zero pixels, so that each beam's line delay empties.
Each beat produces one code strobe a fixed number of cycles later, and the
block does not stall its output.

Top level
---------

The landing register at the west pins takes the beat. The pass splitter
divides each of the 16 pixels by the sweep's fraction into a first-pass share,
which goes on at once, and a second-pass share, which is kept for the next
facet. The second-pass shares of column c are written to pass-buffer bank
c mod 8 at row c div 8, after the same row has been read for the previous
sweep's shares of column c. The eight banks of 256 words by 128 bits hold one
sweep of 2,048 columns.

The crossbar forms four groups of 64 bits, eight lines each, from the fresh
and the buffered shares, and sends one group to each partition. The scan
direction selects which pair of partitions takes the fresh groups. The line
order inside a group does not change. Fresh and buffered shares of one column
reach the four partition input registers on the same edge.

The top also contains the APB bridge, the register block with the facet gain
table, the sweep sequencer and the egress registers at the east pins.

Revision 1.2 adds the full-scale flags. A code held at 1023 is a dose error
that no later facet corrects, so calibration must know which beams reach the
top of the modulator range. A detector beside each beam's egress registers
sees the beam's code at 1023 while ``mod_strobe`` is high, and sets the beam's
flag in ``FULL_SCALE_LOW`` or ``FULL_SCALE_HIGH`` at the end of that cycle
(Lacewing-BIF interface and register map, Control and status). The flags
are split over two registers of 16 bits because the register path carries 28
bits. The revision was made as an ECO on the routed top of release 1.1, and
the partitions kept their 1.1 layout.

Revision 2.0 is a new set of base layers. The full-scale flags are part of
its RTL, and both levels are laid out again with spare cells, so that a
later change of function can be made in the metal layers alone. The
partition's RTL is that of 1.1. Floorplans, pins, grids, clock structure,
modes, constraints and port budgets are those of 1.1. The spare groups are
described in Lacewing-BIF integration notes, Spare cells.

Revision 3.0 adds a faster speed grade to the same design. One layout,
closed with ``clk`` at 870 ps (1.15 GHz), is signed off twice: at the
base grade's 941 ps against the base limits, and at 870 ps against the
grade's own. Codes per cycle, latency in cycles, function, floorplans,
pins, grids, spares, modes and clock names are those of 2.0, and the RTL
is that of 2.0. The grade's budgets are given in section Speed grades.

Beam-group partition
--------------------

Each beam's dose passes through a line-delay SRAM (256 words by 64 bits,
eight beats to a word) and leaves 16 + ``STAGGER`` beats later, with
``STAGGER`` up to 2,000 columns. The fixed 16 beats ensure that a word is
written before it is read. The SRAM is single-port and takes one write and one
read every eight beats, at different phases of the beat counter. For the first
16 + ``STAGGER`` beats of a sweep the beam's line-delay output is forced to
zero. A beam therefore cannot emit a word left from an earlier sweep, a reset
or another stagger.

The seam stage has ``SEAM_LANES`` lanes, a parameter from 4 to 8 with 8
planned. A lane is programmed with the beam that it serves, a start weight and
a signed step per column. It multiplies that beam's dose by a weight that
ramps along the line and is clamped to the range 0 to 256, where 256 is
unity. A seam line receives its two passes in two sweeps and from two groups.
The sweep settings therefore carry one seam bit for each group (``SEAM[3:0]``),
and a group's lanes act only in sweeps whose bit for that group is set. A
lane's ramp counts from its beam's column 0, which reaches the lane
16 + ``STAGGER`` beats after the sweep's first beat. The seam is up to
``SEAM_LANES`` lines wide in each group.

The gain stage multiplies each dose by the beam's combined gain, which is
formed once per facet from the beam gain and the facet gain, and saturates the
code at 1,023. Unit gains map a dose d to the code 4d.

Pipeline and latency
====================

The landing register takes a beat on edge E-1, and the column's read address
leaves the sequencer on the next edge, E0. The stages are registered as the
following table shows, so that each bank and each partition sees a latency
of 7 cycles from E0 to the partition input register.

======  ==============================  ==============================  ============================
Edge    Fresh path                      Buffered path                   Pass-buffer write
======  ==============================  ==============================  ============================
E-1     landing register at the west
        pins
E0      transport register at the       sequencer read-address
        crossbar                        register
E1      splitter stage 1                bank port register beside
                                        bank c mod 8
E2      splitter stage 2                SRAM samples the address,
                                        access 218 ps (estimate)
E3      fresh delay                     pair read register in the pin   write register beside the
                                        channel of banks 2p and 2p+1    bank
E4      fresh delay                     bank select register (4 to 1)   SRAM samples the write
                                        in the crossbar
E5      rotation register in the        rotation register in the
        crossbar                        crossbar
E6      launch register beside the      launch register beside the
        partition's input edge          partition's input edge
E7      partition input register        partition input register
======  ==============================  ==============================  ============================

A write of column c at E4 meets only the reads of columns c+1 and c+2, which
lie in other banks, so the banks need no arbitration. The read of column c at
E2 always comes before its write. Tail beats neither read nor write the pass
buffer. Read data is taken only in the cycle after a read, because the output
of an idle SRAM is undefined. The two banks of a pair face one pin channel and
are never read in the same cycle, so they share one read register in that
channel, which takes the output of the bank that was read. Each channel then
sends one 128-bit word to the bank select, not two. The pair read register is
the stage to remove if another stage must be split later.

The sequencer keeps the previous sweep's length, which a core reset clears to
zero. A column at or beyond that length reads zero buffered shares, so that a
longer sweep does not pick up an older sweep's shares.

``rin_ready`` is driven from a register in the west band, because the ingress
budget leaves no time to reach the center. The sequencer decides it one cycle
ahead and counts each cycle in which ``rin_ready`` was high as a possible beat
until the landing register reports it. The active phase therefore takes no
more than ``COLUMNS`` beats, and at full rate this costs no cycle.

Units and sizes
===============

The units and their sizes are listed below. The sizes are estimates until the
first synthesis. ``SEAM_LANES`` is then set to the value that comes nearest
the partition's 25,000 cells. The seam width follows that choice, and the
throughput does not.

============  ============================  ================================================  ======
Level         Unit                          Function                                          Cells
============  ============================  ================================================  ======
bif_top       APB bridge                    APB slave, request and acknowledge handshake         600
                                            to the core domain
bif_top       register block                control, staged sweep settings, status, facet      2,200
                                            gain table (32 x 12 bits), partition
                                            configuration bus
bif_top       sequencer                     sweep state, column counter, tail, read and          600
                                            write addresses, ``rin_ready``
bif_top       ingress                       landing and transport registers                      400
bif_top       pass splitter                 16 multipliers of 8 x 9 bits in two stages         5,500
bif_top       pass buffer                   eight bank wrappers with port and write            2,800
                                            registers, four pair read registers
bif_top       crossbar                      bank select, fresh delay, rotation, launch         2,900
                                            registers
bif_top       egress                        321 output registers at the east pins                700
bif_top       reset and clock gates         synchronizers and gate wrappers                      300
beam_group    input and configuration       input register, beam gains, staggers, seam         2,500
                                            lanes, bus decode
beam_group    line delay                    8 beams with write packing, two-word read          7,000
                                            window, pointers, start blanking
beam_group    seam blend                    8 lanes with beam select, ramp, 8 x 9 multiply     8,000
beam_group    gain                          combined-gain former, 8 multipliers of             7,000
                                            8 x 13 bits in two stages, saturation
beam_group    output                        code and strobe registers at the pins                500
============  ============================  ================================================  ======

The top contains 16,000 cells and each partition 25,000, which makes 41,000
unique and 116,000 placed cells. The beam gains, staggers and seam lanes are
kept in the partition that uses them and are written over a configuration bus
from the top's register block, which replaces about 1,600 static wires.

Clocks, resets and modes
========================

Clocks and modes
----------------

The clocks and modes are listed below.

========  ==========  ===========  ============  ================================
Name      Kind        Func period  Shift period  Notes
========  ==========  ===========  ============  ================================
``clk``   core clock  941 ps       10 ns         setup uncertainty 30 ps, hold
                                                 8 ps
``pclk``  APB clock   10 ns        10 ns         asynchronous to ``clk``
func      mode                                   ``scan_en`` low
shift     mode                                   ``scan_en`` high, both clocks at
                                                 10 ns and asynchronous
========  ==========  ===========  ============  ================================

Each crossing between ``clk`` and ``pclk`` is a single-bit handshake level
taken through a two-stage synchronizer. Address and data are held for the
whole handshake and are qualified by the synchronized request. The paths into
the synchronizers, and those from the asynchronous reset pins, are bounded to
one core cycle (941 ps) and have no hold check.

Resets
------

All flops have synchronous resets, because no ASAP7 scan flop has an
asynchronous one. ``rst_n`` and ``presetn`` are asynchronous inputs, each
taken through a two-stage synchronizer in its own clock domain. The outputs
of a domain are in their reset state from the third rising edge of its clock
after the pin falls, and the first input is taken at the third rising edge
after the pin rises. A pin change close to an edge can add one edge to either
figure. The partitions receive the synchronized core reset on their ``rst_n``
pin and register it once more. Control state is reset, and datapath registers
are not.

The minimum length of each reset is 40 ns. This is four ``pclk`` cycles and 42
core cycles, which covers the synchronizers on both sides and the APB
handshake. The effect of each reset is given in Lacewing-BIF
interface and register map, Resets.

The APB crossing is a four-phase handshake with held address and data. After
a reset each side waits until the other side's handshake level is idle before
it acts on it. An access held through a register-port reset that the core
had already begun is done again once the reset ends, so a held ``CTRL`` write
can commit twice and leave ``PENDING`` at 1 after a sweep that took its set.

Scan
----

Every flop is a scan flop, and every clock gate takes ``scan_en`` as its test
enable. Chains stay within one clock domain. Each partition has two chains.
The top joins its ``clk`` flops and the eight partition chains into eight
balanced chains, and keeps its ``pclk`` flops on a ninth.

Floorplan
=========

Partition
---------

The partition is square. Utilization is the standard-cell area over the core
area less the macro area, and the outline is set for 54% at RTL freeze. The
first outline is derived in the following table.

=========================  ================  ==========================================
Quantity                   Value             Derivation
=========================  ================  ==========================================
SRAM area                  5,618 um2         8 macros of 16.72 x 42 um
Cell area                  2,750 um2         25,000 cells of about 0.11 um2 (estimate)
Free area at 54%           5,093 um2         2,750 / 0.54
Side                       103.5 um          square root of 5,618 + 5,093
First outline              104 x 104 um      side rounded up
Utilization at 104 um      52.9%             2,750 / (10,816 - 5,618)
SRAM block                 86.9 x 84 um      two pairs of 16.72 + 10 + 16.72 um, two
                                             rows of 42 um
Logic strips               17.1 um west,     104 - 86.9 and 104 - 84
                           20 um north
=========================  ================  ==========================================

The outline is derived again from the first synthesized and placed cell area
and is fixed at RTL freeze.

The eight SRAMs form one block in the south-east corner, in the native
orientation. The block has two stacked rows, each of two mirrored pairs whose
pins face a common 10 um pin channel. The pin channels hold the port and
hold-repair cells of their SRAMs. The logic fills the L along the west edge,
where the inputs arrive, and the north edge, where the codes leave near the
west corner. Taps are placed in every row segment that holds cells, the pin
channels included, within 30 um of each cell. The partition routes on M1 to
M6 and brings VDD and VSS out as M6 straps.

Top level
---------

The top is a 1.6:1 rectangle with a partition at each corner. Its size follows
from the partition side, the channels and the bands, as the following table
shows.

=========================  ================  ==========================================
Quantity                   Value             Derivation
=========================  ================  ==========================================
Die height                 220 um            104 + 12 + 104
Die width                  352 um            16 + 104 + 112 + 104 + 16
Aspect ratio               1.6               352 / 220
Die area                   0.0774 mm2        352 x 220 um
West and east bands        16 um             row segments long enough for taps
Center column              112 um            two rows of four banks and the logic
Bank row                   66.9 x 84 um      4 x 16.72 um by 84 um
Middle band                52 um at most     220 - 2 x 84
Channel width              12 um             no rows, cells or grid below M7
Tracks per channel         about 770         12 um over the M2, M4 and M6 pitches
                                             (36, 48 and 64 nm)
=========================  ================  ==========================================

The pass-buffer banks stand in the center column in two rows of four, north
and south of a middle band that contains the splitter and the crossbar. The
register block and the APB, polygon and clock pins are at the north end of the
column, and the scan pins at its south end. The west band holds the landing
registers and the east band holds the egress registers.

The channels between the north and south partitions are plain, which leaves
M2, M4 and M6 free for the east-west buses. The west channel carries the ingress to
the center (130 wires), and the east channel carries the 321 code and strobe
wires to the east band. Both are checked at global route before detailed
routing.

The instances are placed as listed below. Each copy's inputs face the center
column, and its codes leave into the channel next to it.

============  ========  ============  ===========
Instance      Beams     Corner        Orientation
============  ========  ============  ===========
u_group0      0 to 7    south-west    MY
u_group1      8 to 15   north-west    R180
u_group2      16 to 23  south-east    R0
u_group3      24 to 31  north-east    MX
============  ========  ============  ===========

The top routes signals on M1 to M7 and builds its grid on M7 to M9, with M8
and M9 carrying the power.

Power grid
----------

The static IR drop must stay within 3% per rail with all macros active.
Because the drops of the two levels add, the budget is split as 2.5% for the
top and 0.5% for the partition. The macro power is estimated in the following table.

==================  =====  ========  =================
Macro               Count  Each      Total
==================  =====  ========  =================
fakeram_256x64      32     3 mW      96 mW (estimate)
fakeram_256x128     8      5 mW      40 mW (estimate)
All macros          40               136 mW (estimate)
==================  =====  ========  =================

The 136 mW is 1.76 W/mm2 over the die (estimate). A single feed point per bump
on the 50 um bump pitch would drop about 3% at the top alone. Each bump
therefore feeds the M9 straps over its full 16 um pad, and the sign-off
configuration lists the pads as the power sources.

Clock tree
==========

The clock enters at the north edge and runs down the center column to the
middle band. There it branches to the four partition clock pins, the two bank
rows, the middle band and, through the two channels, the west and east bands.
The top's flops are balanced to the partition's internal insertion delay,
as the partition's timing view gives it.

Each SRAM's clock pin hangs on a tap buffer of its own beside the pin, fed
from an earlier net of the register tree, so that the SRAM is clocked ahead
of its port registers at both levels. Each SRAM input needs 50 ps of hold at
every corner (estimate). A late SRAM clock would add to that shortfall, while
an early one takes it out of the setup slack of the SRAM inputs, which is
large because the port registers stand beside their SRAM. The read data then
leaves as much earlier, which the 218 ps access (estimate) covers. The tap
target is a lead of 50 ps, counted at FF at both levels, where the hold of
the SRAM inputs binds. The range of leads that the SRAM timing allows is derived in section
8.4. Hold buffers that remain are counted in the unit sizes of section 4.

Timing budgets
==============

Ports
-----

The core cycle is 941 ps with 30 ps of setup uncertainty. Port budgets count
from the mean clock arrival at the port registers. The time left inside the
block at each interface is derived in the following table as the cycle less
the budget and the uncertainty.

==================================  =====  ==========  =======  ========================================
Interface                           Edge   Budget      Inside   Consequence
==================================  =====  ==========  =======  ========================================
``rin_data``, ``rin_valid``         west   612 ps in   299 ps   landing registers within about 30 um of
                                                                the west pins
``rin_ready``                       west   612 ps out  299 ps   driven from a register in the west band
``mod_code``, ``mod_strobe``        east   425 ps out  486 ps   egress registers within about 60 um of
                                                                the east pins
``pc_facet``, ``pc_start``          north  470 ps in   441 ps   registered before any logic
``apb_*``                           north  4 ns        5.97 ns  40% of the 10 ns ``pclk``
``scan_*`` in shift                 south  4 ns        5.97 ns  40% of the 10 ns shift clock
==================================  =====  ==========  =======  ========================================

Partition
---------

The partition has registers at its pins on both sides. One set of port
budgets serves all four placements, and the flat timing of each placement
confirms it. The budgets are listed below.

=============  =======  ==================  ==================================================
Budget         Value    Left in partition   Path covered at the top
=============  =======  ==================  ==================================================
Input delay    450 ps   461 ps              launch register beside the partition's input edge
                                            to the partition's input pins
Output delay   600 ps   311 ps              code pins to the egress registers, longest about
                                            400 um from a west partition to the east band
=============  =======  ==================  ==================================================

No stage of the pipeline in section 3 carries more than about 250 um of wire.
The read of the farthest bank has a full cycle from E2 to the pair read
register in its pin channel, and the crossing to the farthest partition is spread over
E3 to E7.

Speed grades
------------

The block has two speed grades, which share one layout. The base grade
runs ``clk`` at 941 ps (1.0625 GHz) and the 1.15 GHz grade at 870 ps, and
the layout is closed at 870 ps. The external paths do not get faster with
the core clock, so the port budgets are the same absolute figures in both
grades, and the time left inside the block shrinks by 71 ps. The budgets
of both grades are listed below.

================================  ==========  ===========  ==========  ===========
Figure                            Base grade               1.15 GHz grade
--------------------------------  -----------------------  -----------------------
\                                 Budget      Inside       Budget      Inside
================================  ==========  ===========  ==========  ===========
``clk`` period, func              941 ps                   870 ps
``clk`` period, shift             10 ns                    10 ns
Crossing and reset bound          941 ps                   870 ps
``rin_data``, ``rin_valid`` in    612 ps      299 ps       612 ps      228 ps
``rin_ready`` out                 612 ps      299 ps       612 ps      228 ps
``mod_code``, ``mod_strobe`` out  425 ps      486 ps       425 ps      415 ps
``pc_facet``, ``pc_start`` in     470 ps      441 ps       470 ps      370 ps
``scan_*`` in func, 40%           376 ps      535 ps       348 ps      492 ps
``apb_*``, ``scan_*`` in shift    4 ns        5.97 ns      4 ns        5.97 ns
Partition input delay             450 ps      461 ps       450 ps      390 ps
Partition output delay            600 ps      311 ps       600 ps      240 ps
================================  ==========  ===========  ==========  ===========

Uncertainty (30 ps setup, 8 ps hold) and the 5% OCV derates are the same in
both grades. The partition's budgets are the top's, as measured flat in
each of the four placements (Lacewing-BIF integration notes, Speed grades),
and the time left inside serves the partition's registers at its pins. The
pass buffer keeps its 7 cycles from every bank to every partition.

SRAM timing
-----------

The SRAM macros have a single typical timing view. Their arcs therefore take a
10% derate instead of the 5% on cells and nets, and each SRAM timing figure
is an estimate.

SRAM clock lead
---------------

The lead of an SRAM is the mean clock latency of its port registers less the
clock latency of its clock pin, each latency being the middle of the early
and late arrival. The SRAM clock and the port register clocks part below
the tap net, and their unshared paths scale differently with the corner,
so the lead at SS is 1.6 to 2.9 times that at FF. The lead is therefore
held against a window at each corner.

The SRAM figures are read from the kit's Liberty views of
``fakeram_256x64`` and ``fakeram_256x128``, which give the same values for
both. The views are typical-only estimates (0.7 V, 25 C), serve every
corner and take the 10% derate of section 8.3. The figures are listed
below.

=========================  ========  ==========================================
Figure                     Value     Use
=========================  ========  ==========================================
Setup time, every input    50 ps     setup at the SRAM inputs
Hold time, every input     50 ps     hold at the SRAM inputs
Clock to read data         218 ps    196.2 ps early and 239.8 ps late after
                                     derate
Minimum clock period       157 ps    not binding at 941 ps
=========================  ========  ==========================================

Every table in the views is flat over input slews of 9 to 227 ps and loads
of 5 to 500 fF, so the figures hold for any pin slew in the design.

A lead grown by d adds d to the hold slack of the SRAM inputs and to the
setup slack of the read data, and takes d from the setup slack of the SRAM
inputs and from the hold slack of the read data. Hold is repaired to a
margin of zero, so with S the worst slack of each check at the measured
lead L, the window is::

    L_min = L - min(S_input_hold, S_read_setup)
    L_max = L + min(S_input_setup, S_read_hold)

Written out, the lower bound from hold at the SRAM inputs is::

    L_min = t_hold + u_hold - (t_cq + d_min) + k_in - c_in

where ``t_hold`` is the SRAM's 50 ps, ``u_hold`` the 8 ps hold uncertainty,
``t_cq`` the minimum clock-to-output delay of the launching port register
and ``d_min`` the minimum wire and cell delay from it to the SRAM pin. The
clock term ``k_in`` is the SRAM pin's late latency less its middle, plus
the port registers' mean less the launching register's early latency, and
``c_in`` is the credit for the clock path that the two share. The clock
term stands for the 5% early and late derates on the clock paths, so it
grows with the depth of the tree. The upper bounds are::

    L_max(setup) = T - u_setup - t_setup - (t_cq + d_max) - k_setup + c_setup
    L_max(read)  = t_access_min + d_read - t_hold_read - u_hold - k_read + c_read

where T is the 941 ps period, ``u_setup`` the 30 ps setup uncertainty,
``t_access_min`` the derated 196.2 ps, ``d_read`` the wire and the pair
multiplexer to the read register and ``t_hold_read`` that register's hold time (5 to 9 ps). The
clock term ``k_setup`` is the SRAM pin's middle less its early latency,
plus the launching register's late latency less the port registers' mean.
The clock term ``k_read`` is the same SRAM term plus the read register's
late latency less the port registers' mean. Each ``c`` is the credit of the
check's shared clock path. The read registers stand behind clock gates and
are clocked after the port registers, which lowers the read bound.

The terms are measured on the final layouts with their extracted
parasitics, one mode and corner a session, by make clock-reports, which
writes them for every SRAM into Lacewing-BIF clock report and fails when a
lead leaves its window. The report of the release run (commit 4889b46) gives
the figures below in ps, as ranges over the eight SRAMs of each level in
func mode. Room is the least distance from a lead to either bound.

==========  ======  ============  ============  ============  ======
Level       Corner  Lead          L_min         L_max         Room
==========  ======  ============  ============  ============  ======
partition   SS      55.2 to 78.8  -25.7 to      153.9 to      75.6
                                  -18.4         169.0
partition   FF      35.0 to 47.9  12.9 to 19.8  160.9 to      17.3
                                                175.7
top         SS      6.9 to 67.0   -78.0 to      146.4 to      74.8
                                  -12.0         176.9
top         FF      -0.6 to 39.4  -15.8 to      157.1 to      14.9
                                  24.0          179.8
==========  ======  ============  ============  ============  ======

Every lead is within its window at both corners, and in shift mode, whose
leads equal those of func mode. The lower bound comes from hold at the
SRAM inputs and binds at FF. The upper bound comes from hold at the read
registers. Setup at the SRAM inputs allows leads of over 600 ps and never
binds, and read setup never binds either.

The taps of both levels are timed at FF against a lead of 50 ps. A tap
hangs on an existing net of the tree and its delay steps with the buffer
sizes, so the leads spread around that aim. In the release run of version
1.0 they were 30 to 55 ps at FF. With the partition's taps timed at SS, its
FF leads had been 10 to 26 ps, and 504 of its 592 SRAM inputs needed a hold
buffer. In that run only the 32 inputs of ``g_delay[3]`` had one on their
worst hold path, and at the top 203 of the 1,104 bank inputs. In the release
run of version 1.1 the top's FF leads spread wider, from -0.6 to 39.4 ps,
with each bank still inside its window by at least 14.9 ps. The hold buffer
counts of that run were not taken.

The read bound rests on the typical-only SRAM view. An SRAM at FF would
give its read data sooner than the derated 196.2 ps, and each picosecond of
faster access lowers L_max by one.

Threshold voltage
-----------------

Synthesis uses LVT and SLVT cells, with LVT first. The splitter and gain
multipliers are split over two stages, so that SLVT cells stay within 32% of
each level's cells.

Sweep control
=============

The per-sweep settings are the fraction, ``DIRECTION``, ``SEAM``, ``FIRST``,
``FLUSH``, the active length and the tail length. They span two registers, so
they are staged and committed as one set by a write of ``CTRL``, which
software makes last. The next accepted start request takes the committed set,
and ``STATUS.PENDING`` shows whether one has taken it.

With ``FIRST`` set the buffered shares read as zero, because the pass buffer
still holds another stripe. A ``FLUSH`` sweep takes no beats from the
rasterizer. Its active columns carry zero fresh shares, so that the last lines
of a stripe receive their second pass.

A start request is accepted when ``ENABLE`` is set, no sweep is running, and
at least 32 cycles have passed since the previous accepted request. The 32
cycles give each partition's combined-gain former the time to form its eight
gains for the new facet. At facet start the top sends the facet's gain on
``fct_gain`` with ``fct_load``, at least eight cycles before the sweep's first
beat reaches the partition. The partition forms its combined gains into a
second register set. A beam changes to the new set when the sweep's first beat
reaches its gain stage, and beats still in flight keep the old gain.

``ENABLE`` gates only the acceptance of start requests. A sweep that has
started runs to the end of its tail, and ``STATUS.BUSY`` stays high until its
last tail beat has been made. To stop the writer, software clears ``ENABLE``
and waits for ``BUSY`` to fall before it restarts the rasterizer. A running
sweep is not halted, because that would leave the rasterizer stream and the
pass buffer in mid-sweep.

Staggers and seam lanes can be written at any time and act from the next
sweep. Beam gains and the facet gain table can be written at any time and act
from the next accepted start request. The rule for a write close to a start
request is given in Lacewing-BIF interface and register map, Partition
registers.

Special cases
=============

The special cases and their outcome are listed below.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - Start request during a sweep or its tail, with ``ENABLE`` clear, or
       fewer than 32 cycles after the last accepted one
     - ignored and counted in ``START_IGNORED``
   * - Active cycle with ``rin_ready`` high and ``rin_valid`` low
     - counted in ``UNDERRUN``, the stream pauses and the strobes show a gap
   * - ``TAIL`` below 16 + the largest stagger
     - the late beams lose their last columns, because the next sweep's start
       blanking drops them, and the block does not hang
   * - Sweep longer than the previous one
     - columns at or beyond the previous length read zero buffered shares
   * - Write above a field's range
     - clamped when written (``FRACTION`` to 256, ``STAGGER`` to 2,000,
       ``COLUMNS`` into 1 to 2,048, ``LANE_START`` to 256), and reads return the
       clamped value
   * - Core reset
     - the sweep is abandoned, ``ENABLE`` is cleared and the previous length
       becomes zero. The rasterizer and polygon controller restart at a sweep
       boundary before software sets ``ENABLE`` again.
   * - APB access during a core reset
     - ends with ``apb_pslverr`` and has no effect
   * - Register-port reset alone
     - the core, its registers and a running sweep carry on

Targets
=======

The design is signed off against the targets below, which are the
specification's.

==============================  ==========================================================
Target                          Value
==============================  ==========================================================
Setup                           no negative slack at SS (0.63 V, 100 C), 941 ps, 5% OCV,
                                30 ps uncertainty
Setup, 1.15 GHz grade           the same at 870 ps, on the same layout
Hold                            no negative slack at SS and FF, 8 ps uncertainty
Throughput                      32 codes per cycle in sustained full-rate sweeps
Pass-buffer latency             7 cycles or fewer from every bank to every partition,
                                shown in simulation
SLVT share                      32% of cells or less at each level
Partition utilization           54% at RTL freeze
Channels between partitions     plain, 12 um wide or less
Static IR drop                  3% per rail with all macros active, 2.5% top and 0.5%
                                partition
Port budgets                    one set for the partition in all four placements, with
                                flat timing across both levels and extracted parasitics
==============================  ==========================================================
