# Lacewing-BIF

Lacewing-BIF is the 32-beam intensity formatter of a laser mask writer's
data-path chip. Every cycle it takes one scan column of 16 gray pixels from
the rasterizer, splits each pixel into a first-pass and a second-pass share,
keeps the second-pass shares of a whole 2,048-column sweep in an SRAM pass
buffer for the next facet, and turns fresh and buffered shares into 32
modulator codes of 10 bits. Each beam is delayed by its own stagger, the
seam lines are blended and each dose is scaled by a per-facet gain. It is
built in ASAP7 at 941 ps (1.0625 GHz) as one top level, `bif_top`, with four
placed copies of the hardened partition `beam_group`, and 40 SRAM macros.

Revision 1.2 adds two registers, `FULL_SCALE_LOW` and `FULL_SCALE_HIGH`,
which flag every beam whose code reached 1023 on a strobe, so that
calibration can find the beams that saturate the modulator. It was made as
a functional ECO on the routed and signed-off top of release 1.1: the 1.1
RTL and flow scripts are unchanged, the RTL, model and testbench changes are
patches in `eco/` applied to a copy, and the partitions keep their 1.1
layout and views.

![bif_top routed, release run](doc/images/bif_top_final.png)

*bif_top routed (release run of version 1.1): the four partitions at the corners, the eight
pass-buffer banks in the center column around the splitter and crossbar,
the ingress band on the west edge and the egress band on the east edge.*

![ECO cells of revision 1.2](doc/images/bif_top_eco_cells.png)

*The top of revision 1.2 (run 015): cells of 1.1 in blue, the 315 cells of
the ECO in red, with the detectors in the east band and the flags at the
mouth of the east channel.*

