======================================
Run 008: first whole top sign-off
======================================

The whole sign-off command ran on the top of run rt-4 (commit da1a290)
in 21 minutes 42 seconds. It passed the bench, coverage, mutants, gate-level
runs, slack, clocks, crossings, routing, power and the levels check, and
failed five checks. The failing lines are below.

::

  FAIL  electrical   fail port_buffers: 3 ports meet logic with no buffer or pad between: apb_psel, presetn, rst_n
  FAIL  lvs          fail gds/cells: 6 cells differ between the GDS and the database: u_group0 (beam_group) is not at its place in the GDS, ...
  FAIL  equiv        fail macros: 8 of 1556 macro inputs differ from the synthesised netlist: u_group3/scan_in[0], u_group3/scan_in[1], ...
  FAIL  rtl          fail macros: 8 of 1556 macro inputs differ from the RTL: u_group3/scan_in[0], ...
  FAIL  ir           fail drop/VDD: 3.4221 % (at most 2.5), 24 mV at u_group2 (253.002, 58.023)
                     fail drop/VSS: 3.498 % (at most 2.5), 24.5 mV at u_group2 (253.832, 55.696)
  FAIL  drc          rule/GATE.S.3: 79799 ... at (5.25, 93.54) in bif_top, and other device rules

The causes and fixes were as follows.

- Port buffers. The top's flow buffered no port, and repair left three
  inputs that meet a synchronizer or gate directly. Every input now gets a
  buffer at placement.
- LVS and DRC. The GDS merge passed the partition abstract by a relative
  path, which the DEF reader takes from the DEF's folder. It did not find
  it, made an empty dummy macro, and placed the three mirrored or turned
  copies beside their places, over the west band. The device-rule markers
  were the overlaps. The LEF paths are now absolute, and the copies stand
  where the DEF places them.
- Equivalence. Stitching had rewired each partition's scan input to the
  end of a chain of top flops, which the checks compare as a macro input.
  Each chain now enters its partition straight from its scan_in port, as
  the RTL connects it, and continues from the partition's scan_out through
  the top flops to the port.
- IR drop. The partition copies draw 52 mW each, and all of it passed
  through M7 straps 10.8 um apart and M8 straps 25 um apart. With both
  pitches halved the same layout measured 1.11% on VDD and 1.76% on VSS in
  a trial (ir alone), against the top's 2.5% share.

The table below gives the top's figures before and after these fixes.

===========================  ===========  ===========
Figure                       rt-4         rt-5
===========================  ===========  ===========
WNS at SS                    +64.8 ps     +38.3 ps
Hold WNS (SS)                +15.8 ps     +16.7 ps
Cells                        18,920       18,674
Hold buffers                 2,074        1,713
Router violations            0            0
===========================  ===========  ===========

Run 009 records the second whole sign-off on rt-5.
