=================================
Lacewing-BIF verification plan
=================================

.. sectnum::

Approach
========

Lacewing-BIF is verified against Lacewing-BIF interface and register map,
which defines what is seen at the ports and registers, and against the targets
in Lacewing-BIF design specification, Targets. The specification and a
reference model come before the RTL. The self-checking testbench is written
from the documents without the RTL source, so that it does not share the
RTL's reading of them.

This document is the plan. Results of the sign-off runs are kept in the run
records. The outcomes that a check itself reports, and the mutants that the
testbench does not catch, are given here. A check or script that cannot run,
because of a missing file, a crash or a time-out, counts as failed.

Reference model
===============

The reference model is written in Python with the standard library only. It
works at beat level, without cycles, and is bit-exact to the interface
document. Its input is a sequence of register writes, start requests (with the
facet and with or without ``ENABLE``) and the pixel columns of each sweep. Its
output is the 32 codes of each beat of each sweep, and the register, status
and counter values that software would read between sweeps.

The model covers the splitter, the pass buffer with ``FIRST`` and the
previous-length rule, the crossbar rotation, the line delay with start
blanking, the seam lanes per group, the combined gain and the code, the staged
sweep settings, register clamping, the counters, the core reset and flush
sweeps. Its tests compare it with values worked by hand from the formulas, at
the extremes of the arithmetic and for the cases DR-7, DR-8 and DR-9. A
self-test runs a short built-in scenario and prints a checksum of all codes,
which a simulation's codes can be compared with.

Testbench
=========

The top-level testbench ``bif_tb`` instantiates ``bif_top`` as ``dut``. It
drives the rasterizer, the polygon controller and the APB, and keeps a
scoreboard of its own, written from the interface document. The partitions
are tested where they stand, through the top's ports.

The testbench checks the following in each run:

* each strobe's 320 code bits against the scoreboard, in order, and the
  number of strobes
* that ``mod_code`` holds while ``mod_strobe`` is low
* that ``rin_ready`` is low outside an active phase and during a core reset,
  and that no sweep takes more than ``COLUMNS`` beats
* the APB responses (``apb_pready``, ``apb_pslverr`` and read data), ``STATUS``
  and the counters
* that the latency from an accepted beat to its strobe is the same for all
  beats of a run
* that no control output (``rin_ready``, ``mod_strobe``, ``apb_pready``,
  ``apb_pslverr``) is unknown once reset has acted
* the APB response rule of section 3.1 at every ``pclk`` edge

``clk`` takes its period from the ``+period_ns`` argument (0.941). ``pclk``
runs at 10 ns with a phase offset that differs between runs, because the two
clocks are asynchronous. A watchdog ends a hung run. The testbench does not
override parameters, reach inside ``dut``, use DPI or write files, and it
stays clean in Verilator and in the four-state simulator.

Each run is one entry of plusargs and prints ``BENCH PASS`` or ``BENCH FAIL``
as its verdict. After ``BENCH FAIL`` the bench calls ``$fatal``, so that the
simulator exits with a nonzero status, because ``$finish`` exits with 0
whatever its argument. The twelve runs together took 22.5 s in Verilator in
the sign-off command's bench check of run 021, under the 40 s allowed for all
runs together, the register-reset bench's run (about 8 s) included. The runs are listed below with the review cases
that they cover.

.. list-table::
   :header-rows: 1
   :widths: 18 64 18

   * - Run
     - Checks
     - Review cases
   * - ``+test=workload``
     - Sustained full-rate sweeps of 2,048 columns, a ``FIRST`` sweep and
       then normal ones. Prints ``FIGURE codes_per_cycle``, which is 32 times
       the strobes over the cycles from the first to the last strobe of a
       sweep's active columns, inclusive, and must reach 32. Its activity
       gives the power figures.
     - DR-11
   * - ``+test=direction``
     - Both ``DIRECTION`` values, ``FIRST`` and ``FLUSH`` sweeps, buffered
       shares carried across sweeps, crossbar rotation.
     - DR-11
   * - ``+test=stagger``
     - ``STAGGER`` 0 and 2,000 on the first sweep after reset, stagger raised
       between sweeps, a tail shorter than 16 + the largest stagger.
     - DR-3
   * - ``+test=seam``
     - Seam lanes and per-group ``SEAM`` bits. A stripe start and a stripe end
       in each direction, with both passes of the seam lines checked. Lane
       priority, ramp clamps at 0 and 256. Lane beams and steps of every
       lane rewritten while a 2,048-column sweep pauses at column 64, in a
       sweep where all four groups carry doses, act from the next sweep.
     - DR-10
   * - ``+test=gain``
     - Beam gains, the facet gain table, code saturation at 1,023, and gains
       changed between facets while beats of the old facet are in flight.
       Beam and facet gains written after a request was accepted, while the
       rasterizer holds back the sweep's first column, act from the next
       sweep only.
     - none
   * - ``+test=sweep_control``
     - Underrun pauses. Start requests during a sweep and its tail, ignored
       and counted. ``ENABLE`` cleared in mid-sweep, where the sweep runs to
       the end of its tail and ``BUSY`` falls after it. The 32-cycle minimum
       between accepted starts.
     - DR-14
   * - ``+test=registers``
     - Reset values and read and write of every register. Clamping on write
       and in the stream. Staged settings committed by the ``CTRL`` write,
       with a start request between the two setting writes and after the
       commit. ``PENDING``, and a counter clear against a count. APB
       transfers back to back and with wait states (section 3.1). Start
       requests swept across a ``CTRL`` write (section 3.2).
     - DR-7, DR-9
   * - ``+test=prev_len``
     - Sweeps of 2,048, 1,024 and 2,048 columns in one stripe.
     - DR-8
   * - ``+test=core_reset``
     - Core reset alone in mid-sweep, with start requests before and after
       ``ENABLE`` is set again. An APB access during the core reset ends with
       ``apb_pslverr`` and no effect. An access in the first cycle after the
       reset ends.
     - DR-4
   * - ``+test=apb_reset``
     - Register-port reset alone in mid-traffic while the core and the sweep
       carry on. An access held during the reset, and one in the first cycle
       after it ends.
     - none
   * - ``+test=reset_min``
     - Each reset at its 40 ns minimum, alone and both together, applied at
       every cycle of an APB transfer from a random start state, with an
       access right after.
     - none
   * - ``+test=random +seed=1``
     - Random settings, gains, staggers, lanes and underrun pauses over
       several short sweeps.
     - none

Each run after the first sweep reads words that the SRAM model has
overwritten and therefore also covers DR-11. The same runs are repeated on the
synthesized and the final netlists, from three random start states and from
all ones.

APB transfers
-------------

The testbench's APB master drives a setup phase of one cycle and then holds
address, direction and write data until it sees ``apb_pready`` high. Read
data is taken only in that cycle. A burst keeps ``apb_psel`` high between
transfers, so each setup phase falls in the cycle after the transfer before
it completed.