Version 1.2, commit `49a2193`. **The design is signed off:** the release
run, one `make signoff` from a clean clone of commit `49a2193`, gave SIGNOFF
PASS at the partition `beam_group` and the top `bif_top` of release 1.1,
and at the ECO'd top `bif_top_eco` of revision 1.2 on the 1.1 partition,
and every project check of both revisions passed ("make signoff: every step
of revisions 1.1 and 1.2 passed", 82 minutes). `signoff run --release`
passes on the ECO'd top of the same build. The released revision is 1.2;
the figures below come from that run, and the release record is
[doc/release.rst](doc/release.rst). `make signoff-1.1` builds and signs off
release 1.1 alone, from the same 1.1 sources and scripts as release 1.1
(commit `4889b46`).

## Targets and results

| Target | Specification | Measured, revision 1.2 | Run |
|---|---|---|---|
| Setup at SS, 5% OCV, 941 ps | no negative slack | partition +50.3 ps, ECO'd top +40.1 ps (1.1 top +41.5 ps), flat +28.9 ps | release run |
| Hold at SS and FF | no negative slack | partition +5.8 ps, ECO'd top +6.0 ps, flat +3.1 ps | release run |
| SLVT share | at most 32% of cells at each level | partition 3.0%, ECO'd top 1.8% | release run (`make checks-bif_top_eco`) |
| Partition utilization at RTL freeze | 54% | 54.6% placed at freeze | pl-2 |
| Plain channels between partitions | at most 12 um | 11.868 um | release run |
| Static IR drop | within 3% per rail: top 2.5%, partition 0.5% | partition 0.26% (VDD) and 0.23% (VSS); ECO'd top 1.79% and 2.06%; 2.05% and 2.29% summed | release run |
| Pass-buffer latency, every bank to every partition | at most 7 cycles | 7 cycles for all 32 pairs, patched RTL and final netlists | release run, [doc/latency.rst](doc/latency.rst) |
| One set of partition port budgets in all four placements, flat timing | holds | every class positive in func and shift at SS and FF, every driven net annotated | release run |
| Throughput | 32 codes a cycle | 32.00 (`bench_codes_per_cycle`) | release run |
| Size | about 116,000 placed cells (planned 16,000 a partition and 16,000 at the top since the first synthesis) | 91,933 placed cells: partition 18,492 x 4, ECO'd top 17,965 | release run |
| Global route before detailed routing | no overflow | partition 0, 1.1 top 0, ECO 0 | release run |
| Liberty views against flat timing | within 10 ps | partition within 1.4 ps (1.1), ECO'd top within 1.41 ps at SS, FF and TT | release run |
| ECO cells added | at most 800 (twice the plan's estimate) | 315 | run 015 |
| ECO nets rerouted | at most 1,500 (twice the plan's estimate) | 738 | run 015 |
| ECO frozen layout | ports, pins, pin order, outline and placement of 1.1 | kept; no cell of 1.1 moved, resized or removed | run 015 |

Figures that rest on the kit's fakeram SRAM views (SRAM paths, macro power,
IR drop) are estimates, since those views come from an abstract model with a
single typical corner. The planned size was corrected after the first
synthesis to the measured design: 15,392 synthesized cells a partition with
`SEAM_LANES` at its maximum of 8 (the limit `cells` is 32,000, twice the
planned 16,000) and 13,275 at the top. Nothing was added to reach the first
estimate of 25,000. The run table is [runs/runs.csv](runs/runs.csv), with a
record of each run that decided something in [runs/](runs/) and the recorded
sign-off figures in [runs/signoff.csv](runs/signoff.csv).

## RTL freeze

The RTL was frozen at commit `65ea3d4`. Two changes followed, each with its
reason in its commit: the APB bridge reads `apb_penable` (`981c5ac`), and
each pair of pass-buffer banks shares one read register in its pin channel,
after the top's congestion report (`c1ee517`). The outlines at freeze are
goals in the locked limits:

| Level | Core (um) | Die (um) |
|---|---|---|
| beam_group | 103.95 x 103.95 | 103.95 x 103.95 |
| bif_top | 352.134 x 219.780 | 352.134 x 219.780 |

## What is closed and what is open

Closed:
- the specification, interface and register map, review table, verification
  plan, integration notes and clock report in [doc/](doc/), and the
  reference model in [model/](model/), with the full-scale flags of
  revision 1.2 and review cases DR-16 to DR-18;
- the RTL of both levels and its testbench, with mutants and coverage over
  their bars at both levels, and the revision 1.2 patches of RTL, model and
  testbench in [eco/](eco/), benched on the patched copy in CI;
- constraints by level and mode, synthesis, floorplans, power grids, scan,
  clock trees, routing, the ECO stage, GDS and the hand-off views;
- the full-scale flag ECO on the routed 1.1 top (run 015): 315 cells added
  and 738 nets rerouted, no cell of 1.1 moved, its gates proved equal to
  the patched RTL by the sign-off command's equivalence check;
- sign-off of `beam_group`, of `bif_top` of 1.1 and of the ECO'd top
  (SIGNOFF PASS in the release run);
- the project's own checks on the ECO'd revision with the 1.1 partition:
  scan shift through every chain, four-state reset, SLVT share, floorplan
  rules, pass-buffer latency on the patched RTL and final netlists, flat
  timing with every driven net annotated, the IR split, the LEF abstract
  against its layout, the Liberty views against flat timing, the SRAM clock
  leads against their windows, and no global-route overflow;
- the proof of the flag rule on the register block, with its bad inputs,
  and the proof of top mutant 95, which is now equal (the seven survivors of
  1.1 change no output and are proved equal, some under the partition's
  port rules, [doc/verification.rst](doc/verification.rst)).

Open:
- The sign-off command still counts the seven survivors of 1.1 as
  survivors, within its bars, and in the release run also top 10, whose
  proof did not end within its limit (29 of 30 in the all draw). A second draw of mutants on revision 1.2
  (`--seed 2`) left top 97 and 109, outside the flag logic, which were not
  followed up.
- The ECO cost the code and strobe outputs 10 and 13 ps of their setup
  slack (over 140 ps remain) and raised the port skew from 27.7 to 29.1 ps
  at FF (limit 47.05 ps), more than the plan expected (run 015).

## Building and testing

The test command is `make ci`; `.ci/run` installs what the machine lacks
and calls it. It runs the model's tests and the latency measurement, the
sign-off command's lock, design, bench, coverage and mutant checks at both
levels, the patched copy of revision 1.2 with its model tests, the flag
proof and its bad inputs, and the sign-off command's lock, design, bench and
mutant checks on it, the partition through placement with its floorplan
check and the equivalence of its placed netlist, and the early sign-off of
both levels.

`make signoff` rebuilds revision 1.1 from the sources to GDS and signs it
off at both levels with the project's checks, then builds the ECO on the
1.1 top, signs it off and runs the project's checks on revision 1.2; each
line of its log names the revision it belongs to, and the target fails if
any step failed. `make signoff-1.1` builds and signs off release 1.1 alone,
and `make signoff-1.2` the ECO on an existing 1.1 build (it needs the
partition's sign-off run of 1.1). `make -n signoff` only prints the steps.
`make views` builds the hand-off views of the released revision, the 1.1
partition and the ECO'd top (GDS, LEF, Liberty at SS, FF and TT, netlist,
SPEF, SDC for func and shift), and `make views-1.1` those of release 1.1.
Other targets: `make final-beam_group`, `make final-bif_top`,
`make final-bif_top_eco`, `make eco-sources`, `make checks`,
`make checks-bif_top_eco`, `make flat-timing`, `make liberty-check`,
`make latency-netlist`, `make clock-reports`, `make pictures`,
`make flag-proof`. The checks write their generated records (latency table,
clock report, flat-timing summary) under `build/records`, and `make
records` copies those of revision 1.2 into `doc/` and `runs/`, refusing any
that names a commit with local changes. `make mutant-pairs` and `make
mutant-proofs` repeat the simulations and proofs of the mutant survivors
outside CI. A stage runs again when the content of its inputs changes, and
two runs at the pinned thread count give the same layout (run 011). Build
results go to `build/`.

## Tools

The project needs the installed `signoff` command, which is its sign-off;
the team's synthesis, layout, simulation and equivalence tools, whose
versions and steps are in [tools/README.rst](tools/README.rst); OpenROAD
and its timer for pictures, checks and flat timing; Verilator, which the
sign-off command runs the benches in; KLayout for the GDS merge; and Python
3 with pytest. The process kit is ASAP7 with its fakeram SRAM views.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | RTL of the top, the partition and the wrappers |
| `tb/` | top-level testbench and the SRAM models |
| `model/` | reference model and its tests |
| `constraints/` | SDC by level and mode |
| `flow/` | floorplan, grid, scan, placement, clock tree, routing, ECO, final and view stages by level, and the full-scale flag ECO (`flow/bif_top_eco`) |
| `scripts/` | floorplan, scan, SLVT, latency, flat timing, Liberty, LEF, clock and IR checks, GDS merge, pictures |
| `tests/` | scan, reset and latency benches, the mutant survivor pairs and proofs, the full-scale flag proof |
| `eco/` | revision 1.2: RTL, model and testbench patches, and the make rules of the ECO |
| `signoff/` | sign-off configuration, locked limits, feed points, pending items |
| `designs/` | design files of both levels and of revision 1.2 for the sign-off command |
| `doc/` | specification, interface, review, verification, integration, clock report, latency table, release record |
| `runs/` | run table, run records, recorded sign-off figures, flat timing |
| `tools/` | everything that names the team's tools |
