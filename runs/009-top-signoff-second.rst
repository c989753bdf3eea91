=======================================
Run 009: second whole top sign-off
=======================================

The whole sign-off command ran on the top of run rt-5 (commit 1843561),
with ``--record``, in 16 minutes 55 seconds. The four fixes of run 008
held: electrical, LVS, equivalence, rtl and IR drop pass. The verdict is
below, as the command printed its failing lines.

::

  FAIL  drc  fail rule/M4.W.3: 759 of 'M4 vertical width may not be an even integer multiple of its minimum width' at (334.62, 80.54) in bif_top ...
             fail rule/M5.W.3: 11 of 'M5 horizontal width may not be an even integer multiple of its minimum width' at (173.17, 91.56) in bif_top ...
             note: the deck ran on 159 of the die's 792 windows
  FAIL  levels  fail beam_group: no run of its own has judged this GDS
  figures: bench_codes_per_cycle=32 power_mw=71.612 setup_slack_ns=0.035228 hold_slack_ns=0.003782
  SIGNOFF FAIL bif_top (not signed off): 27 passed; failed: drc, levels

The drop measured 1.105% on VDD and 1.134% on VSS at the top, and
``make ir-split`` gives 1.597% and 1.450% per rail with the partition's
0.492% and 0.316%, within 3%. Clock skew was 55 ps and port skew 24 ps.

The width markers were not seen in run 008, whose DRC was swamped by the
misplaced partition copies, so it is not known whether the denser grid or
the routing brought them; they were not diagnosed in this session. The
levels failure follows from the GDS merge fix, which rewrote the
partition's GDS after its sign-off run. The partition was then run again
on its current GDS (9 minutes 51 seconds) and gave SIGNOFF PASS with the
same figures as run 006; the top has not been run again since.

The flat timing of rt-5 (runs/flat_timing.rst) passes in all four
placements: worst setup +16.8 ps in func at SS and worst hold +4.5 ps in
func at FF. The timer reported 102 drivers without parasitics, which were
not traced.

A ``make signoff`` from a clean checkout of commit 1843561 then rebuilt
both levels and ran everything in about 50 minutes. The partition gave
SIGNOFF PASS, the top failed only drc (the same markers) and record, and
its levels check passed. Setup slack was again +35.2 ps, so the rebuild
repeats the layout. With the partitions' power counted (279.2 mW) the top's
drop is 1.78% on VDD and 2.05% on VSS, and the IR split gives 2.27% and
2.37% per rail. The record check failed because the recorded figures come
from run 009, which left out the partitions' power.
