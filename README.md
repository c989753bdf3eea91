# Lacewing-BIF

Lacewing-BIF is the 32-beam intensity formatter of a laser mask writer's
data-path chip. Every cycle it takes one scan column of 16 gray pixels from
the rasterizer, splits each pixel into a first-pass and a second-pass share,
keeps the second-pass shares of a whole 2,048-column sweep in an SRAM pass
buffer for the next facet, and turns fresh and buffered shares into 32
modulator codes of 10 bits: each beam is delayed by its own stagger, the seam
lines are blended and each dose is scaled by a per-facet gain. It is built in
ASAP7 at 941 ps (1.0625 GHz) as one top level, `bif_top`, with four placed
copies of the hardened partition `beam_group`, and 40 SRAM macros.

![bif_top after placement, run pl-4](doc/images/bif_top_place.png)

*bif_top after placement (run pl-4): the four partitions at the corners, the
eight pass-buffer banks in the centre column around the splitter and
crossbar, the ingress band on the west edge and the egress band on the east
edge.*

**The design is not signed off.** Both levels are synthesized and placed at
941 ps; the clock trees, routing, GDS and the sign-off runs are still to
come. The figures below come from commit `8158062` and the runs named.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup at SS, 5% OCV, 941 ps | no negative slack | partition +41.9 ps, top +64.1 ps after placement, ideal clocks | pl-2, pl-4 |
| Hold at SS and FF | no negative slack | not measured yet (no clock tree) | |
| SLVT share | at most 32% of cells at each level | partition 2.6%, top 2.2% after placement | pl-2, pl-4 |
| Partition utilization at RTL freeze | 54% | 54.6% on a 103.95 um square (RTL not frozen) | pl-2 |
| Plain channels between partitions | at most 12 um | 11.868 um | pl-4 |
| Static IR drop | within 3% per rail (top 2.5%, partition 0.5%) | not run yet | |
| Pass-buffer latency, every bank to every partition | at most 7 cycles | 7 cycles for all 32 pairs, fresh path also 7 | `make latency`, doc/latency.rst |
| Port budgets in all four placements, flat timing | one set that holds | partition budgets 450/600 ps set; flat timing not run yet | |
| Throughput | 32 codes a cycle | pending the testbench's workload run | |
| Size | about 116,000 placed cells | 79,840 placed cells (partition 15,763 x 4, top 16,788) | pl-2, pl-4 |

The partition came out at 15,763 placed cells against the plan's 25,000 with
the largest allowed number of seam lanes (8); nothing was added to reach the
estimate. The run table is [runs/runs.csv](runs/runs.csv), with a record of
each run that decided something in [runs/](runs/).

## What is closed and what is open

Closed:
- the specification, interface and register map, review table, verification
  plan and integration notes in [doc/](doc/);
- the bit-exact reference model in [model/](model/), with its tests;
- the RTL of both levels, and the partition's placed netlist proved equal to
  its RTL;
- constraints by level and mode, synthesis, floorplans, power grids, scan
  swap and stitching, and placement of both levels, with the floorplan
  check;
- the pass-buffer latency measurement.

Open (see [signoff/pending](signoff/pending)):
- the self-checking testbench is being brought up, so the sign-off bench,
  coverage and mutants have not passed yet;
- clock trees, routing, the ECO stage, GDS and the hand-off views;
- whole sign-off runs at both levels, flat timing across the hierarchy,
  IR drop, the scan shift and four-state reset simulations.

## Building and testing

The test command is `make ci`; `.ci/run` installs what the machine lacks
and calls it. It runs the model's tests and the latency measurement, the
sign-off command's lock, design and bench checks at both levels, the
partition through placement with its floorplan check and the equivalence of
its placed netlist, and the early sign-off of both levels.

Other targets: `make place-beam_group`, `make place-bif_top`,
`make views-beam_group`, `make latency`, `make pictures`. A stage runs again
when the content of its inputs changes. Build results go to `build/`.

## Tools

The project needs the installed `signoff` command, which is its sign-off;
the team's synthesis, layout, simulation and equivalence tools, whose
versions and steps are in [tools/README.rst](tools/README.rst); OpenROAD for
pictures and checks; Verilator, which the sign-off command runs the benches
in; KLayout for the GDS merge; and Python 3 with pytest. The process kit is
ASAP7 with its fakeram SRAM views; their timing is an estimate from an
abstract model, so every figure that rests on it is an estimate.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | RTL of the top, the partition and the wrappers |
| `tb/` | top-level testbench and the SRAM models |
| `model/` | reference model and its tests |
| `constraints/` | SDC by level and mode |
| `flow/` | floorplan, grid, scan, placement scripts by level |
| `scripts/` | floorplan check, latency table, pictures |
| `tests/` | measurement benches |
| `signoff/` | sign-off configuration, locked limits, pending items |
| `designs/` | design files of both levels for the sign-off command |
| `doc/` | specification, interface, review, verification and integration |
| `runs/` | run table and run records |
| `tools/` | everything that names the team's tools |