A monitor samples the bus at every rising edge of ``pclk`` in every run, from
the first register-port reset on. The run fails when ``apb_pready`` or
``apb_pslverr`` is high outside an access phase (``apb_psel`` and
``apb_penable`` high), when ``apb_pslverr`` is high without ``apb_pready``,
or when the master changes address, direction or write data in an access
phase. The ``registers`` run adds the cases below.

============  ==========================================  ===================================
Case          Transfers                                   Checked
============  ==========================================  ===================================
Back to back  34 writes and reads of facet gains,         each read against the model after
              partition words, ``SWEEP_LEN`` and an       the write before it, 33 setup
              unmapped address, with ``apb_psel`` held    phases in the cycle after a
              high throughout                             completion
Wait states   13 reads whose neighbours hold other        three wait states or more in each,
              values                                      other data on ``apb_prdata`` in
                                                          the first wait state of all 13
============  ==========================================  ===================================

A master whose access phase starts late is not APB and is not tested. The
plusarg ``+apb_setup_cycles=N`` makes the master hold its setup phase for N
cycles, only to show that the monitor fails. It was run with the bridge as
committed and with a copy, not kept, whose response ignores ``apb_penable``.
The results are listed below.

================  ============  ==================================================
Bridge            Setup phase   Result
================  ============  ==================================================
as committed      1 cycle       all twelve runs pass
as committed      10 cycles     no protocol error in any run; ``registers`` and
                                ``reset_min`` fail only their own checks, which
                                count on a setup phase of one cycle
copy              1 cycle       ``apb_reset`` passes, because a response takes
                                four cycles or more
copy              10 cycles     ``apb_reset`` and ``registers`` end with ``BENCH
                                FAIL``, first error ``APB protocol: apb_pready 1
                                apb_pslverr 0 outside an access phase (apb_psel 1
                                apb_penable 0)``
================  ============  ==================================================

Start request against a CTRL write
----------------------------------

The ports can't align a start request with the core cycle in which a
``CTRL`` write takes effect. The ``registers`` run therefore places one
request at each of 31 offsets from the setup edge of a ``CTRL`` write,
counted in core cycles: every offset from -8 to 16, and 24 to 104 in steps of
16. The write commits the other of two sets, which differ in every field
that the sweep takes (12 columns, tail 20, ``FRACTION`` 64, and 20 columns,
tail 28, ``FRACTION`` 192 with ``DIRECTION``). The rasterizer holds back the
sweep's first column while ``ACTIVE_LEN`` and ``ACTIVE_MODE`` are read.

Both registers must show the same set, every strobe of the sweep must match
the scoreboard for that set, and ``STATUS.PENDING`` must read 1 after it for
the older set and 0 for the new one. A request before the write's setup edge
must take the older set, and one after the write has completed the new set.
The outcomes are listed below.

=============  ===========  =============  =======
Offsets        Set taken    PENDING after  Offsets
=============  ===========  =============  =======
-8 to 2        older        1              11
3 to 104       new          0              20
=============  ===========  =============  =======

The boundary lay between offsets 2 and 3 in every run made, at several
``pclk`` phases.

Full-scale flags
----------------

Revision 1.2 added ``FULL_SCALE_LOW`` and ``FULL_SCALE_HIGH`` (Lacewing-BIF
interface and register map, Control and status). In revision 1.2 the
testbench, the reference model and the RTL of the flags were patches applied
to a copy of the release 1.1 sources, and the results of this section up to
section 3.7 were taken on that copy. Revision 2.0 carries the same files in
``rtl/``, ``tb/`` and ``model/``.

The scoreboard keeps one flag for each beam. A strobe whose expected code for
the beam is 1023 sets the flag, and the time of that strobe is kept. A core
reset clears the flags and a register-port reset leaves them. A clearing
write is judged separately for each flag written as 1, from the last
saturating strobe of its beam, as listed below. The setup phase is taken to
begin one ``pclk`` cycle before the edge at which ``apb_psel`` is first
sampled high.

===============================================  ===========================
Last saturating strobe of the beam               Flag after the write
===============================================  ===========================
ended before the write's setup phase began       0
started after the edge at which ``apb_pready``   1
was sampled high
any other time                                   0 or 1, taken from the
                                                 next read
===============================================  ===========================

Every read of either register is checked against the scoreboard as follows.
A flag that was certainly set when the read began must read 1, a flag that
no saturating strobe could have set by the end of the read must read 0, and
bits 31..16 must read zero. A flag that a strobe sets during the read may
read either way. Near a core reset, a flag that was set before it may also
read 0.

The sign-off command allows twelve runs, and all twelve are in use, so the
flag checks extend existing runs rather than add new ones. Both registers are
read with the counters at the end of every run. The additions are listed
below.

.. list-table::
   :header-rows: 1
   :widths: 18 64 18

   * - Run
     - Added checks
     - Review cases
   * - ``+test=workload``
     - Random doses at the workload's gains never reach full scale, and both
       registers read 0 after the three sweeps. ``FIGURE codes_per_cycle``
       is still printed, at 32.
     - DR-16
   * - ``+test=gain``
     - The flags that the gain sweeps set, cleared with bits 31..16 written
       too. One flag, beam 15 alone at ``BEAM_GAIN`` 4,095. Several flags
       from one sweep, beams 0, 7 and 15 on buffered shares and 16, 23 and
       31 on fresh ones. Clears of some flags only (writes of 0x0081,
       0x8000, 0x0001, 0 and 0xFFFF0000), then flags set again beside the
       ones that stayed. A code of exactly 1023 without the clamp (beam gain
       2,054) sets a flag, and 1022 (2,053) does not. Ten sweeps give every
       beam each code 1023 - 2^k, one bit short of full scale, for k from 0
       to 9, and no flag may be set. A clearing write swept over a
       saturating strobe (Clearing write against a saturating strobe).
     - DR-16, DR-18
   * - ``+test=registers``
     - 0x02C and 0x030 are no longer in the list of unmapped addresses. Both
       registers are read at their reset values and with the counters.
     - DR-16
   * - ``+test=core_reset``
     - A core reset alone in mid-sweep with flags set in both registers.
       ``FULL_SCALE_LOW`` is read in the first ``pclk`` cycle after the reset
       ends and ``FULL_SCALE_HIGH`` right after it, and both read 0 again
       after the register port's window. The same with both resets together,
       ``FULL_SCALE_HIGH`` read first. A third core reset in mid-sweep, again
       with flags in both registers, takes clearing writes of both registers
       and a read of ``FULL_SCALE_LOW``, which must all end with
       ``apb_pslverr``. A clearing write of ``FULL_SCALE_HIGH`` starts in the
       first ``pclk`` cycle after the reset ends and one of
       ``FULL_SCALE_LOW`` follows it. Either may end with ``apb_pslverr``.
       Both registers read 0 right after and again after the window. Sweeps
       after the window then set flags in both registers, which read 1 until
       a clearing write and 0 after it.
     - DR-16
   * - ``+test=apb_reset``
     - Two register-port resets with flags set in both registers, one
       register read in the first cycle after each reset ends and the other
       right after it. The flags are kept. Then a register-port reset of 150
       ns during a sweep in which every beam reaches full scale on one beat
       only (section 3.8).
     - DR-16
   * - ``+test=random +seed=1``
     - The flags of random gains and settings, read at the end of the run.
     - none

