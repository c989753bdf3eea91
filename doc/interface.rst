==========================================
Lacewing-BIF interface and register map
==========================================

.. sectnum::

Lacewing-BIF accepts one scan column of 16 gray pixels a cycle from the
rasterizer and delivers 32 modulator codes a cycle to the beam driver. This
document gives everything that can be seen at the ports of ``bif_top`` and of
the ``beam_group`` partition, and at the registers, fully enough to build a
testbench from. Sizes of the internal pipeline are in the design
specification.

Top-level ports
===============

The ports of ``bif_top`` are listed below. All data ports are timed to the
rising edge of their clock.

=================  ====  =====  =====  =====================================
Port               Dir   Width  Clock  Function
=================  ====  =====  =====  =====================================
``clk``            in    1             core clock, 941 ps
``rst_n``          in    1             core reset, active low, asynchronous
``pclk``           in    1             register port clock, 10 ns
``presetn``        in    1             register port reset, active low
``rin_data``       in    128    clk    16 pixels, line i on bits 8i+7..8i
``rin_valid``      in    1      clk    beat offered
``rin_ready``      out   1      clk    beat accepted when high with valid
``mod_code``       out   320    clk    beam b on bits 10b+9..10b
``mod_strobe``     out   1      clk    ``mod_code`` holds one beat's codes
``pc_facet``       in    5      clk    facet index, taken with ``pc_start``
``pc_start``       in    1      clk    sweep start request, one a cycle
``apb_paddr``      in    12     pclk   byte address, bits 1..0 ignored
``apb_psel``       in    1      pclk   APB select
``apb_penable``    in    1      pclk   APB access phase
``apb_pwrite``     in    1      pclk   APB write
``apb_pwdata``     in    32     pclk   APB write data
``apb_prdata``     out   32     pclk   APB read data
``apb_pready``     out   1      pclk   APB transfer done
``apb_pslverr``    out   1      pclk   APB transfer failed
``scan_en``        in    1             scan shift enable
``scan_in``        in    9             scan chain inputs
``scan_out``       out   9             scan chain outputs
=================  ====  =====  =====  =====================================

``scan_en`` must be low in functional operation. Chains 0 to 7 are clocked by
``clk`` and chain 8 by ``pclk``. Before scan insertion the chains are not
stitched and ``scan_out`` is low.

Rasterizer ingress
------------------

A beat is transferred on a rising edge of ``clk`` at which ``rin_valid`` and
``rin_ready`` are both high. Each transferred beat is one column of the
active phase of the running sweep. ``rin_ready`` is high only in the active
phase of a sweep that is not a flush sweep, and only while the sweep still
needs columns. It does not depend on ``rin_valid`` in the same cycle. A cycle
in which ``rin_ready`` is high and ``rin_valid`` is low is an underrun. It is
counted, and the stream pauses with no effect on the output other than a gap
in the strobes. While the sweep still needs columns, ``rin_ready`` falls only
after an underrun in the cycle that could have transferred the last column of
the active phase, and is then low for one cycle, because the sequencer counts
each ready cycle as a possible beat.

Modulator codes
---------------

Every beat of a sweep, active or tail, produces exactly one cycle with
``mod_strobe`` high, and strobes come in beat order. The strobe of a beat from
the rasterizer is high at the 17th rising edge of ``clk`` after the edge that
transferred the beat. While ``mod_strobe`` is low, ``mod_code`` holds the
codes of the last strobe. ``mod_code`` is undefined until the first strobe
after a core reset.

Polygon controller
------------------

Each cycle with ``pc_start`` high is one start request for the facet on
``pc_facet``. A request is accepted when ``ENABLE`` is set, no sweep is
running, and at least 32 cycles have passed since the last accepted request.
Any other request is ignored and counted in ``START_IGNORED``.

Register port
-------------

