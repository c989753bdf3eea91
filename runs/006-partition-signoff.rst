=====================================
Run 006: partition sign-off
=====================================

The whole sign-off command ran on the partition's final layout (run 005
with the north-edge pins moved clear of the M5 straps), with ``-j 8`` and
``--record``, in 6 minutes 53 seconds. It wrote runs/signoff.csv. The
verdict and the main figures are below, as the command printed them.

::

  PASS  bench        15 of 15 items passed
        note: tested through a level above, as bif_tb.dut.u_group0, bif_tb.dut.u_group1, bif_tb.dut.u_group2, bif_tb.dut.u_group3
  PASS  coverage     3 of 3 items passed
  PASS  mutants      2 of 2 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  rtl          7 of 7 items passed
        note: not a full proof: 126 of 15232 compare points rest on 20000 random cycles
  PASS  slack        36 of 36 items passed
  PASS  ir           2 of 2 items passed
  PASS  drc          3 of 3 items passed
        note: the deck ran on 36 of the die's 121 windows; --seed draws others
  PASS  lvs          7 of 7 items passed
  figures: bench_codes_per_cycle=32 synth_cells=15379 cell_area_um2=3076 power_mw=51.885
           setup_slack_ns=0.058897 hold_slack_ns=0.006899 timed_endpoints=21144
  SIGNOFF PASS beam_group: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The partition is signed off at its level. The figures that rest on the
fakeram_256x64 views (SRAM paths, macro power, IR drop) are estimates,
as the command notes. The rtl check rests 126 compare points in the gain
multipliers on random cycles rather than proof. The DRC deck sampled 36
of 121 windows. Four mutants survived within the bars: a stuck
``combined_valid`` in the gain former, an inverted clock-gate clock, and two
reset faults in the seam lanes that every sweep's reload hides.
