=============================================
Run 012: sign-off of both levels, recorded
=============================================

The sign-off command ran on the partition of run rt-9 and then on the top
of run rt-10, each whole and with ``--record``, in 9 and 31 minutes. The
partition's run is the one that the top's levels check found for the
partition GDS inside the top.

The partition gave SIGNOFF PASS with 28 checks passed. The top gave SIGNOFF
OPEN with 28 checks passed, the only open item being the top's M4.W.3
markers, which signoff/pending lists as a fault of the command. The verdict
lines are below.

::

  SIGNOFF PASS beam_group: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  OPEN  drc  fail rule/M4.W.3: 759 of 'M4 vertical width may not be an even integer multiple ...' [open: tool: ...]
  PASS  levels  1 of 1 items passed
  SIGNOFF OPEN bif_top (not signed off): 28 passed; open: drc

The figures of both runs are below.

===============================  =============  =============
Figure                           beam_group     bif_top
===============================  =============  =============
Setup slack, worst mode/corner   +54.2 ps       +17.6 ps
Hold slack, worst mode/corner    +5.0 ps        +1.3 ps
Static IR drop VDD / VSS         0.48 / 0.25%   1.79 / 2.06%
Power (workload, TT)             52.0 mW        279.2 mW
Placed cells                     18,478         17,620
DRC rules failed                 none           M4.W.3 (759)
Mutants, all and control         see report     96.7%, 75%
===============================  =============  =============

make ir-split sums the drops of both levels to 2.27% on VDD and 2.31% on
VSS, within 3%. The top's worst setup path is the ingress, ``rin_data[14]``
to its landing register, and its worst hold path runs from ``apb_paddr[3]``
at FF.

The first top run of this state failed two checks, which were fixed before
this run. Hold at FF missed by 0.6 ps from ``scan_in[8]`` to the first flop
of the pclk chain, which the flow had timed at +7.2 ps, because the flow
reads the port budgets' mean clock arrival with both corners loaded; the
ECO stage now buffers every port input path under 10 ps of hold at FF. The
structure check found the allow entry for an unread ``apb_penable``, which
the APB bridge now reads, matching nothing, and the entry was removed.

The top's mutant run left five control survivors and one of all mutants,
which the testbench work of this session addresses; the control bar was
met with 15 of 20.