The flags are zero throughout a core reset and its register-port window,
because the reset clears them and no sweep can start before ``ENABLE`` is
written again. A clearing write there can therefore differ from the rule only
in its response, in a flag that reads 1 afterwards, or in a later flag that it
clears, and ``core_reset`` checks all three.

The reference model holds the flags too. A sweep sets the flags of every beam
that has a code of 1023 in any of its beats, a write clears the flags written
as 1, and a core reset clears both registers. A single strobe can be given to
the model with the writes that take effect at the same edge, and the set
wins. Seven tests were added to the model's hand-worked checks, which now
number 53, and all pass.

Clearing write against a saturating strobe
------------------------------------------

Beam 15 or beam 16 is driven to full scale on exactly one beat of a short
sweep, the beat that carries column 0 after the line delay. The rasterizer
holds back the column of that beat and releases it so that the strobe comes
at a chosen offset from the setup edge of a write that clears that flag
alone, counted in core cycles. The offsets are -20, -17 and -14, every offset
from -12 to 12, and 16 to 104 in steps of 8, 40 in all, taken in turn with
beam 16 (bit 0 of ``FULL_SCALE_HIGH``) and beam 15 (bit 15 of
``FULL_SCALE_LOW``). The other 30 flags are set throughout, so each write
must leave them. After each trial the register is read and checked as in
Full-scale flags. The outcomes in the ``gain`` run are listed below.

=========================================  ======  ======  ======
Strobe against the clearing write          Trials  Read 0  Read 1
=========================================  ======  ======  ======
ended before the setup phase began         3       3       0
in between                                 33      14      19
started after ``apb_pready``               4       0       4
=========================================  ======  ======  ======

The last offset that read 0 was 1 and the first that read 1 was 2. The
``gain`` run was repeated at eight other ``pclk`` phases, from 0.57 to 7.87
ns, and the boundary lay between offsets 1 and 2 in each.

Bad inputs of the flag checks
-----------------------------

The new checks were run against the release 1.1 RTL and against copies of
the patched RTL, none of which is kept. The results are listed below.

==================================  =========================================
RTL                                 Result
==================================  =========================================
release 1.1, without the flags      ``gain``, ``registers``, ``core_reset``,
                                    ``apb_reset`` and ``random`` end with
                                    ``BENCH FAIL``, for example ``FULL_SCALE_LOW
                                    (0x02c) read 0x00000000, flags 0xefff lost
                                    (set before the read: 0xefff)``
a write clears every flag of its    ``gain`` ends with ``BENCH FAIL``, first
register                            error ``FULL_SCALE_LOW after beams 0 and
                                    7 were cleared (0x02c) read 0x00000000,
                                    expected 0x00008000``
flags not cleared by a core reset   ``core_reset`` ends with ``BENCH FAIL``,
                                    first error ``FULL_SCALE_HIGH right after
                                    a core reset (0x030) read 0x0000ffff,
                                    flags 0xffff set without a code of 1023
                                    (possible: 0x0000)``
a clear wins over a set at the      all runs pass, and the boundary of
same edge (``FULL_SCALE_LOW``)      section 3.4 lies between offsets 2 and 3
==================================  =========================================

The last row is expected. Under the rule of the interface document, a strobe
that ends at the edge where the clear acts falls between the setup phase and
``apb_pready``, where either outcome is allowed.

The checks of the register-port reset with saturating strobes and of the
clearing writes near a core reset were run against two further copies,
which are kept as patches. The first drops the flags' set input while the
register-port reset acts, as the core sees it through a synchronizer. The
second ends writes during a core reset without ``apb_pslverr``. ``make
bench-faults`` applies each patch to a copy of the RTL, runs one run and
fails unless that run ends with ``BENCH FAIL`` and the error below.

==================================  =========================================
RTL                                 Result
==================================  =========================================
flag sets lost in a port reset      ``apb_reset`` ends with ``BENCH FAIL``,
                                    error ``FULL_SCALE_LOW in the first cycle
                                    after a register-port reset with
                                    saturating strobes (0x02c) read
                                    0x0000000f, flags 0x00f0 lost (set before
                                    the read: 0x00ff)``
writes in a core reset succeed      ``core_reset`` ends with ``BENCH FAIL``,
                                    error ``APB write of 0x02c overlapped a
                                    core reset but ended without
                                    apb_pslverr``
==================================  =========================================

The first copy passes the two register-port resets that ``apb_reset`` made
before, because no flag is set while they act.

``make bench-faults`` also holds the bad input of the register-reset bench
(section Register values through each reset).

One-bit changes of the flag logic
---------------------------------

The sign-off command's draw of mutants did not reach the flag logic (see the
figures below). The flag logic was therefore also given 15 one-bit changes
by hand, each in a copy of the patched RTL. The ``workload``, ``gain``,
``registers``, ``core_reset``, ``apb_reset`` and ``random`` runs were made on
each copy, and all 15 were caught, as listed below.

==========================================================  =================
Change                                                      Caught by
==========================================================  =================
detectors ignore ``mod_strobe``                             ``gain``,
                                                            ``core_reset``
beam 5's detector ignores code bit 0                        ``gain``
beam 20's detector ignores code bit 9                       ``gain``
beam 31's detector ignores code bit 4                       ``gain``
beam 12's detector stuck at 0                               four runs
beam 27's detector stuck at 1                               all six runs
clear of ``FULL_SCALE_LOW`` stuck at 0                      ``gain``
clear of ``FULL_SCALE_HIGH`` stuck at 1                     ``gain``,
                                                            ``registers``,
                                                            ``random``
bit 9 of the low clear mask stuck at 0                      ``gain``
bit 12 of the high clear mask stuck at 1                    ``gain``
set of beam 3 stuck at 0                                    four runs
``FULL_SCALE_HIGH`` not reset                               ``core_reset``
read data bit 6 of ``FULL_SCALE_LOW`` stuck at 1            five runs
read data bit 14 of ``FULL_SCALE_HIGH`` stuck at 0          four runs
address of ``FULL_SCALE_HIGH`` with bit 0 inverted (0x034)  five runs
==========================================================  =================

The three changes to single detector inputs are caught only by the sweeps
one bit short of full scale.

Full-scale flag proof
---------------------

