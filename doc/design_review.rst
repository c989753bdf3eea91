============================
Lacewing-BIF design review
============================

.. sectnum::

Cases
=====

Before design work, the Lacewing-BIF design specification was checked by
working concrete cases through it: area and pin counts against the floorplan,
timing budgets across boundaries and corners, the clock and power plans, and
the hazards of the design. Only faults that could be shown with a failing case
were kept. Cases DR-1 to DR-12 came from the first pass. DR-13 and DR-14 were
found on a second reading of the clocking and the sweep control. Every case was
held, and its fix is part of the specification. DR-15 records the review of
the shared pair read registers, the one architecture change after the RTL
freeze. DR-16 to DR-18 came from a review of revision 1.2, the full-scale
flags made as an ECO on the signed-off top, against the specification, the
plan and the released design. DR-19 to DR-22 came from a review of the
spare-cell plan and the new layout of revision 2.0 in the same way, and
DR-23 and DR-24 from a review of the plan for the 1.15 GHz speed grade of
revision 3.0.

The cases are listed below with the test or run that covers each. Results are
kept in the run records, and a case whose covering run has not been made is
still open.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 6 28 18

   * - ID
     - Failing case
     - Severity
     - Verdict
     - Fix
     - Covered by
   * - DR-1
     - Partition outline. At a 105 um side, 25,000 cells give 50.9%
       utilization instead of 54%. The unit table summed to 23,500 cells, and
       two rows of four SRAMs along the south and east edges need 108.9 um
       with their pin channels.
     - high
     - held
     - Side derived from the SRAM area and the cell area at 54%, first 104 um,
       fixed at RTL freeze. The SRAMs form one 86.9 x 84 um block of two rows
       of mirrored pairs around 10 um pin channels. The unit table sums to
       25,000 cells with the beam gains in the partition.
     - floorplan rules and utilization scripts in CI, run record of the
       first placement
   * - DR-2
     - Top-level IR drop. The macros draw 136 mW (estimate), 1.76 W/mm2 over
       the die. One feed point per bump on the 50 um pitch gives about 3% at
       the top alone, above a 2% share.
     - high
     - held
     - Each bump feeds the M9 straps over its full 16 um pad. The budget is
       split as 2.5% for the top and 0.5% for the partition.
     - sign-off IR drop at both levels, run record of the first grid analysis
   * - DR-3
     - Line delay at sweep start. After a reset, a stagger change or a short
       tail, beam b reads up to 16 + STAGGER[b] words that the sweep has not
       written. They are unknown after power-up, or they expose the previous
       sweep's columns a second time.
     - high
     - held
     - The line-delay output of beam b is forced to zero for the first
       16 + STAGGER[b] beats of each sweep.
     - testbench run ``stagger``
   * - DR-4
     - Core reset alone in mid-sweep. The next start request is accepted at
       once on reset values and takes the rasterizer's column 1,000 as column
       0, which shifts all later sweeps.
     - high
     - held
     - ``ENABLE`` bit, cleared by a core reset. While it is clear, start
       requests are ignored and counted. The rasterizer restarts at a sweep
       boundary before software sets ``ENABLE`` again.
     - testbench run ``core_reset``
   * - DR-5
     - Tap rule in the bands. Bands of 10 um leave row segments under 14 um
       beside a macro, which the tap command does not fill, so the 130 landing
       and 321 egress registers break the 30 um tap distance.
     - medium
     - held
     - Bands of 16 um. Taps in every row segment that holds cells, the pin
       channels included.
     - early sign-off check, placement check, floorplan rules script in CI
   * - DR-6
     - East channel capacity. A 10 um channel gives 273 tracks on M4 and M6
       after the 0.25 adjustment, short of about 326 code, strobe, clock and
       scan wires.
     - medium
     - held
     - Plain channels of 12 um with no rows, cells or grid below M7, which
       leaves about 770 tracks on M2, M4 and M6. Checked at global route.
     - channel script in CI, overflow and congestion in the run record of
       the first top-level route
   * - DR-7
     - Sweep settings in two registers. A start request between the two
       writes takes the new fraction and length with the old ``DIRECTION``
       and prints a sweep 16 lines out of place.
     - medium
     - held
     - Settings are staged and committed as one set by the ``CTRL`` write,
       and ``STATUS.PENDING`` shows whether a sweep has taken them.
     - testbench run ``registers``
   * - DR-8
     - Sweeps of 2,048, 1,024 and 2,048 columns in one stripe. The third
       reads columns 1,024 to 2,047 from rows last written by the first and
       exposes those shares a second time.
     - medium
     - held
     - The sequencer keeps the previous sweep's length, zero after a reset,
       and columns at or beyond it read zero buffered shares.
     - testbench run ``prev_len``
   * - DR-9
     - Writes above range. ``FRACTION`` 300 gives a negative second share,
       and 456 is delivered for a pixel of 200. ``STAGGER`` 2,047 needs 2,063
       beats of a 2,048-column SRAM.
     - low
     - held
     - ``FRACTION`` is clamped to 256 and ``STAGGER`` to 2,000 when written,
       and reads return the clamped value.
     - testbench run ``registers``
   * - DR-10
     - Seam blending. A seam line gets its first pass from one group (group 2
       with ``DIRECTION`` 0) and its second pass in the next sweep from
       another (group 0). With one seam bit per sweep, either the second pass
       is not blended (code 400 instead of 0 on line 0 at F = 128 and
       p = 200) or interior lines of group 2 are blended.
     - medium
     - held
     - One seam bit for each group (``SEAM[3:0]``), taken with the sweep
       settings and driving that partition's ``grp_seam``. A lane's ramp
       counts from its beam's column 0.
     - testbench run ``seam``
   * - DR-11
     - SRAM simulation model. The kit's models OR each write into the old word
       and give an unknown output when idle, so a correct design fails in RTL
       and netlist simulation from the second sweep on.
     - medium
     - held
     - The project's own model of both SRAMs stands in (a write overwrites, a
       read returns the old word, the idle output is unknown). Read data is
       taken only in the cycle after a read.
     - every testbench run from the second sweep on, gate-level runs
   * - DR-12
     - SRAM input hold. Each SRAM input needs 50 ps of hold at each corner
       (estimate). At about five buffers an input this is 3,000 cells a
       partition and 5,500 at the top, missing from the cell figures and
       crowding the pin channels.
     - medium
     - held
     - Hold is met at the clock tree by a 50 ps offset on each SRAM's clock
       branch, with the sign corrected by DR-13. Remaining hold buffers are
       counted in the unit sizes.
     - run record of the partition's clock tree (run 004: 2,629 hold
       buffers, none on SRAM inputs), hold at FF in sign-off; the top's
       tree and flat timing are still open
   * - DR-13
     - SRAM clock delay sign. The fix of DR-12 fed each SRAM clock 50 ps after
       its port registers. With the clock late, data launched at 0 ps must
       stay until 100 ps, which doubles the hold shortfall instead of removing
       it.
     - high
     - held
     - Each SRAM clock pin is fed about 50 ps before its port registers from
       an earlier tap on the tree. The 50 ps comes out of the setup slack of
       the SRAM inputs, whose port registers stand beside the bank.
     - run record of the partition's clock tree (run 004: the SRAMs are
       clocked 30 to 48 ps before their port registers at SS, and no SRAM
       input fails hold), hold at FF in sign-off; the top's banks and flat
       timing are still open
   * - DR-14
     - ``ENABLE`` cleared in mid-sweep. Holding ``rin_ready`` low while
       ``ENABLE`` is clear stops a sweep part-way through its active phase
       with ``BUSY`` high. It then waits without end, or resumes against a
       rasterizer stream that software has restarted, and its remaining
       columns, its tail and the pass buffer are left undefined.
     - medium
     - held
     - ``ENABLE`` gates only the acceptance of start requests. A started
       sweep runs to the end of its tail, and ``STATUS.BUSY`` shows it.
       Software waits for ``BUSY`` to fall before it restarts the rasterizer.
     - testbench run ``sweep_control``
   * - DR-15
     - One read register per bank pair, after the RTL freeze, reviewed
       on its own. No failing case was found. The two banks of a pair are
       never read in one cycle for any input sequence of the pass buffer,
       with core resets at any time (shown by induction), and every select
       of pair p follows a read of exactly the selected bank one cycle
       before, given that a write of column c meets only reads of columns
       c+1 and c+2, which the sequencer keeps. A pair register that no read
       loaded is never selected, and no unknown SRAM output reached a share
       in RTL or final-netlist runs of every testbench item.
     - none
     - no fault
     - none needed; the specification's pipeline, budget and lead-window
       text names the pair read register
     - testbench on RTL and final netlists, pass-buffer latency on both,
       flat timing of the SRAM outputs to the pair registers (579 ps setup
       at SS, 114 ps hold at FF)

   * - DR-16
     - One 32-bit flag register for revision 1.2. The register path
       carries 28 bits (``apb_pwdata[27:0]``, ``apb_prdata[31:28]`` tied low
       in the routed netlist), so the flags of beams 28 to 31 could never be
       read or cleared, and no test or mutant could see them.
     - high
     - held
     - Two registers, ``FULL_SCALE_LOW`` at 0x02C and ``FULL_SCALE_HIGH`` at
       0x030, bits 15..0 each. Both offsets leave the unmapped-address
       tests.
     - testbench runs that saturate, read and clear beams 15, 16 and 31
   * - DR-17
     - Detect flops in the east band. The strobe's east-band net (7.75 fF,
       driven by an INVx2) would gain about 100 um of wire and 32 inputs,
       about 35 fF and 23 to 125 ps at SS, and new flops there would hang
       on the egress gates' leaves and move the codes' clock, whose port
       skew is 25.3 and 27.7 ps against 47.05 ps.
     - medium
     - held
     - Combinational detectors, the strobe through one new cell on its
       east-band net, and the flags at the register block on its own
       leaves. The east band gets no new clock sink.
     - ECO run record (output slack of ``mod_code`` and ``mod_strobe`` and
       the port skew before and after), sign-off timing of the ECO
   * - DR-18
     - "Set wins in the same cycle" with a pipelined detect. A clearing
       write one cycle after a saturating strobe meets the delayed set and
       leaves the flag at 1, where the rule gives 0, so a testbench written
       to the rule fails now and then.
     - low
     - held
     - The flag is set at the end of the strobe cycle. A clear near a
       saturating strobe has two allowed outcomes, stated in the interface
       as for ``CTRL``.
     - testbench run that clears in the strobe cycle and in the cycles
       around it, accepting either allowed outcome and requiring the flag
       when the set comes after the write

   * - DR-19
     - No spares in the pass buffer. The four bank pin channels are
       placement regions that take bank cells only, so a group placed there
       by query is moved out by the legalizer, and the far ends of the
       south channels lie 84 um from the middle band's groups. A fix to a
       pair read register would find its spares 26 to 84 um away along
       channels full of bank buses.
     - medium
     - held
     - One group in each pin channel, placed as a member of that channel's
       region, and every top unit with a group within about 40 um.
     - spare list and picture of the 2.0 top, make check-spares (each
       channel group inside its region and a member of it, each unit's
       distance to its nearest group)
   * - DR-20
     - No spare flop on ``pclk``. Every group's flop would take the nearest
       ungated ``clk`` leaf, yet the APB bridge's 79 flops are on ``pclk``.
       A fix that adds one bridge register would then fail equivalence and
       crossings with a ``clk`` flop, or put a ``pclk`` flop into a ``clk``
       chain.
     - medium
     - held
     - A spare flop takes the clock of the unit that it serves and joins a
       chain of that clock. The APB bridge's group has its flop on
       ``pclk``, in chain 8.
     - scan shift check of the 2.0 netlists, whose trace of chain 8 holds
       the ``pclk`` spare, and crossings in sign-off
   * - DR-21
     - Too few spares for a per-beam fix. Every partition function is built
       eight times, and one register on a spare flop takes most of a group.
       Sixteen groups spread for coverage leave about seven near the gain
       stages and the seam blend, so a fix that delays each beam's gain
       switch by one beat finds half its groups 50 to 100 um away (a NAND2
       at SS gives 72 ps into 11.5 fF against 28 ps into 2.9 fF, with
       50 ps of slack).
     - medium
     - held
     - Spares in eights at replicated units: 24 groups in the partition,
       one beside each beam's gain stage, one beside each seam-blend lane
       and eight for coverage.
     - spare list and picture of the 2.0 partition, make check-spares (each
       gain stage and lane group beside its unit)
   * - DR-22
     - Two figures of the plan were wrong. One group is about 1.55 um2 of
       cells, so 16 groups are about 0.5 points of partition utilization,
       not one. Seen flat, the chains and trees gain the spares of both
       levels (80 flops with 16 groups a level, 10 a core chain), not 16.
     - low
     - held
     - Figures restated for 24 and 16 groups: about 0.7 points in the
       partition, 112 flops flat, about 14 a core chain and one on the
       ``pclk`` chain. The chain table in the integration notes changes
       with them.
     - run record of revision 2.0 (utilization, spare cells and chain
       lengths by level)
   * - DR-23
     - The ingress does not fit 833 ps. ``rin_data[114]`` to its land
       flop has +37.7 ps at 941 ps, so -70.3 ps at 833 ps. The plan
       counted on 58 ps from moving the land flops' clock to the port's
       reference, but the top's earliest register is 26.6 ps before the
       mean (367.3 against 393.9 ps at SS), and the rest is the 5% derate
       on clock paths that the land flops and the reference do not share,
       which stays. The other 44 ps at SS must come out of the hold
       buffers, about 15 ps at FF, and the worst ``rin_*`` hold at FF is
       10.4 ps, which the clock move alone takes to -6.6 ps.
     - high
     - held
     - The grade is set at 870 ps, where the ingress needs 33.3 ps. The
       window of each ``rin_*`` bit is measured before any change, setup
       at SS and hold at FF in both modes. Setup comes from the hold
       buffers where each bit's hold allows, then from the land clock
       within the port-skew limit and from a shorter insertion at the
       ingress band. The port budgets stay absolute.
     - runs 017 and 018 (window of each bit before and after), flat timing
       and port budgets of both grades at SS and FF
   * - DR-24
     - Faster adders do not fit the partition. Its placement check allows
       57% of the free 5,187.7 um2, about 2,957 um2, and 2.0 places about
       2,869 um2, so about 88 um2 is left. A Brent-Kung adder costs about
       8.4 um2 more than a 21-bit ripple adder, and across the gain,
       seam-lane and gain-former adders that is about 110 um2 (about
       57.4%), so the floorplan check would fail.
     - medium
     - held
     - SLVT on the failing chains first, since it keeps each cell's
       footprint, and a faster adder only on an endpoint that SLVT and
       sizing leave failing, within the 88 um2. At 870 ps the partition
       needs 8.7 ps.
     - run 018 (utilization and SLVT share at placement against 2.0),
       floorplan check in CI

Checked and found sound
=======================

The following were worked through and showed no fault:

* the ingress, egress and polygon margins of 299, 486 and 441 ps
* the 7-cycle pipeline from each bank to each partition, and its freedom
  from bank conflicts
* the read-ahead ``rin_ready``
* the splitter and gain arithmetic at their extremes
* the crossbar rotation
* the line-delay read and write phases over delays of 16 to 2,016 beats
* the APB handshake under each reset alone and both together, with resets of
  the 40 ns minimum
* scan chains kept within one clock domain
* for revision 1.2: the read of a changing flag register through the APB
  crossing, the alignment of strobe and codes, a core reset alone and an
  APB reset alone, scan shift, free sites (east band 5.4% used, north end 9
  to 18%, middle band near the channel 34%), the east channel's tracks, the
  read mux's slack of 186 ps, the frozen keep list against fill and tap
  cells, and the scan chain lengths
