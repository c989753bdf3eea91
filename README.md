# Lacewing-BIF

Lacewing-BIF is the 32-beam intensity formatter of a laser mask writer's
data-path chip. Every cycle it takes one scan column of 16 gray pixels from
the rasterizer, splits each pixel into a first-pass and a second-pass share,
keeps the second-pass shares of a whole 2,048-column sweep in an SRAM pass
buffer for the next facet, and turns fresh and buffered shares into 32
modulator codes of 10 bits. Each beam is delayed by its own stagger, the
seam lines are blended and each dose is scaled by a per-facet gain. Two
registers, `FULL_SCALE_LOW` and `FULL_SCALE_HIGH`, flag every beam whose
code reached 1023 on a strobe. It is built in ASAP7 at 941 ps (1.0625 GHz)
as one top level, `bif_top`, with four placed copies of the hardened
partition `beam_group`, and 40 SRAM macros.

Revision 3.0 adds a 1.15 GHz speed grade to the same design. One layout,
closed with `clk` at 870 ps, is signed off twice: at the specification's
941 ps under `beam_group` and `bif_top`, and at 870 ps under
`beam_group_1150` and `bif_top_1150` with the grade's limits. Function,
codes per cycle, latency in cycles, floorplans, pins, grids, spare cells,
modes and clock names are those of release 2.0, and so is the RTL, file by
file. The external port budgets stay absolute, so the grade leaves 71 ps
less inside the block at each interface (budgets of both grades in
Lacewing-BIF design specification, Speed grades).

![bif_top routed, revision 3.0](doc/images/bif_top_final.png)

*bif_top routed (revision 3.0, run 018): the four partitions at the
corners, the eight pass-buffer banks in the center column around the
splitter and crossbar, the ingress band on the west edge and the egress
band on the east edge.*

![Spare cells of the top](doc/images/bif_top_spares.png)

*The spare groups of the top of revision 2.0 in red (run 016): two at the
register block, one at the APB bridge on `pclk`, one at the sequencer, three
at the splitter and crossbar, two in each band, one at the facet gain table
and one in each bank pin channel. Revision 3.0 places them by the same plan.*

Version 3.0, commit `625414d`. **All four sign-off configurations pass,
and the design is not signed off**, because one project check fails. The
release run, one `make signoff` from a clean clone of commit `625414d`
(141 minutes), gave SIGNOFF PASS at `beam_group`, `beam_group_1150`,
`bif_top` and `bif_top_1150` on one build, and every project check passed
in both grades but `make check-overflow`: the top's global route ends one
track over the router's reserve on one gcell edge, which stands in
signoff/pending with three attempts. `signoff run --release` gives SIGNOFF
PASS at all four configurations on the working build, whose DEFs and netlists equal
the release run's. The figures below come from the release run unless
another is named, and the release record is
[doc/release.rst](doc/release.rst).

## Targets and results

The targets of both grades are listed below against the figures of the
release run unless another run is named. The two grades share one layout,
so size, spares, SLVT share and the Liberty views are the same in both.

| Target | Specification | Revision 3.0, 941 ps | Revision 3.0, 870 ps grade | Revision 2.0, 941 ps | Run |
|---|---|---|---|---|---|
| Setup at SS, 5% OCV | no negative slack | partition +90.3 ps, top +107.6 ps, flat +85.7 ps | partition +19.3 ps, top +36.6 ps, flat +14.7 ps | +66.6, +49.3, +37.7 ps | release run |
| Hold at SS and FF | no negative slack | partition +5.7 ps, top +2.2 ps, flat +5.8 ps | partition +5.7 ps, top +2.2 ps, flat +5.8 ps | +6.2, +4.4, +5.6 ps | release run |
| Power (workload, TT) | | partition 52.0 mW, top with partitions 279.0 mW | partition 54.1 mW, top 289.6 mW | 52.0, 278.9 mW | release run |
| Static IR drop | within 3% per rail: top 2.5%, partition 0.5% | partition 0.19% (VDD) and 0.21% (VSS), top 1.83% and 2.06%, summed 2.02% and 2.26% | partition 0.20% and 0.22%, top 1.91% and 2.14%, summed 2.11% and 2.36% | partition 0.40% and 0.18%, top 1.81% and 2.06% | release run |
| SLVT share | at most 32% of cells at each level | partition 3.8%, top 6.0% | the same layout | 2.3%, 5.0% | release run |
| Partition utilization | 54% at RTL freeze, 57% at most at placement | 56.0% placed | the same layout | 55.7% | run 018 |
| Plain channels between partitions | at most 12 um | 11.868 um | the same layout | 11.868 um | release run |
| Pass-buffer latency, every bank to every partition | at most 7 cycles | 7 cycles for all 32 pairs, RTL and final netlists | 7 cycles at 870 ps | 7 cycles | release run, [doc/latency.rst](doc/latency.rst), [doc/latency_1150.rst](doc/latency_1150.rst) |
| One set of partition port budgets in all four placements, flat timing | holds | every budget holds; every class positive in func and shift at SS and FF, every driven net annotated | every budget holds (worst top margin 0.5 ps, scan output hold in shift); flat as at 941 ps | flat only | release run |
| Throughput | 32 codes a cycle | 32.00 (`bench_codes_per_cycle`) | 32.00, 8% more codes a second | 32.00 | release run |
| Size | about 116,000 placed cells (planned 16,000 a partition and 16,000 at the top since the first synthesis) | 94,784 placed cells: partition 19,101 x 4, top 18,380, with 1,456 spares | the same layout | 92,937 | release run |
| Global route before detailed routing | no overflow | partition 0, top 1 track on one edge (open) | the same layout | 0 | release run |
| Liberty views against flat timing | within 10 ps | partition within 0.97 ps, top within 1.10 ps at SS, FF and TT | the same views | 0.94 and 1.25 ps | release run |
| Spare groups | partition 24, each logic cell within about 25 um; top 16, each unit within about 40 um | as planned, `make check-spares` passes | the same layout | as planned | release run |