The testbench cannot tell from the ports whether a flag that a beat sets and
a write clears at the same clock edge stays set, as Lacewing-BIF interface
and register map, Control and status, requires. A copy of the RTL in which
the clear wins passes every bench run, so the rule is proved on
``reg_block`` of revision 1.2 instead. A checker written from the interface
document is bound into the module, and all inputs of ``reg_block`` are left
free, ``full_scale`` included. At every rising edge with ``rst_n`` high the
checker requires each flag of ``FULL_SCALE_LOW`` (bit b for beam b) and of
``FULL_SCALE_HIGH`` (bit b - 16) to become the old flag, cleared where the
write to the register at the edge wrote a 1, and then set where the beam's
``full_scale`` bit was high. At an edge with ``rst_n`` low both registers
must become zero. After a read of either register, ``access_rdata`` bits
27..16 must be zero. The clock gates use the behavioural cell model of the
reset bench, and the flip-flops and the gate latches are modelled on half
clock periods, so the gated registers load only where their gate is open.

The proof ran in Yosys with yosys-smtbmc and Z3 as a k-induction, with a
base case of 8 half periods and a limit of 40 s for each step. It holds for
every state and every input sequence. It was also run on three bad inputs,
each a patch of ``reg_block`` that must fail. The results are listed below.

============  ===================================  =========  ==========================================
Case          Change                               Outcome    Failure
============  ===================================  =========  ==========================================
rule          none                                 proved     induction of 2 steps, 5.4 s
clear_wins    clear wins over a beat at one edge   failed     ``high_rule`` in step 3, bit 3 of
                                                              ``FULL_SCALE_HIGH`` reads 0 after an
                                                              edge with clear 1 and beat 1, 1.1 s
reset_kept    reset leaves the flags               failed     ``low_reset`` and ``high_reset`` in step
                                                              3, ``FULL_SCALE_LOW`` reads 0x8000 after
                                                              an edge with ``rst_n`` low, 1.2 s
read_upper    flags of the other register read in  failed     ``read_upper`` in step 3, bits 27..16
              bits 27..16                                     read 0x080, 2.0 s
============  ===================================  =========  ==========================================

``make flag-proof`` repeats the proof and fails unless it is proved.
``make flag-proof-open`` runs the bad inputs and fails unless each of them
fails on its own assertion. A missing tool or source, a patch that does not
apply, a time-out or an induction that does not close counts as a failure.
Bits 31..28 of the read data are added by the APB bridge and are not part of
this proof. The full-scale detectors in ``egress`` and the outcome of a write
near a saturating strobe at the ports are not covered by it either.

Saturating strobes through a register-port reset
------------------------------------------------

At top gains, a pixel of 255 in column 0 alone reaches full scale in every
beam, on the beat that carries column 0 after the beam's line delay and on no
other. The staggers place these beats as listed below, 8 cycles apart within
each set. The register-port pin falls when beat 560 strobes and stays low for
150 ns, so the reset acts from about beat 580 to about beat 760.

====================  =========  ===============  ===========================
Beams                 Stagger    Saturating beat  Flag read after the reset
====================  =========  ===============  ===========================
0 to 3, 16 to 19      0 to 56    16 to 72         1
4 to 7, 20 to 23      600 to     616 to 672       1
                      656
8 to 15, 24 to 31     1,400 to   1,416 to 1,472   0
                      1,456
====================  =========  ===============  ===========================

``FULL_SCALE_LOW`` is read in the first ``pclk`` cycle after the reset ends and
``FULL_SCALE_HIGH`` right after it, so both reads end near beat 1,000. Both
registers read 0xFFFF after the sweep. The run fails unless the saturating
beats fall as planned, before the reset has acted, between its action and
the rising pin, and after both reads.

Register values through each reset
----------------------------------

A second bench of ``bif_top``, ``register_reset_tb`` in
``tests/register_reset``, checks every register against its reset value
after each reset, with the register first loaded off that value. It is
written from Lacewing-BIF interface and register map, Resets and Registers,
and stands beside the testbench, which is locked. It instantiates
``bif_top`` as ``dut``, drives the rasterizer, the polygon controller and
the APB, and reads 237 registers at the register port: the 13 control and
status registers, the 32 facet gains and words 0 to 47 of each partition.
Each read must equal the interface's value bit for bit, so an unknown bit
fails in four states. Its one run, ``+test=resets``, takes the steps below
in order.

.. list-table::
   :header-rows: 1
   :widths: 6 60 34

   * - Step
     - State
     - Every register read against
   * - 1
     - both resets from the power-up state
     - its reset value
   * - 2
     - loaded: facet gains 0x7FF and 4,095 for facet 21, beam gains 4,095,
       staggers 8 + 2j + g for beam j of partition g, every seam lane that
       answers enabled for beam 7 - l with start 256 and step 0x5A5A. Two
       sweeps of 64 columns and a tail of 40 on facet 21 with ``SEAM``
       0xF, the first with ``FIRST``, saturate every beam's code, take
       underruns from a rasterizer that pauses one cycle in 29, and count
       one ignored request. Then ``SWEEP_LEN`` 0x081F07FF and
       ``SWEEP_MODE`` 0x000F707F, every field off its reset value, are
       committed, so ``PENDING`` reads 1
     - the loaded value; the bench fails if any register would read its
       reset value here
   * - 3
     - register-port reset alone
     - the loaded value
   * - 4
     - core reset alone, 200 cycles into a flush sweep of the committed
       set, after a second commit
     - its reset value
   * - 5
     - a ``CTRL`` write with no write of ``SWEEP_LEN`` or ``SWEEP_MODE``
       since the core reset, and a start request on facet 3
     - ``ACTIVE_LEN`` and ``ACTIVE_MODE`` read the reset values of
       ``SWEEP_LEN`` and ``SWEEP_MODE``, ``FACET`` reads 3 (these three
       only)
   * - 6
     - everything loaded again and committed twice, both resets together
       in a flush sweep
     - its reset value

The counters and flags are expected from the bench's own count at the ports:
the cycles with ``rin_ready`` high and ``rin_valid`` low, and the beams with
a code of 1,023 at a strobe. The bench runs in two places:

* ``make register-reset`` runs it in the four-state simulator at 941 and at
  870 ps (1,188 reads a run). Registers start unknown there, so a register
  that no reset reaches fails at step 1. CI and ``make signoff`` run it.
* The sign-off configurations of ``bif_top`` and ``bif_top_1150`` list it
  as an extra bench, with one run in Verilator from a random start
  (``+verilator+rand+reset+2``, seed 11). The command's coverage and mutant
  checks run it beside the testbench's runs, in CI too, and the mutant
  check requires every run to pass with no mutant on. The command's bench
  check and its netlist simulations run the testbench's twelve runs only,
  and at a release the extra bench counts for neither coverage nor
  mutants. The run takes about 8 s in Verilator for 149 us of simulated
  time.

