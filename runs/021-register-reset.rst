=============================================
Run 021: register values through each reset
=============================================

This run adds the register-reset bench (``tests/register_reset``) and its
bad input, and judges them. No RTL, constraint, flow or layout file
changed: the design is that of release 3.2. Figures are from the working
tree of commit ``dc633d9`` on 28 December 2026, unless the release run is
named.

The gap
=======

A copy of the RTL in which the reset assignment of the staged ``SEAM``
field of ``SWEEP_MODE`` is emptied (``reg_block.v``, line 139;
``tests/bench_faults/seam_reset_lost.patch``) passed the testbench's twelve
runs in Verilator. The copy differs from the RTL only where a ``SEAM``
other than 0 is staged before a reset and not written again before it is
read or committed, which no run does: the ``core_reset`` run stages
``FIRST`` and a fraction of 128 before its core reset, and Verilator starts
every register at zero, the field's reset value. The testbench is locked,
so the check went into a bench of its own.

The same kind of copy was made for each of the other six reset
assignments of the staged settings, and each copy was run through the
testbench's twelve runs (Verilator, 941 ps) and ``make register-reset``:

=============  ==============================  ==============================
Field          Testbench runs that fail        ``make register-reset``
=============  ==============================  ==============================
``COLUMNS``    ``registers``                   fails at step 1 (``SWEEP_LEN``
                                               bits 11..0 unknown)
``TAIL``       ``registers``, ``core_reset``   fails at step 1
``FRACTION``   ``registers``                   fails at step 1
``DIRECTION``  none                            fails at step 1
``FIRST``      ``core_reset``                  fails at step 1
``FLUSH``      none                            fails at step 1
``SEAM``       none                            fails at step 1
=============  ==============================  ==============================

Results
=======

``make register-reset`` on the RTL (four states, 1,188 reads a run):

.. code-block:: text

   PASS register-reset at 0.941 ns, four states: INFO run resets: 1188 register reads compared, 0 errors
   PASS register-reset at 0.870 ns, four states: INFO run resets: 1188 register reads compared, 0 errors

In Verilator from random starts at 870 ps, seeds 1 to 6 each ended with
``BENCH PASS``. The run takes 7.8 s in Verilator (149 us simulated) and
about 1 s in the four-state simulator.

The sign-off command, ``--only design,bench,coverage,mutants`` at
``bif_top``, on the RTL and on the bad copy:

================  ====================================  ==========================================
Check             RTL                                   Bad copy (``seam_reset_lost``)
================  ====================================  ==========================================
design            14 of 14                              14 of 14
bench             16 of 16 (the twelve testbench runs)  16 of 16
coverage          lines 99.391% (653 of 657), branches  error: "run test=resets,verilator+rand+
                  99.107% (222 of 224), as without the  reset+2,verilator+seed+11 of
                  extra bench                           register_reset_tb does not pass: BENCH
                                                        FAIL, after: ERROR 473.300 ns: SWEEP_MODE
                                                        after the first reset of both pins: read
                                                        0x000a0080, expected 0x00000080"
mutants           29 of 30, control 15 of 20, as        error: "with no mutant on, run ... of
                  without the extra bench               register_reset_tb does not pass on the RTL
                                                        as Yosys reads it"
================  ====================================  ==========================================

The testbench's twelve runs took 22.5 s together in the bench check
(``rtl_simulation_s``). In the mutant check's run with no mutant on, the
register-reset run took 11.1 s, beside the other jobs.

The bad inputs, each of which must fail:

.. code-block:: text

   PASS register-reset-fault at 0.941 ns, the bad copy failed: ERROR 473.300 ns: SWEEP_MODE after the first reset of both pins: read 0x000x0080, expected 0x00000080
   PASS register-reset-fault at 0.870 ns, the bad copy failed: ERROR 473.300 ns: SWEEP_MODE after the first reset of both pins: read 0x000x0080, expected 0x00000080
   seam_reset_lost failed as it must, test=resets,verilator+rand+reset+2,verilator+seed+11: ERROR 84133.300 ns: SWEEP_MODE after a core reset alone in mid-sweep: read 0x000f0080, expected 0x00000080

The two earlier cases of ``make bench-faults`` still fail as they must.

Full sign-off
=============

One ``make signoff`` from a clean clone of commit ``dc633d9`` took 113
minutes and ended with ``make signoff: every step of revision 3.2
passed``: SIGNOFF PASS at ``beam_group`` (28 checks), ``beam_group_1150``
(28), ``bif_top`` (29) and ``bif_top_1150`` (29), every project check of
both grades, ``make register-reset``, ``make register-reset-fault`` and the
three cases of ``make bench-faults``. Its final DEFs and netlists equal
those of the 3.2 release run byte for byte. The top's coverage and
mutant figures were those above in both grades; its testbench runs took
19.9 s (941 ps) and 16.1 s (870 ps).

``signoff run --release`` on the clone's build afterwards: SIGNOFF PASS at
``bif_top`` and ``bif_top_1150`` (29 checks each, the lock not applicable
in the clone).