The register port is an APB slave with wait states. An access starts on the
first ``pclk`` edge at which ``apb_psel`` is high outside a register-port
reset, whether or not ``apb_penable`` is already high, and ends in the cycle
in which ``apb_pready`` is high. ``apb_pready`` and ``apb_pslverr`` are
raised only in an access phase (``apb_psel`` and ``apb_penable`` high), and
for one cycle, so the next transfer may follow with ``apb_psel`` held high
and its setup phase in the next cycle. With ``clk`` at its rated period, an
access takes at most eight ``pclk`` cycles, its setup phase included, unless a
reset falls within it. Read data is valid while ``apb_pready`` is high.
Unmapped addresses read zero and ignore writes without an error.
``apb_pslverr`` is high with ``apb_pready`` only when the core was in reset at
any time during the access, as the register port sees it. The register port
takes the core's reset state through a two-stage synchronizer on ``pclk``, so
an access that starts within three ``pclk`` cycles after the core reset ends
can also fail. A failed access has no effect, and its read data is zero.

In the two cycles before a register-port reset takes effect the port may still
complete an access, also one that the master dropped at the pin, so
``apb_pready`` can then be high while ``apb_psel`` is low.

Resets
======

``rst_n`` and ``presetn`` are asynchronous inputs, each taken through a
two-stage synchronizer in its own clock domain. Their timing is listed below
in rising edges of the reset's own clock.

=============  ========  ==============================  ==============================  =======
Pin            Clock     Outputs in reset state from     First input taken at            Minimum
=============  ========  ==============================  ==============================  =======
``rst_n``      ``clk``   third edge after the pin falls  third edge after the pin rises  40 ns
``presetn``    ``pclk``  third edge after the pin falls  third edge after the pin rises  40 ns
=============  ========  ==============================  ==============================  =======

The first input taken is, for example, a ``pc_start`` or the setup phase of
an access. A pin change close to an edge can add one edge to either figure, as
a synchronizer may. A longer reset is always allowed.

The effect of each reset alone is as follows.

=========  ===================================================================
Reset      Effect
=========  ===================================================================
core       Every core register, the sequencer and all four partitions return
           to their reset values, and a sweep in progress is abandoned.
           ``rin_ready`` and ``mod_strobe`` are low. ``pc_start`` is ignored
           and not counted. An APB access that is in progress or starts
           during the reset ends with ``apb_pslverr``. ``ENABLE`` is clear
           afterwards, so the rasterizer and polygon controller must restart
           at a sweep boundary before software sets it again. The stored
           previous sweep length is zero, so the first sweep reads zero
           buffered shares.
register   The register-port side of the APB bridge returns to idle.
port       ``apb_pready`` and ``apb_pslverr`` are low, and no access is
           accepted. The core, its registers and any running sweep carry
           on. An access that the core had already begun is completed there
           and its response is discarded.
=========  ===================================================================

No port accepts a transfer while the logic behind it is in reset. An access
that is held on the APB during a register-port reset starts once the reset
ends. An access held through a register-port reset that the core had already
begun is therefore done again, so a held ``CTRL`` write can commit twice and
leave ``PENDING`` at 1 after a sweep that took its set.

Sweep operation
===============

A sweep is started by an accepted ``pc_start`` and takes the committed sweep
settings, which are the fields of ``SWEEP_LEN`` and ``SWEEP_MODE`` as they
stood at the last write of ``CTRL``. A sweep has an active phase of
``COLUMNS`` beats and a tail of ``TAIL`` beats. Active beats come from the
rasterizer, except in a flush sweep, where the sequencer issues them itself
at one a cycle with zero pixels. Tail beats are issued by the sequencer
directly after the last active beat, at one a cycle with zero pixels, and
neither read nor write the pass buffer. ``STATUS.BUSY`` is high from the
accepted request until the last tail beat has been issued.

In a normal sweep ``rin_ready`` is first high at the third rising edge of
``clk`` after the edge that samples the accepted ``pc_start``. In a flush
sweep the first strobe is high at the 20th rising edge after that edge.

Clearing ``ENABLE`` stops the acceptance of new requests only. A running
sweep continues to the end of its tail, so software clears ``ENABLE`` and then
waits for ``STATUS.BUSY`` to fall before it restarts the rasterizer.

Beat arithmetic
---------------