It does not run on the synthesized or final netlists, and the sign-off
command runs it from one random start only. Seeds 1 to 6 at 870 ps passed
once in run 021.

Its bad input is a copy of the RTL in which the staged ``SEAM`` field of
``SWEEP_MODE`` is left out of the reset (``tests/bench_faults/seam_reset_lost.patch``).
The copy passes all twelve runs of the testbench: it differs from the RTL
only where a ``SEAM`` other than 0 is staged before a reset and not written
again before it is read or committed, which no run does, and Verilator
starts the testbench's registers at zero. Three checks must see it
fail, with the results below (run 021).

==============================  ===============================================
Check                           Result on the bad copy
==============================  ===============================================
``make register-reset-fault``   both runs of ``make register-reset`` fail,
                                first error ``SWEEP_MODE after the first reset
                                of both pins: read 0x000x0080, expected
                                0x00000080``
``make bench-faults``,          the bench as the sign-off command builds it
``seam_reset_lost``             ends with ``BENCH FAIL``, error ``SWEEP_MODE
                                after a core reset alone in mid-sweep: read
                                0x000f0080, expected 0x00000080``
sign-off command's design,      coverage and mutants end in error: the run of
bench, coverage and mutant      ``register_reset_tb`` does not pass, first
checks, as CI runs them         error ``SWEEP_MODE after the first reset of
                                both pins: read 0x000a0080``; design and bench
                                pass
==============================  ===============================================

The same kind of copy was made once for each of the other six reset
assignments of the staged settings in ``reg_block`` (run 021). The
testbench's twelve runs caught ``COLUMNS``, ``TAIL``, ``FRACTION`` and
``FIRST`` and missed ``DIRECTION`` and ``FLUSH`` as they missed ``SEAM``;
``make register-reset`` caught all six at step 1. These copies are not kept
as bad inputs.

Sign-off checks
===============

The sign-off command is configured for ``beam_group`` and for ``bif_top`` in
the modes func and shift, and the partition is signed off first. Both levels
name the project's SRAM model as the macros' simulation model. The checks are
grouped below.

.. list-table::
   :header-rows: 1
   :widths: 14 52 16 18

   * - Group
     - Checks
     - Level
     - Review cases
   * - function
     - testbench on the RTL, coverage, mutants, and the testbench on the
       synthesized and final netlists; the register-reset bench of section
       Register values through each reset counts for coverage and mutants
       at ``bif_top``
     - both, through the top's testbench
     - DR-3, DR-4, DR-7 to DR-11, DR-14
   * - logic
     - cell count against the planned figure, equivalence of the final
       netlist with the synthesized one and with the RTL, netlist structure,
       clock-domain crossings
     - both
     - none
   * - layout
     - legal placement and taps, macros, supply grid, routing, antennas,
       power on the workload, static IR drop
     - both
     - DR-2, DR-5
   * - decks
     - DRC and LVS of the GDS
     - both
     - none
   * - timing
     - setup and hold in both modes at the slow and fast corners with
       extracted parasitics and 5% OCV, clock tree and skew at port
       registers, slew, capacitance and fanout, constraints and exceptions
     - both
     - DR-12, DR-13
   * - project
     - locked limits, a passing run of the partition before the top, the
       ``codes_per_cycle`` goal, the run record
     - both
     - none

The command does not time across the two levels or compare their budgets.
Those are left to the project's scripts.

Mutant survivors
----------------

The function group draws 30 mutants over all modules and 20 in control logic
at each level, and the partition's draw is judged through the top's
testbench. The runs with the testbench of section 3 gave the figures below.

=========================  =============  ==============
Figure                     ``bif_top``    ``beam_group``
=========================  =============  ==============
bench runs passed          12 of 12       12 of 12
line coverage              99.4%          100%
branch coverage            99.1%          100%
mutants, all               29 of 30       29 of 30
mutants, control           15 of 20       19 of 20
=========================  =============  ==============

With the register-reset bench counted too, the figures of ``bif_top`` are
the same (run 021).

The mutants that survived the earlier testbench are listed below with their
outcome now. Numbers are those of each level's draw.

=====  ==========  ===========================================  ===================================
Level  Mutant      Change                                       Outcome
=====  ==========  ===========================================  ===================================
top    92          ``combined_valid`` of ``u_group3`` stuck     caught by ``gain``: beam gains
                   high, so beam 0's combined gain follows      written while the first column is
                   ``BEAM_GAIN`` until the first beat           held back
top    90          gain former of ``u_group0`` never reset      survives, no output differs, proved
                                                                equal
top    93          ``product_valid`` of ``u_group0`` resets     survives, no output differs, proved
                   to 1                                         equal
top    95          line delay of beam 12 reads at every phase   survives, no output differs, proved
                                                                equal
top    101         seam lanes of ``u_group3`` never reset       survives, no output differs, proved
                                                                equal
top    105         ``beat_first`` of ``u_group2`` resets to 1   survives, no output differs, proved
                                                                equal
part.  98          lane 5 takes its settings in every cycle     caught by ``seam``: lane writes
                                                                during a paused sweep
part.  25          lane 4 takes its settings half a cycle       survives, no output differs, proved
                   early (clock of its gate inverted)           equal
part.  95          seam lanes never reset                       survives, no output differs, proved
                                                                equal
=====  ==========  ===========================================  ===================================

Each of the seven mutants was simulated beside the RTL as committed. The
mutant is a copy of the RTL in which a define selects the change, and both
designs take the same inputs. The pair ran the twelve runs of section 3 from
an all-zero and from an all-one start, and one more run that applies a core
reset at 14 points from 0 to 400 cycles after a request is accepted and
follows each reset with a whole sweep on new settings. Every output was
compared at each falling edge of its clock, valid or not, once its reset had
acted. No output differed in any of the 26 runs of any of the seven mutants,
while the state that each mutation changes did differ inside the pair. No
test can catch a mutant whose outputs never differ, so each was given to a
proof instead.

Each proof compares the RTL as committed with the mutant copy over the
smallest group of modules that decides the mutant, from all zeros and under
any sequence of resets. In these copies each clock gate becomes an enable of
its flip-flops, which is exact because the gate's latch takes its enable
while the clock is low. Part. 25 loads its lane at the falling edge, and
every reader samples at the rising edge, so its copy shows the loaded value
from that edge on as a bypass of the register. Where the partition's own
rules are needed, the inputs pass through a filter that lets through exactly
the sequences that Lacewing-BIF interface and register map, Partition ports,
allows: one ``fct_load`` for each sweep, at least 8 cycles before its first
beat and at least 32 cycles after the one before, a first beat after each
reset that carries ``grp_first``, and no beat or ``fct_load`` while the
partition is in reset. The proofs ran in ABC's ``dprove`` under Yosys, each
with a limit of 1,200 s. Top 95 ran as a k-induction in ``yosys-smtbmc`` with
Z3 under the same limit, with the SRAM's words kept as an array that may hold
any contents at the start. The copies are made again
from the RTL and the testbench as committed by the make targets below, which
stay outside continuous integration. ``make mutant-pairs`` repeats the 26
runs of each mutant beside the RTL and fails if any run fails to build or
run. ``make mutant-proofs`` repeats every proof in the table below and fails
unless each outcome is the one recorded there. ``make mutant-proofs-open``
repeats the bad inputs described further on, each of which must fail. The
proofs are listed below.

