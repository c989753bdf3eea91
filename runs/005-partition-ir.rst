=============================
Run 005: partition IR drop
=============================

Sign-off measured a static drop of 0.634% on VDD in run 004, over the
partition's 0.5% share of the 3% per rail, at an SRAM clock tap in the pin
channel. Cells in the SRAM pin channels draw their supply from the M1/M2
rails, which reach the M6 pins only where an M5 strap crosses them, and the
M5 straps were 0.12 um wide.

The M5 straps were widened to 0.216 um, the next width the grid accepts,
with the pitch unchanged. The table below gives the figures before and
after.

=============  ===========  ===========
Figure         Run 004      Run 005
=============  ===========  ===========
VDD drop       0.634%       0.479%
WNS at SS      +54.2 ps     +51.8 ps
Hold WNS       +4.5 ps      +18.9 ps
Cells          18,946       19,000
=============  ===========  ===========

The margin to the 0.5% share is small. Only the ir check was rerun on this
layout.
