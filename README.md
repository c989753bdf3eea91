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

![bif_top routed, release run](doc/images/bif_top_final.png)

*bif_top routed (release run): the four partitions at the corners, the eight
pass-buffer banks in the center column around the splitter and crossbar,
the ingress band on the west edge and the egress band on the east edge.*

Version 1.0, commit `e0449a0`. **The design is not signed off.** The
partition `beam_group` gives SIGNOFF PASS. The top `bif_top` gives SIGNOFF
OPEN: every check of the sign-off command passes but DRC rule M4.W.3, whose
markers are the partition's supply vias on its SRAMs' supply bars, which
the command reads at the partition's level and not inside the top (a fault
of the command, open in [signoff/pending](signoff/pending)). Two of the
project's own checks fail: the top's first global route ends 1 track over
the router's reserve, and the top's Liberty views differ from flat timing
on the egress outputs. The figures below come from the release run, one
`make signoff` from a clean clone of commit `e0449a0`; the release record
is [doc/release.rst](doc/release.rst).

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup at SS, 5% OCV, 941 ps | no negative slack | partition +54.2 ps, top +33.6 ps, flat +18.7 ps | release run |
| Hold at SS and FF | no negative slack | partition +5.0 ps, top +2.7 ps, flat +3.5 ps | release run |
| SLVT share | at most 32% of cells at each level | partition 3.2%, top 0.5% | release run (`make checks`) |
| Partition utilization at RTL freeze | 54% | 54.6% placed at freeze | pl-2 |
| Plain channels between partitions | at most 12 um | 11.868 um | release run (`make check-floorplan`) |
| Static IR drop | within 3% per rail: top 2.5%, partition 0.5% | partition 0.48% (VDD) and 0.25% (VSS); top 1.79% and 2.06%; 2.27% and 2.31% summed | release run (`make ir-split`) |
| Pass-buffer latency, every bank to every partition | at most 7 cycles | 7 cycles for all 32 pairs, RTL and final netlists | release run, [doc/latency.rst](doc/latency.rst) |
| One set of partition port budgets in all four placements, flat timing | holds | every class positive in func and shift at SS and FF, every driven net annotated | release run, [runs/flat_timing.rst](runs/flat_timing.rst) |
| Throughput | 32 codes a cycle | 32.00 (`bench_codes_per_cycle`) | release run |
| Size | about 116,000 placed cells (planned 16,000 a partition and 16,000 at the top since the first synthesis) | 91,232 placed cells: partition 18,478 x 4, top 17,320 | release run |
| Global route before detailed routing | no overflow | partition 0, top 1 track (1 after repair) | release run (`make check-overflow`) |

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
  reference model in [model/](model/);
- the RTL of both levels and its testbench, with mutants and coverage over
  their bars at both levels;
- constraints by level and mode, synthesis, floorplans, power grids, scan,
  clock trees, routing, the ECO stage, GDS and the hand-off views of both
  levels (`make views`);
- sign-off of `beam_group`; at `bif_top` every check but the one DRC rule
  listed below;
- the project's own checks: scan shift through every chain, four-state
  reset, SLVT share, floorplan rules, pass-buffer latency on RTL and final
  netlists, flat timing with every driven net annotated, the IR split, the
  LEF abstracts against their layouts, the partition's Liberty views
  against flat timing, and the SRAM clock leads against their windows.

Open (see [signoff/pending](signoff/pending) and the run records):
- top DRC rule M4.W.3: 759 markers, all on the supply bars of the
  partitions' SRAMs, which the top's sign-off reads as empty cells;
  `make check-nested-pads` stands in for that item (run 010);
- the top's first global route ends 1 track over the reserve at a channel
  mouth of the middle band, down from 49 over three attempts; detailed
  routing is clean (run 010);
- the top's Liberty views put the clock-to-output arcs of the gated egress
  registers 88 to 104 ps earlier than flat timing, so `make liberty-check`
  fails for the top; the partition's views agree within 8.2 ps;
- five control mutants at the top and two at the partition survive with no
  test found, and the one equivalence proof tried ended undecided
  ([doc/verification.rst](doc/verification.rst)).

## Building and testing

The test command is `make ci`; `.ci/run` installs what the machine lacks
and calls it. It runs the model's tests and the latency measurement, the
sign-off command's lock, design, bench, coverage and mutant checks at both
levels, the partition through placement with its floorplan check and the
equivalence of its placed netlist, and the early sign-off of both levels.

`make signoff` rebuilds both levels from the sources to GDS, runs the
sign-off command at both levels and the project's own checks, and fails if
any of them fails; `make -n signoff` only prints the steps. `make views`
builds the hand-off views of both levels (GDS, LEF, Liberty at SS, FF and
TT, netlist, SPEF, SDC for func and shift). Other targets:
`make final-beam_group`, `make final-bif_top`, `make checks`,
`make flat-timing`, `make liberty-check`, `make latency-netlist`,
`make clock-reports`, `make pictures`. A stage runs again when the content
of its inputs changes, and two runs at the pinned thread count give the
same layout (run 011). Build results go to `build/`.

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
| `flow/` | floorplan, grid, scan, placement, clock tree, routing, ECO, final and view stages by level |
| `scripts/` | floorplan, scan, SLVT, latency, flat timing, Liberty, LEF, clock and IR checks, GDS merge, pictures |
| `tests/` | scan, reset and latency benches |
| `signoff/` | sign-off configuration, locked limits, feed points, pending items |
| `designs/` | design files of both levels for the sign-off command |
| `doc/` | specification, interface, review, verification, integration, clock report, latency table, release record |
| `runs/` | run table, run records, recorded sign-off figures, flat timing |
| `tools/` | everything that names the team's tools |
