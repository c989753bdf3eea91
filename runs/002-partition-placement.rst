=================================
Run 002: partition placement
=================================

The partition was floorplanned and placed twice, on the netlists of run
001. Both runs are at 941 ps at SS with ideal clocks, 5% derates and 30 ps
of setup uncertainty, after scan swap and stitching.

The outline follows from the placed cell area at 54% utilization:
sqrt(5,618 + 2,805 / 0.54) = 103.98 um. The core is 385 rows, 103.95 um on
each side. The eight SRAMs stand as one 86.88 x 84 um block in the
south-east corner with a 1.08 um halo.

The first floorplan left three row pieces at y = 85.05 um, half inside the
SRAM halo, with no tap, because the tap command skips rows that short. The
flow now adds a tap in the middle of any bare row piece, and logs "taps
added to bare rows: 3". The early sign-off run then passed the tap rule on
every cell.

The table below compares the two placements.

====  ===========  ========  =====  ========  ==========  ======  ======
Run   RTL commit   WNS       TNS    Cells     Scan flops  Util.   SLVT
====  ===========  ========  =====  ========  ==========  ======  ======
pl-1  f117f38      +52.8 ps  0      15,633    4,793       54.1%   2.8%
pl-2  65ea3d4      +41.9 ps  0      15,763    4,845       54.6%   2.6%
====  ===========  ========  =====  ========  ==========  ======  ======

The worst path of pl-1 ran in seam lane 3 from ``step[0]`` to
``accumulator[8]``. In pl-2 it is the ``code_data[2]`` output register
against its 600 ps output budget. Repair fixed 7 slew and 2 capacitance
misses with 13 resized cells and 10 buffers. The two scan chains hold 2,422
and 2,423 flops, and ``scan_en`` has a buffer tree.

The floorplan check passed 7 of 7 rules on pl-2. The early sign-off run on
the placed DEF passed lock, placement, exceptions, constrained and sdc.

Not run: hold, the clock tree and IR drop.
