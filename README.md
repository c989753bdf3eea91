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

Revision 2.0 is a new set of base layers. The full-scale flags, added to
release 1.2 as an ECO, are part of its RTL, model and testbench, and both
levels are laid out again with spare cells: 24 groups of 13 cells in the
partition and 16 at the top, so that a later change of function can be made
in the metal layers alone. The floorplans, pins, grids, clock structure,
modes, constraints and limits are those of release 1.1.

![bif_top routed, revision 2.0](doc/images/bif_top_final.png)

*bif_top routed (revision 2.0, run 016): the four partitions at the
corners, the eight pass-buffer banks in the center column around the
splitter and crossbar, the ingress band on the west edge and the egress
band on the east edge.*

![Spare cells of the top](doc/images/bif_top_spares.png)

*The spare groups of the top in red (run 016): two at the register block,
one at the APB bridge on `pclk`, one at the sequencer, three at the
splitter and crossbar, two in each band, one at the facet gain table and
one in each bank pin channel.*

Version 2.0, commit `2ed315f`. **The design is signed off:** the release
run, one `make signoff` from a clean clone of commit `2ed315f`, gave SIGNOFF
PASS at the partition `beam_group` and the top `bif_top` of revision 2.0,
with their spare cells, and every project check passed ("make signoff:
every step of revision 2.0 passed", 71 minutes). `signoff run --release`
passes at both levels on the same build. The figures below come from that
run unless another is named, and the release record is
[doc/release.rst](doc/release.rst). signoff/pending is empty.

## Targets and results

| Target | Specification | Measured, revision 2.0 | Measured, revision 1.2 | Run |
|---|---|---|---|---|
| Setup at SS, 5% OCV, 941 ps | no negative slack | partition +66.6 ps, top +49.3 ps, flat +37.7 ps | +50.3, +40.1, +28.9 ps | release run |
| Hold at SS and FF | no negative slack | partition +6.2 ps, top +4.4 ps, flat +5.6 ps | +5.8, +6.0, +3.1 ps | release run |
| SLVT share | at most 32% of cells at each level | partition 2.3%, top 5.0% | 3.0%, 1.8% | release run |
| Partition utilization at RTL freeze | 54% | 54.6% placed at freeze | | pl-2 |
| Plain channels between partitions | at most 12 um | 11.868 um | 11.868 um | release run |
| Static IR drop | within 3% per rail: top 2.5%, partition 0.5% | partition 0.40% (VDD) and 0.18% (VSS), top 1.81% and 2.06%, 2.21% and 2.24% summed | partition 0.26% and 0.23%, top 1.79% and 2.06%, 2.05% and 2.29% summed | release run |
| Pass-buffer latency, every bank to every partition | at most 7 cycles | 7 cycles for all 32 pairs, RTL and final netlists | 7 cycles | release run, [doc/latency.rst](doc/latency.rst) |
| One set of partition port budgets in all four placements, flat timing | holds | every class positive in func and shift at SS and FF, every driven net annotated | holds | release run |
| Throughput | 32 codes a cycle | 32.00 (`bench_codes_per_cycle`) | 32.00 | release run |
| Size | about 116,000 placed cells (planned 16,000 a partition and 16,000 at the top since the first synthesis) | 91,481 placed cells without spares: partition 18,473 x 4, top 17,589; 92,937 with the 1,456 spares | 91,933 | release run |
| Global route before detailed routing | no overflow | partition 0, top 0 | 0 | release run |
| Liberty views against flat timing | within 10 ps | partition within 0.94 ps, top within 1.25 ps at SS, FF and TT | 1.4 and 1.41 ps | release run |
| Spare groups | partition 24, each logic cell within about 25 um; top 16, each unit within about 40 um | partition 24, farthest logic cell 19.1 um; top 16, unit centres 1.0 to 30.0 um from a group | none | release run (`make check-spares`) |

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
adds the full-scale flags of release 1.2 to the top's RTL (`f029df1`). The
outlines at freeze are goals in the locked limits:

| Level | Core (um) | Die (um) |
|---|---|---|
| beam_group | 103.95 x 103.95 | 103.95 x 103.95 |
| bif_top | 352.134 x 219.780 | 352.134 x 219.780 |

## Earlier releases

Release 1.2 is commit `49a2193` and release 1.1 commit `4889b46`; their
records are in [doc/release.rst](doc/release.rst). Each builds from its
own commit: clone the repository, check out the commit, make `build` a
folder or a link to one, and run `make signoff`. At `49a2193` that builds
and signs off release 1.1 and then the ECO of revision 1.2 on its top (82
minutes in its release run), and `make signoff-1.1` builds release 1.1
alone; at `4889b46` it builds release 1.1. Neither needs anything from
later commits.

## What is closed and what is open

Closed:
- the specification, interface and register map, review table with cases
  DR-19 to DR-22 of revision 2.0, verification plan, integration notes with
  the spare-cell plan, and clock report in [doc/](doc/), and the reference
  model in [model/](model/), with the full-scale flags;
- the RTL of both levels, with the flags in the top, and its testbench,
  with mutants and coverage over their bars at both levels; the testbench
  now also checks a register-port reset while saturating strobes run and
  clearing writes during a core reset and in the port window after one,
  each seen to fail on a kept bad copy (`make bench-faults`);
- top mutants 97 and 109 of the second draw, proved equal under the
  interface's rules (a `pclk` slower than `clk`, resets of their minimum
  length, read data judged where `apb_pready` is high), each proof failing
  on its bad inputs;