Figures that rest on the kit's fakeram SRAM views (SRAM paths, macro power,
IR drop) are estimates, since those views come from an abstract model with a
single typical corner. The planned size was corrected after the first
synthesis to the measured design: 15,392 synthesized cells a partition with
`SEAM_LANES` at its maximum of 8 (the limit `cells` is 32,000, twice the
planned 16,000) and 13,275 at the top in release 1.1 (13,432 with the
flags). Nothing was added to reach the first estimate of 25,000, and the
spare cells are counted apart from every size figure. The run table is
[runs/runs.csv](runs/runs.csv), with a record of each run that decided
something in [runs/](runs/) and the recorded sign-off figures in
[runs/signoff.csv](runs/signoff.csv).

## RTL freeze

The RTL was frozen at commit `65ea3d4`. Two changes followed in release
1.1, each with its reason in its commit: the APB bridge reads `apb_penable`
(`981c5ac`), and each pair of pass-buffer banks shares one read register in
its pin channel, after the top's congestion report (`c1ee517`). Revision 2.0
adds the full-scale flags of release 1.2 to the top's RTL (`f029df1`), and
revision 3.0 keeps that RTL (`make rtl-release-2.0`). The outlines at freeze
are goals in the locked limits:

| Level | Core (um) | Die (um) |
|---|---|---|
| beam_group | 103.95 x 103.95 | 103.95 x 103.95 |
| bif_top | 352.134 x 219.780 | 352.134 x 219.780 |

## Earlier releases

Release 2.0 is commit `2ed315f`, release 1.2 commit `49a2193` and release
1.1 commit `4889b46`; their records are in [doc/release.rst](doc/release.rst).
Each builds from its own commit: clone the repository, check out the
commit, make `build` a folder or a link to one, and run `make signoff`. At
`2ed315f` that builds and signs off revision 2.0 at 941 ps (71 minutes in
its release run). At `49a2193` it builds
and signs off release 1.1 and then the ECO of revision 1.2 on its top (82
minutes in its release run), and `make signoff-1.1` builds release 1.1
alone; at `4889b46` it builds release 1.1. Neither needs anything from
later commits.

## What is closed and what is open

Closed:
- the specification with the speed grades and their budgets, interface and
  register map, review table with cases DR-23 and DR-24 of revision 3.0,
  verification plan, integration notes with both grades' clock figures and
  budgets, and clock reports of both grades in [doc/](doc/), and the
  reference model in [model/](model/);
- the RTL of both levels, that of release 2.0, and its testbench, locked
  and unchanged, passing on the RTL and on the netlists of both levels in
  both grades inside the sign-off command, with mutants and coverage over
  their bars;
- constraints by level, mode and grade, synthesis and layout at 870 ps,
  floorplans, power grids, scan, spare cells, clock trees with the clock
  buffers kept off the dead ends of the partition's channel rails, routing,
  the ECO stage, GDS and the hand-off views with the constraints of both
  grades;
- the ingress at 870 ps: hold cells trimmed bit by bit against each bit's
  hold at FF, with the window of every `rin_*` bit before and after (runs
  017 and 018);
- sign-off of `beam_group`, `bif_top`, `beam_group_1150` and
  `bif_top_1150` on one layout (SIGNOFF PASS at all four);
- the project's own checks in both grades: flat timing with every driven
  net annotated, the partition port budgets in all four placements, the
  pass-buffer latency on the RTL and final netlists, the SRAM clock leads,
  the IR split at each grade's power; and on the one layout: scan shift,
  four-state reset, SLVT share, floorplan rules, LEF abstracts, Liberty
  views against flat timing and the spare check;
- the partition's VDD drop, traced to clock buffers on rail dead ends
  (run 017) and brought from 0.476% to 0.197% at 870 ps (run 018).

