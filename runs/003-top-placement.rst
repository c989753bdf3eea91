=============================
Run 003: top placement
=============================

The top was floorplanned and placed at 941 ps at SS with ideal clocks
against the SS timing view of the placed partition (run pl-2).

The die is 352.134 x 220.050 um. The partitions stand at the corners in
the planned orientations, and the banks stand in pairs facing 10 um pin
channels, in two rows north and south of a 34.8 um middle band. The top
has 17,004 cells, 977 of them repair buffers, and 5,207 scan flops in eight
chains of 641 top flops, each followed by its partition chain, and a ninth
chain of 79 ``pclk`` flops.

Four faults were found and fixed on the way. The rows had been cut at the
nominal partition positions, but placing the partitions on track moved
them by 36 to 48 nm, which left row slivers in the channels (the channel
check found 342 intrusions). The flow now cuts the rows around the placed
partitions. Rounding each bank to the site grid made the pin channel
10.01 um, which failed the orientation check on all eight banks; only the
pair origin is rounded now. One VSS M7 strap overlapped a bank pin edge by
42 nm, which gave about 240 unplaced vias; the M7 offset moved from 2.7 to
3.0 um. The east band came out 15.996 um; each band now gets one more
site.

The table below gives the figures before and after the last fix.

==================  ==========  ==========
Figure              Before      After
==================  ==========  ==========
WNS                 +64.4 ps    +57.1 ps
TNS                 0           0
Channel intrusions  342         0
Utilization                     13.0%
SLVT share                      1.5%
==================  ==========  ==========

The worst path runs from ``u_ingress.transport_data[117]`` to
``u_splitter.gen_lane[14].low_product[12]``. A trial global route outside
the flow reported no overflow.

The floorplan check then measured the channels between the north and south
partitions at 12.108 um, over the specification's 12 um, because the
channel height had been rounded up to whole rows (45 rows, 12.15 um). The
channel now takes whole rows below 12 um (44 rows, 11.88 um), and the die
is 352.134 x 219.780 um. Run pl-4 on the same netlist measured the widest
channel at 11.868 um and gave WNS +64.1 ps, TNS 0, 16,788 cells and a
2.2% SLVT share; the check passed 9 of 9 rules.

Open: Hold, the clock tree, the
balance to the partitions' insertion delay and DRC of the via stacks have
not been looked at.
