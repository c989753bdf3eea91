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

Revision 3.0 added a 1.15 GHz speed grade to the same design. One layout,
closed with `clk` at 870 ps, is signed off twice: at the specification's
941 ps under `beam_group` and `bif_top`, and at 870 ps under
`beam_group_1150` and `bif_top_1150` with the grade's limits. Function,
codes per cycle, latency in cycles, floorplans, pins, grids, spare cells,
modes and clock names are those of release 2.0, and so is the RTL, file by
file. The external port budgets stay absolute, so the grade leaves 71 ps
less inside the block at each interface (budgets of both grades in
Lacewing-BIF design specification, Speed grades). Revision 3.1 closes the
top's one-track global-route overflow of 3.0 at its cause, the egress
registers that placement had left away from their pins, and raises the
ingress hold at FF as sign-off counts it from +2.2 ps to at least +8 ps
(run 019); the partition's layout is that of 3.0. Revision 3.2 keeps the
3.1 layouts and mends the shift constraints of both levels, which held
`scan_en` at its port and so stopped the rising clock edge at every clock
gate in OpenSTA with the kit's Liberty; they now hold each scan flop's
enable and time the gates' test enables (run 020).

![bif_top routed, revision 3.1](doc/images/bif_top_final.png)

*bif_top routed (revision 3.1, run 019, also the layout of 3.2): the four partitions at the
corners, the eight pass-buffer banks in the center column around the
splitter and crossbar, the ingress band on the west edge and the egress
band on the east edge.*

![Spare cells of the top](doc/images/bif_top_spares.png)

*The spare groups of the top of revision 2.0 in red (run 016): two at the
register block, one at the APB bridge on `pclk`, one at the sequencer, three
at the splitter and crossbar, two in each band, one at the facet gain table
and one in each bank pin channel. Revisions 3.0 and 3.1 place them by the
same plan.*

![Egress band of the top in 2.0, 3.0 and 3.1](doc/images/bif_top_egress_band.png)

*Vertical routes over each gcell edge of the egress band (x 300 to 352 um,
y 80 to 150 um) at the top's first global route, as a share of the 27
tracks of the edge that overflowed in 3.0, for 2.0, 3.0 and 3.1 from left
to right (run 019). In 3.0 the root trunks of two egress code gates ran
down the band's west column to the channel mouth; in 3.1 every code
register and gate stays in the band.*

Version 3.2, commit `8469f87`. **The design is signed off in both
grades.** The release run, one `make signoff` from a clean clone of commit
`8469f87` (154 minutes), gave SIGNOFF PASS at `beam_group`,
`beam_group_1150`, `bif_top` and `bif_top_1150` on one build, passed
every project check of both grades, the register-clock check and its bad
input included, and ended with `make signoff: every step of revision 3.2
passed`. signoff/pending is empty. `signoff run --release` gives SIGNOFF
PASS at all four configurations (29, 29, 30 and 30 checks, the lock
included) on the working build, whose final DEFs and netlists equal the
release run's. No flow or RTL file changed since release 3.1. The figures below come from the release run unless another is
named, and the release record is [doc/release.rst](doc/release.rst).

Commit `dc633d9`, after release 3.2, adds the register-reset bench and its
bad inputs (run 021); no RTL, constraint, flow or layout file changed, and
it is not a release. One `make signoff` from a clean clone of `dc633d9`
(113 minutes) built final DEFs and netlists identical to the release
run's, gave SIGNOFF PASS at all four configurations (28, 28, 29 and 29
checks) with the register-reset bench counted in the top's coverage and
mutant checks, and ended with `make signoff: every step of revision 3.2
passed`; `signoff run --release` on its build then gave SIGNOFF PASS at
`bif_top` and `bif_top_1150`, the two configurations that changed.

## Targets and results

The targets of both grades are listed below against the figures of the
3.2 release run unless another run is named, beside those of release 3.0
(941 ps / 870 ps). Only the shift figures differ from those of release
3.1. The two grades share one layout, so size, spares, SLVT share
and the Liberty views are the same in both.