Open:
- The top's global route ends one track over the router's reserved
  capacity on one gcell edge of the egress band (28 routes against 27,
  among them the clock roots of the two egress code gates), before and
  after its repair, so `make check-overflow` fails; the router counts free
  tracks there, and detailed routing and DRC are clean. Three attempts
  (a reserve of 0.24 on every layer, routing again from the congested
  route, a reserve of 0.20 on M3) each left one track (run 018); the item
  stands in signoff/pending with that figure.
- The thinnest margins of the 870 ps grade: the top's hold at FF on the
  ingress is +2.2 ps in sign-off, where the ECO's own session counted 10 ps
  (the two timers pick different reference registers for the port
  budgets, about 8 ps apart); the partition's scan outputs leave 0.5 ps to
  the top in shift and its data inputs 1.0 ps of hold budget in func.
- The sign-off command counts the survivors of 1.1 in its own draw, within
  its bars, and top 10 in runs where its proof does not end; top 97 and 109
  are equal only under the interface's rules. Its RTL equivalence left 125
  to 231 of the partition's 15,256 compare points to random simulation.
- The proof of top 97 showed, without the interface's rules, that a
  register-port reset of one or two `pclk` cycles with `clk` barely faster
  than `pclk` lets the next access return the previous read data. The
  minimum reset of 40 ns rules it out; the RTL was not changed.
- The spare distance at the top is measured at each unit's centre, and the
  trial fix of run 016 was not built again on the 3.0 layout.
- The ingress window and flat timing run in the plain timer, where the
  budgets' reference register may be an SRAM clock pin; sign-off leaves
  macros out. The window figures of the top's own view were not used.
- The lock check is not applicable in a clean clone, which holds no copy of
  the locked limits.

## Building and testing

The test command is `make ci`; `.ci/run` installs what the machine lacks
and calls it. It runs the model's tests and the latency measurement, the
sign-off command's lock, design, bench, coverage and mutant checks at both
levels, the design and bench checks at the 1.15 GHz grade, the flag proof
and its bad inputs, the partition through placement with its floorplan
check and the equivalence of its placed netlist, and the early sign-off of
both levels in both grades.

`make signoff` rebuilds both levels from the sources to GDS, signs each off
in both grades and runs every project check on the result, the
clock-dependent ones once a grade (`make grade-checks CHECK_GRADE=_1150`);
the target fails if any step failed, and `make -n signoff` only prints the
steps. `make views` builds the
hand-off views of both levels (GDS, LEF, Liberty at SS, FF and TT, netlist,
SPEF, SDC for func and shift). `make trial` builds the trial fix on the
spare cells of an existing 2.0 top and signs it off with its own
configuration; it is not part of the release. Other targets: `make
final-beam_group`, `make final-bif_top`, `make checks`, `make
check-spares`, `make flat-timing`, `make liberty-check`, `make
latency-netlist`, `make clock-reports`, `make pictures`, `make flag-proof`,
`make bench-faults`, `make partition-budgets`, `make ingress-window`. The
checks write their generated records (latency tables, clock reports,
flat-timing summaries, one of each a grade) under `build/records`, and
`make records` copies them into `doc/` and `runs/`, refusing any that names
a commit with local changes. `make mutant-pairs` and `make mutant-proofs`
repeat the simulations and proofs of the mutant survivors outside CI. A
stage runs again when the content of its inputs changes, and two runs at
the pinned thread count give the same layout (run 011). Build results go to
`build/`.

## Tools

The project needs the installed `signoff` command, which is its sign-off;
the team's synthesis, layout, simulation and equivalence tools, whose
versions and steps are in [tools/README.rst](tools/README.rst); OpenROAD
and its timer for pictures, checks and flat timing; Verilator, which the
sign-off command runs the benches in; Yosys with ABC and Z3 for the flag and
mutant proofs; KLayout for the GDS merge; and Python 3 with pytest. The
process kit is ASAP7 with its fakeram SRAM views.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | RTL of the top, the partition and the wrappers |
| `tb/` | top-level testbench and the SRAM models |
| `model/` | reference model and its tests |
| `constraints/` | SDC by level, mode and speed grade |
| `flow/` | floorplan, grid, scan, spare cells, placement, clock tree, routing, ECO, final and view stages by level, and the trial fix (`flow/bif_top_trial`) |
| `scripts/` | floorplan, scan, SLVT, spare, latency, flat timing, partition budget, ingress window, Liberty, LEF, clock and IR checks, GDS merge, pictures |
| `tests/` | scan, reset and latency benches, the mutant survivor pairs and proofs, the full-scale flag proof, the partition budget check, the testbench's and the spare check's bad inputs |
| `trial/` | the trial fix: RTL patch and make rules |
| `signoff/` | sign-off configurations, locked limits, feed points, pending items |
| `designs/` | design files of both levels in both grades and of the trial fix for the sign-off command |
| `doc/` | specification, interface, review, verification, integration, clock report, latency table, release record |
| `runs/` | run table, run records, recorded sign-off figures, flat timing |
| `tools/` | everything that names the team's tools |
