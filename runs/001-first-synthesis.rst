==========================================
Run 001: first synthesis of both levels
==========================================

Both levels were synthesized at 941 ps at the SS corner, the partition
alone and the top with the partition as a black box.

The first synthesis of the partition at ``SEAM_LANES`` = 8 gave 15,753
cells, against the plan's 25,000. The plan sets ``SEAM_LANES`` (4 to 8) to
come nearest 25,000 cells. Every lane removed lowers the count by about
420 cells, so 8 lanes is the nearest and stays. The partition is 37% below
its estimate; nothing was padded. The top gave 14,246 cells against 16,000.

The table below gives the counts of the first synthesis (syn-1) and of the
synthesis after the partition's timing fixes (syn-2), which the placements
used.

==========  ======  ============  =========  ========  ======  =========
Level       Run     RTL commit    Cells      Flops     SLVT    Slack
==========  ======  ============  =========  ========  ======  =========
beam_group  syn-1   f117f38       15,753     4,743     0%      -2 ps
bif_top     syn-1   ced8df7       14,246     5,198     0%      -2 ps
beam_group  syn-2   65ea3d4       15,405     4,820     2.2%    -3.8 ps
bif_top     syn-2   65ea3d4       13,378     5,207     2.9%    +64.6 ps
==========  ======  ============  =========  ========  ======  =========

The slack of syn-1 is the synthesis estimate with LVT cells only; syn-2
adds SLVT cells and reports ideal-clock slack. The partition's cells by
unit in syn-2 are 6,716 in the line delays, about 3,990 in the seam lanes
and blend, about 3,410 in the gain stage, 1,570 in the input and
configuration unit and 164 in the output registers. The plan's estimates
were 7,000, 8,000, 7,000, 2,500 and 500. The seam lanes and the gain stage
came out smaller because each lane's multiplier is 8 x 9 bits and the
combined-gain former is one shared multiplier.

Between syn-1 and syn-2 the partition's slowest internal paths were moved
into registers: the gain former's rounded sum (-67 ps to +336 ps), the
seam-lane ramp adder (-18 ps to +36 ps) and the configuration read select
(-12 ps to over +60 ps), by the stricter path report of the synthesis.

Not run: equivalence of syn-1; syn-2 of the partition was proved equal to
its RTL.