=================  ===============================  ==================================  ==========  ============
Mutant             Modules                          Compared                            Rules       Result
=================  ===============================  ==================================  ==========  ============
top 105            ``beam_group``                   every output, and the SRAM pins     none        equal, 236 s
                                                    where they act
top 93             ``beat_control``,                the gains where ``gain_valid``      partition   equal, 75 s
                   ``gain_former``                  loads them
top 90             ``beat_control``,                the gains where ``gain_valid``      partition   equal, 17 s
                   ``gain_former``                  loads them
top 101, part. 95  ``beat_control``,                the blended doses where             partition   equal, 506 s
                   ``seam_blend``                   ``gain_valid`` loads them
part. 25           ``beat_control``,                the blended doses where             partition   equal, 283 s
                   ``seam_blend``                   ``gain_valid`` loads them           and gap
top 95             ``beat_control``, one            delayed dose, ramp start and        partition   equal, 1 s
                   ``line_delay`` and its SRAM      SRAM write pins
=================  ===============================  ==================================  ==========  ============

The gains and the blended doses reach the codes only through the gain
multipliers, which load them where ``gain_valid`` is high, so they are
compared there. In the proof of top 105 the line-delay SRAMs are cut at
their pins. Both sides take the same read data, and the pins are compared
on each access (address), on each write (data) and always (enables), which
keeps the proof exact without the SRAMs' contents. Top 95 changes the reads,
so its proof keeps the words in one SRAM written through the committed
side's pins, read by each side through its own port, and compares the write
pins of the two sides.

The proof of top 95 keeps the line delay at full size. The SRAM holds its 256
words of 64 bits as an array of the solver, so no data width or depth was
narrowed and no argument from a smaller copy is needed. Each side's read data
is the addressed word in the cycle after a read and is free in every other
cycle, which is a superset of the SRAM model's behaviour because the line
delay takes read data only in that cycle. The stagger passes through the clamp
to 2,000 of Lacewing-BIF interface and register map, Partition registers,
before it reaches both sides.

The plain proofs of top 90 and of top 101 with part. 95 ended undecided at
1,200 s. Both were then proved by induction (ABC's ``ind``, with the first
cycles checked by ``bmc3``) together with helper invariants that say when
the two sides agree, which are proved along with the outputs. For the seam
lanes, the loaded settings, ramp and ramp state agree from the first beat
taken after a reset, the registers that only beats load agree always, and no
beat is past the window stage before that take. For the gain former, the forming
count and each pipeline stage agree from a fixed number of cycles after the
first ``fct_load`` since a reset (one cycle for the count, one more for each
stage, and 5 + k for the next gain of beam k), the gains agree from the
first switch since a reset, and no beat reaches the gain stage before it.
The induction closed after 2 cycles for the seam lanes and after 14 for the
gain former, and ``bmc3`` found no failure in the first 12 and 16 cycles.

The plain proof of top 95 in ABC's ``pdr`` ended undecided at 1,200 s. It was
then proved by induction in ``yosys-smtbmc`` with a helper invariant that ties
the reads to the beat phase, proved along with the outputs. Every register
that the mutation leaves alone agrees between the two sides. The read flag of
a block is set exactly from its phase-4 beat to the next block start. In that
time no word is written, every read in flight on either side is at the block's
read address and returns the word held there, and once the committed side's
read has landed both sides' next words hold that word. A window half agrees if
it was shifted in after such a landed read, or before the first beat. Both
halves agree from the 9th and the 17th beat of a sweep on, and whenever the
output is open. Before the first beat or reset the delay is zero and nothing
has been read, and from then on the delay lies between 16 and 2,016. The
induction closed after 3 steps, and the base case found no failure in the
first 8 cycles (1 s in all). Leaving out any one of the six groups of terms
above makes the induction fail at every length up to 12 steps.

The mutant is equal because the read address of a block does not change from
its first beat to its last, and the write issued at a block start lands
before any read of that block, so the mutant's extra reads return the same
word as the read at phase 4.
The word of a block whose phase-4 read never happened, because a first beat or
a reset cut the block short, differs between the two sides. It is shifted into
the window at the next block start and out again 16 beats later, and the
output opens no earlier than 16 beats after the sweep's first beat.

Part. 25 is not equal under the partition's rules alone. The proof without
the gap rule found a sequence of 45 cycles in which a beat enters the
partition in the cycle right before a sweep's first beat, and lane 4 gives
that beat the new sweep's settings. The top never issues such a pair. A
second proof, over ``sweep_sequencer`` behind the landing handshake of
``ingress``, shows that from the first reset on no beat comes in the cycle
before a first beat (0.05 s). That the crossbar delays the beats and their
first flags alike on the way to the partitions was read from its RTL and is
not part of any proof. With that gap as a further rule, the partition proof
found the mutant equal.

The proofs were also run on bad inputs. Without the partition's rules, the
gain proof of top 90 found a difference within 7 cycles, with a sequence
that those rules forbid, and the sequencer proof failed within 5 cycles when
beats could land without ``rin_ready``. Both failures repeat with the
committed kit. The line-delay proof of top 95 failed on two bad inputs with the committed
miter and without the helper invariant. Without the partition's rules it
found a difference in frame 6 (within 1 s). Beats arrive before any reset or
first beat, while the delay still holds zero from the start, so the first
beat already opens the output. The mutant's read at the next beat puts an
SRAM word into its next word, the following first beat shifts that word into
the window, and the delayed dose shows it while the committed side shows
zero. Under the rules but without the stagger clamp it found a difference in
frame 23 (76 to 89 s). A stagger of 2,033 wraps the 11-bit delay to 1, so
the output opens at the sweep's second beat and shows the word that the
sweep's first beat shifted in. The mutant had read that word in a sweep cut
short by a reset, before its phase-4 beat, and the committed RTL had not.
Both failures repeat with ``make mutant-proofs-open``.

The sign-off command counts all seven as survivors, because its own proof
takes no input rules. Top 105 had earlier been given to the equivalence checker of
the tools folder (target ``prove-mutant``, ``MUTANT=top-105``), which ended
undecided at its time budget in each of four settings, after 820 to 1,280 s.

The top's survivor 10 in the all draw, a product bit of the gain former's
low sum, was proved equivalent by the command in the draw made before the
pass buffer's RTL last changed. Its proof did not finish within the
command's limit in the two runs since, although the gain former did not
change.

Revision 1.2 figures
--------------------