- constraints by level and mode, synthesis, floorplans, power grids, scan,
  spare cells, clock trees, routing, the ECO stage, GDS and the hand-off
  views;
- spare cells at both levels (run 016): 24 groups in the partition, one
  beside each gain stage and each seam-blend lane and eight for coverage,
  and 16 at the top, one in each bank pin channel as a member of its region
  and the APB bridge's flop on `pclk` in chain 8; every spare flop in a
  chain of its clock; `make check-spares` holds the layouts to the plan and
  fails on each of its thirteen bad inputs;
- sign-off of `beam_group` and `bif_top` of revision 2.0 (SIGNOFF PASS,
  also with `--release`, in the release run);
- the project's own checks on revision 2.0: scan shift through every chain
  with the spare flops, four-state reset, SLVT share, floorplan rules,
  pass-buffer latency on the RTL and final netlists, flat timing with every
  driven net annotated, the IR split, the LEF abstracts against their
  layouts, the Liberty views against flat timing, the SRAM clock leads
  against their windows, no global-route overflow, and the spare check;
- a trial fix on a copy of the 2.0 top, outside the release (run 016): a
  `HOLD` bit of `CTRL` wired onto six spare cells of one register-block
  group by metal alone, 28.9 um of extra wire, signed off with the base
  layers kept.

Open:
- The sign-off command still counts the survivors of 1.1 in its own draw,
  within its bars, and top 10, whose proof did not end within its limit in
  some runs (29 of 30 in the all draw). Top 97 and 109 are equal only under
  the interface's rules, so the command would count them as survivors if
  its draw held them.
- The proof of top 97 showed, without those rules, that a register-port
  reset of one or two `pclk` cycles with `clk` barely faster than `pclk`
  lets the next access return the previous access's read data. The
  interface's minimum reset of 40 ns rules it out; the RTL was not changed.
- The spare distance at the top is measured at each unit's centre. Cells of
  the splitter and crossbar, the egress band and the south bank pin
  channels lie up to 47 to 55 um from the nearest group (run 016).
- The top's SLVT share rose from 1.8% to 5.0% (limit 32%), and the cells
  that changed Vt were not traced. The partition's VDD drop rose from 0.26%
  to 0.40% (limit 0.5%), at a trunk buffer of its clock tree, not traced
  further (run 016).
- The lock check is not applicable in a clean clone, which holds no copy of
  the locked limits.

## Building and testing

The test command is `make ci`; `.ci/run` installs what the machine lacks
and calls it. It runs the model's tests and the latency measurement, the
sign-off command's lock, design, bench, coverage and mutant checks at both
levels, the flag proof and its bad inputs, the partition through placement
with its floorplan check and the equivalence of its placed netlist, and the
early sign-off of both levels.

`make signoff` rebuilds both levels from the sources to GDS, signs each off
and runs every project check on the result; the target fails if any step
failed, and `make -n signoff` only prints the steps. `make views` builds the
hand-off views of both levels (GDS, LEF, Liberty at SS, FF and TT, netlist,
SPEF, SDC for func and shift). `make trial` builds the trial fix on the
spare cells of an existing 2.0 top and signs it off with its own
configuration; it is not part of the release. Other targets: `make
final-beam_group`, `make final-bif_top`, `make checks`, `make
check-spares`, `make flat-timing`, `make liberty-check`, `make
latency-netlist`, `make clock-reports`, `make pictures`, `make flag-proof`,
`make bench-faults`. The checks write their generated records (latency
table, clock report, flat-timing summary) under `build/records`, and `make
records` copies them into `doc/` and `runs/`, refusing any that names a
commit with local changes. `make mutant-pairs` and `make mutant-proofs`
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
| `constraints/` | SDC by level and mode |
| `flow/` | floorplan, grid, scan, spare cells, placement, clock tree, routing, ECO, final and view stages by level, and the trial fix (`flow/bif_top_trial`) |
| `scripts/` | floorplan, scan, SLVT, spare, latency, flat timing, Liberty, LEF, clock and IR checks, GDS merge, pictures |
| `tests/` | scan, reset and latency benches, the mutant survivor pairs and proofs, the full-scale flag proof, the testbench's and the spare check's bad inputs |
| `trial/` | the trial fix: RTL patch and make rules |
| `signoff/` | sign-off configurations, locked limits, feed points, pending items |
| `designs/` | design files of both levels and of the trial fix for the sign-off command |
| `doc/` | specification, interface, review, verification, integration, clock report, latency table, release record |
| `runs/` | run table, run records, recorded sign-off figures, flat timing |
| `tools/` | everything that names the team's tools |