For beat n of a sweep (n = 0 for the first beat) and line i (0 to 15), the
pixel p is the rasterizer's byte i of column n in the active phase of a
normal sweep, and zero in a flush sweep and in the tail. With the sweep's
fraction F (0 to 256, 256 means 1.0), the shares are:

=================  ==========================================
Share              Value
=================  ==========================================
first share        ``(p * F + 128) >> 8``
second share       ``p - first``
=================  ==========================================

The second shares of active column n are stored as the buffered shares of
column n for the next sweep. The buffered share B of line i at beat n is
zero if the sweep has ``FIRST`` set, if n is a tail beat, or if n is not less
than the previous sweep's ``COLUMNS`` (zero after a core reset). Otherwise it
is the second share of line i that the previous sweep stored for column n.

The crossbar sends four groups of eight lines to the partitions. Group g
drives beams 8g to 8g+7, and beam 8g+j takes line j of its group.

=============  =====================  =====================
Group          ``DIRECTION`` = 0      ``DIRECTION`` = 1
=============  =====================  =====================
0 (beams 0-7)  buffered, lines 0-7    first, lines 0-7
1 (8-15)       buffered, lines 8-15   first, lines 8-15
2 (16-23)      first, lines 0-7       buffered, lines 0-7
3 (24-31)      first, lines 8-15      buffered, lines 8-15
=============  =====================  =====================

The dose of beam b at beat n is x(n, b), as the table selects. The line delay
of beam b is D = 16 + ``STAGGER[b]`` beats, and its output is
``y(n, b) = x(n - D, b)`` for n of at least D, and zero before.

Seam blending acts in group g only in sweeps with ``SEAM[g]`` set. A lane
that is enabled and serves beam j of that group scales the beam's output
from beat D on, with the ramp index k = n - D:

=================  ==================================================
Quantity           Value
=================  ==================================================
accumulator        ``a(0) = START * 256``, ``a(k+1) = min(max(a(k) + STEP, 0), 65536)``
weight             ``w(k) = a(k) >> 8``, from 0 to 256
blended dose       ``z = (y * w + 128) >> 8``
=================  ==================================================

Where two enabled lanes serve the same beam, the lower-numbered lane acts
and the other is ignored. A beam that no lane serves passes ``z = y``.

The combined gain of beam b for a sweep is
``G = (BEAM_GAIN[b] * FACET_GAIN[f] + 1024) >> 11``, where f is the sweep's
facet. The code of beam b at beat n is
``min(1023, (z * G + 256) >> 9)``. Unit gains (2,048) give a code of 4z.

Every beat's codes use the staggers, seam lanes and gains of the sweep that
the beat belongs to, also while beats of the previous sweep are still in
flight.

Registers
=========

The registers lie in the core clock domain and are reached over APB. All are
32 bits wide; unused bits read zero and ignore writes. Values above a field's
range are clamped when written, and reads return the clamped value. The
clamp acts on the field's own bits as written, so bits above the field are
dropped first (``STAGGER`` written as 3,000 holds 952).

Control and status
------------------

The control and status registers are listed below.

=======  =====================  ======  ======================================
Offset   Name                   Access  Function
=======  =====================  ======  ======================================
0x000    ``CTRL``               RW      bit 0 ``ENABLE``; a write commits the
                                        staged sweep settings
0x004    ``STATUS``             RO      bit 0 ``BUSY``, bit 1 ``PENDING``
0x008    ``SWEEP_LEN``          RW      staged lengths
0x00C    ``SWEEP_MODE``         RW      staged fraction and flags
0x010    ``ACTIVE_LEN``         RO      lengths of the last accepted sweep
0x014    ``ACTIVE_MODE``        RO      fraction and flags of that sweep
0x018    ``PREV_LEN``           RO      bits 11..0, ``COLUMNS`` of the sweep
                                        before it, read against buffered columns
0x01C    ``FACET``              RO      bits 4..0, facet of the last accepted
                                        sweep
0x020    ``START_IGNORED``      RW      bits 15..0, ignored start requests
0x024    ``UNDERRUN``           RW      bits 15..0, underrun cycles
0x028    ``SWEEP_COUNT``        RW      bits 15..0, accepted start requests
0x02C    ``FULL_SCALE_LOW``     RW      bits 15..0, full-scale flags of
                                        beams 0 to 15