| Target | Specification | Revision 3.2, 941 ps | Revision 3.2, 870 ps grade | Revision 3.0, 941 / 870 ps | Run |
|---|---|---|---|---|---|
| Setup at SS, 5% OCV | no negative slack | partition +90.3 ps, top +87.1 ps, flat +73.6 ps | partition +19.3 ps, top +16.1 ps, flat +2.6 ps | partition +90.3 / +19.3, top +107.6 / +36.6, flat +85.7 / +14.7 ps | release run |
| Hold at SS and FF | no negative slack | partition +5.7 ps, top +3.6 ps, flat +5.0 ps | partition +5.7 ps, top +3.6 ps, flat +5.0 ps | partition +5.7, top +2.2, flat +5.8 ps | release run |
| Shift mode: every register timed, setup at SS and hold at FF | no negative slack | every register and macro of both levels with a rising clock edge (`make check-register-clocks`); partition +3,965.1 and +5.7 ps, top +218.8 and +3.6 ps | the same registers; partition +3,965.1 and +5.7 ps, top +147.8 and +3.6 ps | with the 3.1 constraints, on the same layout: 465 of the partition's 4,877 and 392 of the top's 4,754 registers with a rising edge in OpenSTA with the kit's Liberty | release run, run 020 |
| Ingress (`rin_*`) at 870 ps, as sign-off counts it | no negative slack | | setup +16.1 ps, hold at FF at least +8 ps (port sessions on sign-off's extraction: +15.0 and +8.3 ps); flat setup +2.6 ps | setup +36.6 ps, hold +2.2 ps; flat setup +17.8 ps | release run, run 019 |
| Power (workload, TT) | | partition 52.0 mW, top with partitions 279.3 mW | partition 54.1 mW, top 289.9 mW | 52.0 / 54.1, 279.0 / 289.6 mW | release run |
| Static IR drop | within 3% per rail: top 2.5%, partition 0.5% | partition 0.19% (VDD) and 0.21% (VSS), top 1.79% and 2.06%, summed 1.98% and 2.26% | partition 0.20% and 0.22%, top 1.86% and 2.14%, summed 2.05% and 2.36% | top 1.83% and 2.06% / 1.91% and 2.14% | release run |
| SLVT share | at most 32% of cells at each level | partition 3.8%, top 5.8% | the same layout | 3.8%, 6.0% | release run |
| Partition utilization | 54% at RTL freeze, 57% at most at placement | 56.0% placed | the same layout | 56.0% | run 018 (partition unchanged) |
| Plain channels between partitions | at most 12 um | 11.868 um | the same layout | 11.868 um | release run |
| Pass-buffer latency, every bank to every partition | at most 7 cycles | 7 cycles for all 32 pairs, RTL and final netlists | 7 cycles at 870 ps | 7 cycles | release run, [doc/latency.rst](doc/latency.rst), [doc/latency_1150.rst](doc/latency_1150.rst) |
| One set of partition port budgets in all four placements, flat timing | holds | every budget holds; every class positive in func and shift at SS and FF, every driven net annotated | every budget holds (worst top margin 4.2 ps); flat as at 941 ps | every budget holds (worst top margin 0.5 ps) | release run |
| Throughput | 32 codes a cycle | 32.00 (`bench_codes_per_cycle`) | 32.00, 8% more codes a second | 32.00 | release run |
| Size | about 116,000 placed cells (planned 16,000 a partition and 16,000 at the top since the first synthesis) | 94,713 placed cells: partition 19,101 x 4, top 18,309, with 1,456 spares | the same layout | 94,784 | release run |
| Global route before detailed routing | no overflow | partition 0, top 0 first and 0 after repair | the same layout | top 1 track on one edge | release run |
| Liberty views against flat timing | within 10 ps | partition within 0.97 ps, top within 1.19 ps at SS, FF and TT | the same views | 0.97 and 1.10 ps | release run |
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

Release 3.1 is commit `7c88403`, release 3.0 commit `625414d`, release 2.0
commit `2ed315f`, release 1.2 commit `49a2193` and release 1.1 commit
`4889b46`; their records are in [doc/release.rst](doc/release.rst). Each
builds from its own commit: clone the repository, check out the commit,
make `build` a folder or a link to one, and run `make signoff`. At
`7c88403` that builds revision 3.1 and signs it off in both grades (142
minutes in its release run), with the shift constraints that hold
`scan_en` at its port. At `625414d` it builds revision 3.0 and
signs it off in both grades (141 minutes in its release run), and ends with
`make signoff failed: overflow`, 3.0's open item. At `2ed315f` it builds
and signs off revision 2.0 at 941 ps (71 minutes in its release run). At
`49a2193` it builds and signs off release 1.1 and then the ECO of revision
1.2 on its top (82 minutes in its release run), and `make signoff-1.1`
builds release 1.1 alone; at `4889b46` it builds release 1.1. None needs
anything from later commits.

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
- the top's global route: no overflow at the first route or after repair,
  with the egress registers placed at their pins so that the egress code
  gates' trunks stay in the egress band (run 019);
- the ingress at 870 ps: the ECO stage times the ports and its round on
  OpenROAD's extraction, as sign-off does, and steps each bit's path up a
  ladder of buffers and hold cells, so that sign-off's ingress hold at FF
  is at least +8 ps while its setup keeps +16.1 ps and flat timing's
  +2.6 ps, with every bit's figures before and after (runs 017 to 019);
- the shift constraints of both levels and grades: every scan flop's
  enable is held, not the `scan_en` port, so every register and macro has
  a rising clock edge in shift in OpenROAD with the kit's Liberty (`make
  check-register-clocks`, which failed on the 3.1 constraints), and the
  clock gates' test enables are timed from `scan_en` (run 020);
- sign-off of `beam_group`, `bif_top`, `beam_group_1150` and
  `bif_top_1150` on one layout (SIGNOFF PASS at all four);
- the project's own checks in both grades: flat timing with every driven
  net annotated, the partition port budgets in all four placements, the
  pass-buffer latency on the RTL and final netlists, the SRAM clock leads,
  the IR split at each grade's power; and on the one layout: scan shift,
  four-state reset, SLVT share, floorplan rules, global-route overflow,
  LEF abstracts, Liberty views against flat timing and the spare check;
- the partition's VDD drop, traced to clock buffers on rail dead ends
  (run 017) and brought from 0.476% to 0.197% at 870 ps (run 018).
- register values through each reset: a bench of its own,
  `tests/register_reset`, loads every register of the top off its reset
  value, reads all 237 at the register port after each reset and checks
  that a sweep committed after a core reset takes the reset sweep
  settings; it runs in four states (`make register-reset`, in CI) and
  inside the sign-off command's coverage and mutant checks, and a copy
  of the RTL whose staged `SEAM` field misses its reset fails all three
  (run 021).

Open:
- Thin margins of the 870 ps grade: flat timing's ingress setup is
  +2.6 ps, since flat timing counts the port budgets from the mean of every
  register on the layout tool's extraction, 14 to 15 ps under sign-off's
  count, and each ps of ingress hold at FF cost about 2.2 ps of setup at
  SS; the top's worst hold in sign-off is +3.6 ps on a top internal path;
  the partition's func data outputs leave 4.2 ps of hold budget.
- The flow's own timing of the top after the ECO stage, on the layout
  tool's extraction, reads the ingress 18.5 ps short of setup at 870 ps
  where sign-off and flat timing pass it; only the top's ECO stage and its
  port sessions read OpenROAD's extraction. The partition's flow, its views
  and flat timing keep the layout tool's, which gave the 3.0 top 12% more
  capacitance than sign-off's.
- The traced gcell edge of the egress band is at its capacity (27 routes
  against 27 tracks, as in 2.0), and the router's tightest area is at 94%
  of what detailed routing can fill.
- The sign-off command counts the survivors of 1.1 in its own draw, within
  its bars, and top 10 in runs where its proof does not end; top 97 and 109
  are equal only under the interface's rules. Its RTL equivalence left some
  of the partition's 15,256 compare points to random simulation (125 to
  231 in 3.0).
- The proof of top 97 showed, without the interface's rules, that a
  register-port reset of one or two `pclk` cycles with `clk` barely faster
  than `pclk` lets the next access return the previous read data. The
  minimum reset of 40 ns rules it out; the RTL was not changed.
- The spare distance at the top is measured at each unit's centre, and the
  trial fix of run 016 was not built again on the 3.0 or 3.1 layout.
- The ingress window and flat timing run in the plain timer, where the
  budgets' reference register may be an SRAM clock pin; sign-off leaves
  macros out. The window figures of the top's own view were not used.
- The test enables of the APB bridge's two `pclk` clock gates are not timed
  in shift: `scan_en` is timed on `clk`, and no bound of one core cycle can
  hold that crossing with the port's 4 ns budget. The top's `scan_en` tree
  is sized by no timing and reaches the partitions' pins up to 4.63 ns
  after the top's mean clock, which the partition's shift input budget of
  5 ns allows for (run 020).
- The sign-off command times shift with its own copy of the kit's
  sequential Liberty, in which the clock gate passes the rising edge with
  its test enable held, so its shift timing of 3.1 did not show the fault
  that the register-clock check finds with the kit's Liberty.
- The testbench is locked: its own runs miss a staged `DIRECTION`,
  `FLUSH` or `SEAM` field that a reset leaves (run 021), which the
  register-reset bench catches. That bench runs on the RTL only, not on
  the netlists; the sign-off command runs it from one random start, and
  at a release it counts for neither coverage nor mutants.
- The lock check is not applicable in a clean clone, which holds no copy of
  the locked limits.

## Building and testing

The test command is `make ci`; `.ci/run` installs what the machine lacks
and calls it. It runs the model's tests and the latency measurement, the
sign-off command's lock, design, bench, coverage and mutant checks at both
levels, the design and bench checks at the 1.15 GHz grade, the
register-reset bench in four states and its bad input, the flag proof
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
`make bench-faults`, `make partition-budgets`, `make ingress-window`, `make
ingress-ports`, `make check-register-clocks` and its bad input `make
register-clocks-fault`, `make register-reset` and its bad input `make
register-reset-fault`. The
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
and its timer for pictures, checks, flat timing and the extraction that
the top's ECO stage times its ports on; Verilator, which the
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
| `scripts/` | floorplan, scan, SLVT, spare, latency, flat timing, partition budget, ingress window and port, Liberty, LEF, clock, register-clock and IR checks, extraction as sign-off's, global-route edge trace, GDS merge, pictures |
| `tests/` | scan, reset, register-reset and latency benches, the mutant survivor pairs and proofs, the full-scale flag proof, the partition budget check, the benches' and the spare check's bad inputs |
| `trial/` | the trial fix: RTL patch and make rules |
| `signoff/` | sign-off configurations, locked limits, feed points, pending items |
| `designs/` | design files of both levels in both grades and of the trial fix for the sign-off command |
| `doc/` | specification, interface, review, verification, integration, clock report, latency table, release record |
| `runs/` | run table, run records, recorded sign-off figures, flat timing |
| `tools/` | everything that names the team's tools |