The figures of the sign-off command on the patched sources are listed below.

===================================  ================================
Figure                               ``bif_top``, revision 1.2
===================================  ================================
bench runs passed                    12 of 12
simulation of the twelve runs        14.6 s and 17.8 s in two runs
``codes_per_cycle``                  32
line coverage                        99.4%
branch coverage                      99.1%
mutants, all                         30 of 30 (3 proved equal, 1 set
                                     aside); 29 of 30 in the release
                                     run (2 proved equal, 1 set aside)
mutants, control                     15 of 20
mutants drawn in the flag logic      none
===================================  ================================

The survivors are top 90, 93, 95, 101 and 105, all in the partitions, which
revision 1.2 does not change. They are the survivors of section 4.1 with the
same numbers. Top 10 was proved equal by the command in the first run of
this draw. In the ECO's sign-off run of the release its proof did not end
within the command's limit, so it counts as a survivor there, as in the
runs of 1.1 described in section 4.1. A second
draw (``--seed 2``) caught 30 of 30 and 17 of 20. It drew one mutant in the
flag logic, bit 6 of beam 8's detector input inverted (all draw, number 15),
and ``apb_reset`` caught it. Its survivors were 95 (``seam_reset`` of
``u_group2`` stuck low), 97 (``read_clear`` of the APB bridge stuck high in
the enable of the read-data gate) and 109 (``window_valid`` of ``u_group2``
without its reset). None of them lies in the flag logic. They are followed
up in section 4.3.

The release 1.1 testbench, unchanged, still passes all twelve runs on the
release 1.1 RTL with the release 1.1 sign-off configuration, in 13.6 s of
simulation.

The sign-off runs of the ECO'd top also ran the twelve runs of the patched
testbench on the synthesized netlist of the patched RTL and on the ECO's
final netlist, and all 24 passed (run 015 and the release run).

Survivors of the second draw
----------------------------

The second draw (``--seed 2``) was repeated on revision 2.0, whose RTL is the
patched RTL of revision 1.2, before and after the testbench additions of
section 3.3 for the two resets. The default draw was run once more after
them. The figures are listed below.

=================  ===============  ========  ========  ====================
Draw               Testbench        All       Control   Survivors
=================  ===============  ========  ========  ====================
``--seed 2``       before           30 of 30  17 of 20  top 95, 97, 109
``--seed 2``       after            30 of 30  17 of 20  top 95, 97, 109
default            after            29 of 30  15 of 20  top 10 (all), 90, 93,
                                                        95, 101, 105
=================  ===============  ========  ========  ====================

The twelve runs passed in each case, in 15.5 s of simulation in the last.
The survivors of the default draw are those of section 4.2 with the same
numbers. Top 95 of the second draw, ``seam_reset`` of ``u_group2`` stuck
low, is the change that the seam-reset proof of section 4.1 finds equal in
any partition (part. 95).

Neither top 97 nor top 109 can be caught by a run that keeps to the
interface document. Neither changes an output in a cycle where the document
defines it, as long as each reset keeps to its 40 ns minimum. Each was therefore given to a proof, which compares the RTL as
committed with a copy that carries the change. The copies are made from the
RTL by the proof's own script, so the mutant copy of section 4.1 is left as
it is. The results are listed below.

=============  =========================  ==================================  ===================  ==============
Mutant         Modules                    Compared                            Rules                Result
=============  =========================  ==================================  ===================  ==============
top 109        ``beam_group``             every output, and the SRAM pins     reset of 2 cycles    equal, 44 s
                                          where they act                      or more
top 97         ``apb_bridge`` (both       ``apb_prdata`` where                clock ratio and      equal, 118 s
               sides), one ``reg_block``  ``apb_pready`` is high, every       reset lengths
                                          other output
=============  =========================  ==================================  ===================  ==============

In top 109 ``window_valid`` follows ``beat_valid`` during a reset. The
partition registers its reset once more, and its input stage still takes a
beat at the edge that sets that register, so the mutant's ``window_valid``
can be high in the second cycle of a reset. The stages after it are still
held in reset then, and the line delays' output registers that it loads are
loaded again before any stage reads them. A core reset is 40 ns or more, so
the partition's reset lasts more than 40 cycles. The proof lets the reset input of the partition fall only for two
cycles or more and leaves every other input free. It ran in ABC's
``dprove``, with the line-delay SRAMs cut at their pins as for top 105.

In top 97 the read-data register of the APB bridge loads the register
block's read data in every ``pclk`` cycle instead of only at the capture and
at the clear of a failed access. That read data changes only while the core
serves an access, and no access is served between the capture and
``apb_pready``, so ``apb_prdata`` is the same whenever ``apb_pready`` is
high. Between transfers it differs, for example after a failed access or a
register-port reset, where the committed RTL holds zero and the mutant shows
the last word that the core read. The interface document defines
``apb_prdata`` only while ``apb_pready`` is high, and no run checks it
elsewhere. Both bridges and one register block run on one global clock, of
which ``clk`` and ``pclk`` are free inputs. The register block is driven by
the committed bridge, which is exact because the access outputs of the two
bridges are compared too. The rules are that ``pclk`` rises only after 10
rises of ``clk``, that each synchronized reset changes only at a rising edge
of its own clock, and that the core's reset lasts 42 ``clk`` cycles or more
and the register port's 4 ``pclk`` cycles or more, as a reset of 40 ns at
the pin gives.

Each proof was also run on bad inputs, which must end with a difference.

=============  ===============================================  ======================
Mutant         Bad input                                        Result
=============  ===============================================  ======================
top 109        resets of one cycle allowed                      different in frame 8,
                                                                0 s
top 97         ``apb_prdata`` compared in every cycle           different in frame
                                                                283, 322 s
top 97         the capture dropped from the gate's enable       different in frame
               instead of the mutation                          584, 127 s
top 97         no timing rules                                  different in frame 21,
                                                                9 s
=============  ===============================================  ======================

The last bad input shows a weakness of the committed bridge that the rules
exclude. With a register-port reset of one or two ``pclk`` cycles, and
``clk`` barely faster than ``pclk``, the acknowledge of an access that the
reset cut off is still in the port's synchronizer when the next access
starts. The next access then takes the read data of the one before, while
the mutant shows the new word. A register-port reset of 40 ns lasts long
enough to clear the synchronizer. ``make mutant-window`` and ``make
mutant-bridge`` repeat the two proofs, and ``make mutant-window-open`` and
``make mutant-bridge-open`` the bad inputs. Each fails unless its outcome
is the one listed here. The sign-off command still counts both mutants as
survivors, because its own proof takes no input rules and compares
``apb_prdata`` in every cycle.

Left unchecked
--------------

The following are not checked by the testbench:

* a gain write that lands while the partitions form the combined gains, in
  the first cycles after a request is accepted. The ``gain`` run writes 40
  cycles after the acceptance, and the interface document does not say which
  sweep such a write acts for.