0x030    ``FULL_SCALE_HIGH``    RW      bits 15..0, full-scale flags of
                                        beams 16 to 31
=======  =====================  ======  ======================================

The fields of the sweep settings are listed below. ``ACTIVE_LEN`` and
``ACTIVE_MODE`` have the layout of ``SWEEP_LEN`` and ``SWEEP_MODE``.

==============  =======  ==============  ======  ============  =============
Register        Bits     Field           Reset   Range         Clamp
==============  =======  ==============  ======  ============  =============
``SWEEP_LEN``   11..0    ``COLUMNS``     2048    1 to 2048     0 reads 1,
                                                               above 2048
                                                               reads 2048
``SWEEP_LEN``   27..16   ``TAIL``        2016    0 to 4095
``SWEEP_MODE``  8..0     ``FRACTION``    128     0 to 256      to 256
``SWEEP_MODE``  12       ``DIRECTION``   0
``SWEEP_MODE``  13       ``FIRST``       0
``SWEEP_MODE``  14       ``FLUSH``       0
``SWEEP_MODE``  19..16   ``SEAM``        0
==============  =======  ==============  ======  ============  =============

``ACTIVE_LEN``, ``ACTIVE_MODE`` and ``FACET`` reset to zero. ``PREV_LEN``
reads the length that the last accepted sweep compared its buffered columns
against, so it is zero until the second sweep after a reset.

``STATUS.PENDING`` is set by a write of ``CTRL``, and cleared when an accepted
request takes the committed set and by a core reset. A request accepted in the
same cycle as a ``CTRL`` write takes the set committed before it, and
``PENDING`` stays set. The core cycle in which a ``CTRL`` write takes effect
cannot be told from the ports, so a request near a ``CTRL`` write has two
allowed outcomes. Either the sweep runs wholly on the older set and
``PENDING`` reads 1 after it, or it runs wholly on the new set and ``PENDING``
reads 0. A sweep never mixes the two. A ``CTRL`` write held through a
register-port reset can also give the new set with ``PENDING`` at 1 after the
sweep (section Resets). Without a new commit, every sweep takes the same
committed set again.

The three counters saturate at 65,535. A write of any value clears a counter.
Where a count and a clearing write fall in one cycle, the write wins.

The full-scale flags tell calibration which beams reach the top of the
modulator range. Beam b has bit b of ``FULL_SCALE_LOW`` for b from 0 to 15
and bit b - 16 of ``FULL_SCALE_HIGH`` for b from 16 to 31. Bits 31..16 of
both registers read zero. A flag is set at the end of each core cycle in
which ``mod_strobe`` is high and the beam's code on ``mod_code`` is 1023, and
stays set until it is cleared. A write clears the flags whose bits are
written as 1 and leaves the others. A flag that a beat sets and a write clears
at the same clock edge stays set, so no saturation is lost. Both registers
reset to zero with the core, and a register-port reset leaves them.

The core cycle in which a write takes effect cannot be told from the ports,
so a clearing write near a saturating beat has two allowed outcomes, as for
``CTRL``. A saturating strobe that ends before the write's setup phase
begins is cleared, so the flag reads 0 unless a later strobe sets it again.
A saturating strobe that starts after ``apb_pready`` of the write has been
sampled high always leaves the flag set. For a saturating strobe in between,
the flag may read either 0 or 1 after the write.

Facet gain table
----------------

``FACET_GAIN[f]`` for f = 0 to 31 lies at offset 0x100 + 4f, bits 11..0,
reset 2048 (unity), read and write. The entry for a sweep is read when its
start request is accepted.

Partition registers
-------------------

The registers of partition g lie at offset 0x400 + 0x100 g + 4w for word w
from 0 to 63, and are reached over the partition's configuration bus with
``cfg_addr`` equal to w. Beam j of partition g is beam 8g + j.

