===================================================
Run 011: two partition layouts from one commit
===================================================

The partition was built from floorplan to final layout, its views
written, and the whole flow run again from the floorplan in the same
build folder, with the stamps removed and nothing else changed. Both runs
used four threads, the count that every layout stage sets.

Every file that the two runs wrote compares equal byte for byte, as listed
below.

==========================================  ========  ===================
Files                                       Compared  Result
==========================================  ========  ===================
DEF of floorplan, placement, tree, route,   6         identical
ECO and final layout
Final netlist and SPEF                      2         identical
LEF abstract and Liberty views SS, FF, TT   4         identical
==========================================  ========  ===================

The final DEF of both runs has the SHA-256 digest
``7ea8a32c62e3c1830b5fba7b108e632431bc77d8d065be6685daa076d6172d5c``.

The different partition layout seen in an earlier session came after a
change in the common flow scripts, which are inputs of every stage, so it
was a different run and not a repeat. A partition rebuild later in this
session, after further changes of the common scripts that the partition
does not call, gave the same final DEF again. Runs at other thread counts
were not compared, since every stage pins four.