* start requests held high for several cycles across a ``CTRL`` write. The
  sweep of section 3.2 places a single request for each write.
* the APB monitor against a bridge that fails with a legal master. The
  failing bridge of section 3.1 is a copy that is not kept, and it fails only
  with the setup phase stretched.
* that a set wins over a clear at the same edge, which the ports cannot
  show, since they do not tell the core cycle in which a write acts. A copy
  of the RTL in which the clear wins passes every run (section 3.5). The
  rule is proved on ``reg_block`` instead (section 3.7).
* ``apb_prdata`` outside the cycles in which ``apb_pready`` is high, which
  the interface document leaves open. Top 97 of the second draw changes it
  only there (section 4.3).
* resets shorter than their 40 ns minimum. Top 109 of the second draw, and
  the stale acknowledge of section 4.3, show only with such resets.

Project scripts
===============

The project's scripts measure what the sign-off command does not. They are
listed below.

.. list-table::
   :header-rows: 1
   :widths: 22 48 14 16

   * - Script
     - Measures
     - Limit
     - Review cases
   * - scan shift simulation
     - A pattern shifted through each of the nine top-level chains, which
       pass through the partition chains, on the final netlist in shift mode.
       The pattern must leave ``scan_out`` after the chain's length.
     - all chains
     - none
   * - four-state reset simulation
     - A short simulation in the four-state simulator from an unknown start.
       No control output may be unknown after each reset has acted.
     - no unknown
     - none
   * - flat timing
     - Both levels' final netlists, each with its extracted parasitics,
       timed flat in both modes at the slow and fast corners. Each of the
       four placements is reported separately at the partition boundary and
       at the SRAM pins.
     - no negative slack
     - DR-12, DR-13
   * - pass-buffer latency
     - Cycles from the sequencer's read-address register (E0) to each
       partition's input register (E7), for each of the 8 banks and 4
       partitions, written as the hand-off latency table.
     - 7 cycles each
     - none
   * - SLVT share
     - SLVT cells over all cells in each level's final netlist.
     - 32%
     - none
   * - utilization and channels
     - Partition utilization on the placed design, and the width and
       content of the channels between partitions.
     - 54%, 12 um
     - DR-1, DR-6
   * - floorplan rules
     - Keep-outs, pin sides, the SRAM block and macro orientation, partition
       orientations, tap distance, scan chains and routing layers, held to
       the placed design and the flow's settings.
     - as specified
     - DR-1, DR-5, DR-6
   * - full-scale flag proof
     - The flag rule of revision 1.2 on ``reg_block``, and three bad inputs
       that must fail (section 3.7).
     - proved
     - DR-16, DR-18
   * - spare cells
     - The spare list of each level against its final layout: every group
       complete, placed and tied as planned, every partition logic cell
       within 25 um of a group, each gain stage and seam-blend lane with a
       group within 5 um of its cells, each top unit's centre within 40 um
       of a group, each channel group inside its region, and no group moved
       more than 10 um by legalization.
     - as planned
     - DR-19, DR-21
   * - partition port budgets
     - The top's share of each partition port budget in each of the four
       placements, from the flat layout: the latest and earliest arrival at
       each input pin and the top's required times at each output pin,
       counted from that copy's mean register clock, against the
       partition's own budgets in func and shift. Three bad inputs (the
       sessions as they are must pass, a 100 ps input budget and a missing
       session must fail).
     - every budget holds
     - DR-23
   * - RTL of release 2.0
     - The files of ``rtl/`` against those of release 2.0, commit
       ``2ed315f``, so that revision 3.0 keeps every register.
     - equal
     - DR-24
   * - register clocks
     - Every register and macro clock pin of each final netlist, in func
       and shift, in sessions of OpenROAD's timer with the kit's Liberty as
       shipped: each must have a rising clock arrival, and shift as many as
       func. One bad
       input must fail (``make register-clocks-fault``: the shift
       constraints with ``scan_en`` held at its port).
     - every register in both modes
     - none

Revision 2.0 is checked by the same scripts on both of its levels. The
spare cells of both levels are measured by make check-spares, whose
thirteen bad inputs must each fail (make check-spares-open).

Revision 3.0 is checked in both speed grades. Flat timing, the pass-buffer
latency, the SRAM clock leads, the partition port budgets and the IR split
depend on the clock and run once a grade, with the grade's constraints and
period and its sign-off power. The scan shift, reset, SLVT, floorplan,
spare, overflow and Liberty checks read the one layout and serve both
grades. The testbench of 2.0 runs unchanged on the 3.0 RTL and on the
netlists of both levels in both grades, inside the sign-off command. The
ingress window script (``make ingress-window``) measures the setup and
hold window of each ``rin_*`` input, flat, for the run records; it judges
nothing.

Revision 3.1 is checked by the same scripts. ``make check-overflow`` holds
the top's global route to no overflow at the first route and after its
repair, and passes on the 3.1 layout. ``make ingress-ports`` times every
endpoint that a functional input reaches, at SS and FF, on OpenROAD's
extraction of the final top, as sign-off's parasitics are, for the run
records; it judges nothing, and its table script (``port_table.py``) fails
on an unreadable line, as it did on a three-field line.

Revision 3.2 adds ``make check-register-clocks``, once a grade. With the
shift constraints of 3.1, which held ``scan_en`` at its port, it fails in
both grades: 465 of the partition's 4,877 registers and 392 of the top's
4,754 have a rising clock edge in shift (run 020). With the constraints of
3.2 every register of both levels has one in both modes. The sign-off
command reads its own copy of the kit's sequential Liberty, with one of the
clock gate's clock arcs made unconditional, and its shift timing of 3.1 had
timed the registers behind the gates. What 3.2 adds there are the checks
on the gates' test enables.

The benches of the scan shift, four-state reset and pass-buffer latency
simulations print their verdict and end in ``$fatal`` on a failure, so that
the simulator exits with a nonzero status there too.

Continuous integration
======================

Each landing runs the checks below, which aim at 20 minutes in total:

* the sign-off command with the checks lock, design and bench, adding
  mutants from the first landing whose testbench passes and coverage from RTL
  freeze
* the partition's flow through global placement, which fails on an
  unconstrained endpoint, a constraint that matches nothing, an illegal macro
  or an unconnected supply
* equivalence of that flow's last netlist with the RTL
* the command's early check on each level, on its placed layout or else its
  synthesized netlist
* the floorplan rules script
* the full-scale flag proof and its bad inputs
* the testbench at the 1.15 GHz grade's period on the RTL of both levels,
  and the early check of both levels with the grade's constraints

The full sign-off runs outside CI. It rebuilds each level from a clean
checkout to GDS and runs the command and the project's scripts. The design is
signed off when one such run passes at every level and all the scripts pass.
Until then each miss is listed in the pending list with its figure.