=========  ===================  ======  ======  ================  ==========
Word w     Name                 Bits    Reset   Range             Clamp
=========  ===================  ======  ======  ================  ==========
j          ``BEAM_GAIN[j]``     11..0   2048    0 to 4095
8 + j      ``STAGGER[j]``       10..0   0       0 to 2000         to 2000
16 + 4l    ``LANE_BEAM[l]``     2..0    0       beam j served
16 + 4l    ``LANE_ENABLE[l]``   8       0
17 + 4l    ``LANE_START[l]``    8..0    0       0 to 256          to 256
18 + 4l    ``LANE_STEP[l]``     15..0   0       signed, -32768
                                                to 32767
=========  ===================  ======  ======  ================  ==========

Lane l exists for l below ``SEAM_LANES``. The words of other lanes, word
19 + 4l and words 48 to 255 read zero and ignore writes.

Staggers and seam lanes may be written at any time. A partition takes them
when a sweep's first beat reaches it, so a write completed before the start
request is accepted acts for that sweep, a write during a sweep acts from the
next one, and a write in between may act for either. Beam gains and the
facet gain table may be written at any time. The combined gains are formed
from them when a start request is accepted, under the same rule, so a gain
write that completes while they are formed, in the 16 cycles after the
request is accepted, may act for that sweep or the next.

At the partition's ports, a stagger or lane write whose ``cfg_write`` comes
before the ``grp_first`` beat acts for that sweep, one after it from the next
sweep, and one in the same cycle for either.

Where requests meet
===================

The cases in which two requests can meet on one register or resource are
listed below with their outcome.

===================================  ========================================
Case                                 Outcome
===================================  ========================================
APB access during a core reset       ends with ``apb_pslverr``, no effect
``pc_start`` during a sweep          ignored and counted
``pc_start`` with ``ENABLE`` clear   ignored and counted
``CTRL`` write while a sweep runs    commits for the next sweep
``CTRL`` write with an accepted      the sweep takes the older set,
request in one cycle                 ``PENDING`` stays set
Counter clear with a count           the clear wins
Full-scale flag clear with a         the flag stays set
saturating beat at one edge
Stagger, lane or gain write during   acts from the next sweep
a sweep
Pass-buffer read and write of one    the read of column c always comes before
column                               its write, and a write meets a read only
                                     of another bank
Configuration read and write         never issued together; the bus carries
                                     one APB access at a time
===================================  ========================================

Partition ports
===============

The ports of ``beam_group`` are listed below for its native (south-east)
placement. All are timed to ``clk``.

=================  ====  =====  ===========================================
Port               Dir   Width  Function
=================  ====  =====  ===========================================
``clk``            in    1      core clock
``rst_n``          in    1      synchronized core reset, active low,
                                registered once more inside
``grp_data``       in    64     eight doses, beam j on bits 8j+7..8j
``grp_valid``      in    1      beat valid
``grp_first``      in    1      first beat of a sweep
``grp_seam``       in    1      seam lanes act in this sweep, taken with
                                ``grp_first``
``fct_gain``       in    12     facet gain, taken with ``fct_load``
``fct_load``       in    1      start of a facet
``cfg_addr``       in    8      configuration word
``cfg_wdata``      in    16     configuration write data
``cfg_write``      in    1      configuration write, one cycle
``cfg_read``       in    1      configuration read, one cycle
``cfg_rdata``      out   16     read data, valid two cycles after
                                ``cfg_read``, held until the next read or
                                a reset, which clears it
``code_data``      out   80     eight codes, beam j on bits 10j+9..10j
``code_strobe``    out   1      ``code_data`` holds one beat's codes
``scan_en``        in    1      scan shift enable
``scan_in``        in    2      scan chain inputs
``scan_out``       out   2      scan chain outputs
=================  ====  =====  ===========================================

``fct_load`` comes at least eight cycles before the ``grp_first`` beat of the
same sweep, and at least 32 cycles after the previous ``fct_load``. After a
core reset the first beat that a partition receives carries ``grp_first``,
and its sweep's ``fct_load`` comes before it.
``code_strobe`` is high at the eighth rising edge after the edge that samples
``grp_valid``, once for every beat.
