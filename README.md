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

![bif_top after placement, run pl-4](doc/images/bif_top_place.png)

*bif_top after placement (run pl-4): the four partitions at the corners, the
eight pass-buffer banks in the centre column around the splitter and
crossbar, the ingress band on the west edge and the egress band on the east
edge. The partition's routed layout is in
[doc/images/beam_group_final.png](doc/images/beam_group_final.png).*

**The design is not signed off.** The partition `beam_group` gives SIGNOFF
PASS at its level. The top `bif_top` is routed to GDS and passes 27 of the
sign-off command's checks, but fails DRC (two metal width rules), which is
open in [signoff/pending](signoff/pending). A `make signoff` from a clean
checkout of commit `1843561` rebuilt both levels and gave the same slack. The
figures below come from commit `1843561` (layout) and the runs named.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup at SS, 5% OCV, 941 ps | no negative slack | partition +58.9 ps, top +35.2 ps, flat +16.8 ps | so-1, so-2, flat timing |
| Hold at SS and FF | no negative slack | partition +6.9 ps, top +3.8 ps, flat +4.5 ps | so-1, so-2, flat timing |
| SLVT share | at most 32% of cells at each level | partition 4.6%, top 2.3% | rt-2, rt-5 (`make checks`) |
| Partition utilization at RTL freeze | 54% | 54.6% placed (59.3% routed, with tree and hold buffers) | pl-2, rt-2 |
| Plain channels between partitions | at most 12 um | 11.868 um | rt-5 (`make check-floorplan`) |
| Static IR drop | within 3% per rail: top 2.5%, partition 0.5% | partition 0.49% (VDD) and 0.32% (VSS); top 1.78% and 2.05% with the partitions' power; 2.27% and 2.37% summed | so-1, clean-checkout `make signoff` |
| Pass-buffer latency, every bank to every partition | at most 7 cycles | 7 cycles for all 32 pairs | [doc/latency.rst](doc/latency.rst) |
| One set of partition port budgets in all four placements, flat timing | holds | every crossing path positive in func and shift at SS and FF | [runs/flat_timing.rst](runs/flat_timing.rst) |
| Throughput | 32 codes a cycle | 32.00 (`bench_codes_per_cycle`) | so-1, so-2 |
| Size | about 116,000 placed cells | 93,414 placed cells: partition 18,685 x 4, top 18,674 | rt-2, rt-5 |

Figures that rest on the kit's fakeram SRAM views (SRAM paths, macro power,
IR drop) are estimates, since those views come from an abstract model with a
single typical corner. The partition has fewer cells than planned (15,400
synthesized against 25,000) with the largest allowed number of seam lanes,
8; nothing was added to reach the estimate. The run table is
[runs/runs.csv](runs/runs.csv), with a record of each run that decided
something in [runs/](runs/) and the recorded sign-off figures in
[runs/signoff.csv](runs/signoff.csv).

## RTL freeze

The RTL is frozen at commit `65ea3d4`; it has not changed since, and later
changes need a reason from a report, a review or a failing test. The
outlines that 54% partition utilization gives on the placed design (run
pl-2) are:

| Level | Core (um) | Die (um) |
|---|---|---|
| beam_group | 103.95 x 103.95 | 103.95 x 103.95 |
| bif_top | 352.134 x 219.780 | 352.134 x 219.780 |

## What is closed and what is open

Closed:
- the specification, interface and register map, review table, verification
  plan and integration notes in [doc/](doc/), and the reference model in
  [model/](model/);
- the RTL of both levels; the testbench passes all twelve runs, with
  mutants and coverage over their bars at both levels;
- constraints by level and mode, synthesis, floorplans, power grids, scan,
  clock trees, routing, the ECO stage, GDS and the partition's hand-off
  views;
- sign-off of `beam_group`; at `bif_top` every check but DRC and levels;
- the project's own checks: scan shift through every chain, four-state
  reset, SLVT share, floorplan rules, pass-buffer latency, flat timing and
  the IR split.

Open (see [signoff/pending](signoff/pending) and the run records):
- top DRC: 759 markers of rule M4.W.3 and 11 of M5.W.3, seen since the top's
  M7 and M8 straps went to half their pitch for the IR share;
- the recorded top figures in runs/signoff.csv come from a run whose levels
  check failed and left out the partitions' power; the clean-checkout run,
  whose levels check passed, is not recorded yet;
- the SRAM clock leads are 30 to 48 ps at SS in the partition and 72 to
  92 ps at the top's banks, against about 50 ps aimed at;
- flat timing reports about 100 drivers without parasitics, which were not
  traced; the clock report script mixes clk and pclk registers;
- the top's global route still reports 19 tracks over after repair at the
  east channel mouth, although detailed routing is clean; the partition's
  code outputs are driven by small cells, which is the likely cause.

## Building and testing

The test command is `make ci`; `.ci/run` installs what the machine lacks
and calls it. It runs the model's tests and the latency measurement, the
sign-off command's lock, design, bench, coverage and mutant checks at both
levels, the partition to its final layout with its floorplan check and the
equivalence of its placed netlist, and the early sign-off of both levels.

`make signoff` rebuilds both levels from the sources to GDS, runs the
sign-off command at both levels and the project's own checks, and fails if
any of them fails. Other targets: `make final-beam_group`,
`make final-bif_top`, `make views-beam_group`, `make checks`,
`make flat-timing`, `make latency`, `make pictures`. A stage runs again
when the content of its inputs changes. Build results go to `build/`.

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
| `flow/` | floorplan, grid, scan, placement, clock tree, routing, ECO and final stages by level |
| `scripts/` | floorplan, scan, SLVT, latency, flat timing and IR checks, GDS merge, pictures |
| `tests/` | scan, reset and latency benches |
| `signoff/` | sign-off configuration, locked limits, feed points, pending items |
| `designs/` | design files of both levels for the sign-off command |
| `doc/` | specification, interface, review, verification, integration, latency table |
| `runs/` | run table, run records, recorded sign-off figures, flat timing |
| `tools/` | everything that names the team's tools |
