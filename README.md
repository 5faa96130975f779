# Grouped-convolution systolic engine

This repository holds one grouped-convolution engine of a data-center vision
inference accelerator, hardened in ASAP7 at 1.1 GHz with its power grid from
the bumps. It is a weight-stationary array of 16 rows by 20 columns of INT8
multiply-accumulate cells, built from eight copies of one hardened tile
(`conv_tile`, 4 rows by 10 columns) and the engine top (`conv_engine`), which
holds the activation ingress, the channel-rotation crossbar, the skew and
deskew registers, the weight loader, the bias bank, the layer sequencer and the
AXI4-Lite register block. The Engine specification, the Engine interface page,
the integration notes and the design review are in `doc/`.

![Routed engine](doc/engine_layout.png)

*The routed engine of the release build (224.2 x 248.4 um): eight tiles, the
west band with the ingress, crossbar and skew registers, the north band with
the loader, bias bank, tap table and register block (the sequencer and the
weight loader's input entries in its north-west corner), and the south band
with the deskew and egress. Drawn by `make doc/engine_layout.png`.*

**Status: the tile is signed off; the engine passes every check and stays
open on its throughput goals alone.** The figures come from release build 10,
`make signoff` on a fresh clone of commit `6bb9333`, run in one go in 59
minutes (run record "Release build 10"). The tile gave SIGNOFF PASS. The
engine gave SIGNOFF OPEN: every check passed, and the three throughput goals
that its list of open items holds stayed open. Every project check passed,
among them flat timing of the engine with its eight tiles, which meets all 88
tile budget rows. Release build 10 has the layouts of release build 9 (tag
`v1.4` on `34d7280`); since then the final timing of each mode, flat timing,
the timing by the views and the engine's hand-off views time the inputs of
one cell that carry one signal one by one, as sign-off does, so the flow's
final figures equal sign-off's within 0.1 ps at both levels (run record
"Inputs that carry one signal"). Release build 10 is tagged `v1.5`.
Releases 1.0 (tag `v1.0` on `0282e20`), 1.1 (`v1.1` on `4ffb548`), 1.2
(`v1.2` on `9bddc1e`) and 1.3 (`v1.3` on `2516fba`) predate them.
`runs/runs.rst` has the table of runs, `runs/release_run_10.rst` the report
lines. The commits after `6bb9333` change documents, the run records and
two pictures drawn from the same layouts.

| target | limit | measured | from |
|---|---|---|---|
| core clock, tile | 909 ps, every mode, SS and FF | setup +4.1 ps (SS), hold +8.7 ps (FF) | tile sign-off |
| flow's final timing against sign-off, tile | within a few ps | +4.1 ps setup, +8.7 ps hold (equal) | `make modes-tile` |
| core clock, engine (tiles by their views) | 909 ps, every mode, SS and FF | setup +40.0 ps (SS), hold +5.9 ps (FF) | engine sign-off |
| flow's final timing against sign-off, engine | within a few ps | +40.1 ps setup, +5.8 ps hold (0.1 ps from sign-off in every mode, SS and FF) | `make modes-engine` |
| slew, engine | 320 ps | 273.5 ps (`u_tile_0_0/wgt_in_data[76]`, SS) | engine sign-off |
| port registers from the mean clock arrival, engine | 45.5 ps | 21.3 ps | engine sign-off |
| flat timing, engine with eight tiles | 909 ps | setup +14.9 ps (SS), hold +5.8 ps (FF), every mode | `make flat-timing` |
| tile budgets in flat timing | 88 rows | 88 met, the closest by 2.0 ps (hold) and 2.8 ps (setup) | `make flat-timing` |
| views against flat timing | the same slack within a few ps | within 2.2 ps on twelve listed paths, every mode, SS and FF | `make view-agreement` |
| dense 1x1 throughput | 256 MACs/cycle | 320 | bench run workload |
| grouped 3x3, g = 4 | 256 MACs/cycle | 221, bound 240, out of reach (open) | bench run grouped_g4 |
| grouped 3x3, g = 8 | 256 MACs/cycle | 246, at most 246.9 within 16 passes (open) | bench run grouped_g8 |
| depthwise 3x3 | 144 MACs/cycle | 72, proven bound 75 (open) | bench run depthwise |
| activation latency to row 0 | 5 cycles | 4 | bench run workload |
| static drop, tile's own | 0.5% | 0.11% | tile sign-off |
| static drop, engine | 1.9% | 1.17% (8.2 mV) | engine sign-off |
| static drop per tile instance at 1.25x | 3% | at most 1.379% (`u_tile_3_0`, VDD) | `make instance-drop` |
| monitor keep-out at the hottest spot | in the hottest tile | keep-out within 19.4 um of the estimated peak at 25, 50 and 100 um of spreading | `make thermal` (an estimate) |
| outlines, tile / engine | 3,976 / 55,700 um2 | 3,975.1 / 55,693 um2 | sign-off |
| SLVT share, tile / engine | 32% | 7.9% / 6.9% | `make slvt-share` |
| scan chain balance | 10% | 6.0% (134 to 142 flops) | `make check-floorplan` |

The RTL is frozen at commit `b302e2d`: later RTL changes need a reason from a
report, a review or a failing test.

## What is closed and what is open

Closed: the RTL and its bench, which pass with mutants (each level's check
catches all 30), coverage and gate-level runs at both levels; both levels
from RTL to GDS in one `make signoff`; flat timing of the engine with its
eight tiles, setup and hold in every mode and all 88 tile budget rows; every
check of the sign-off command at both levels in one `make signoff` of one
commit; the agreement of the engine's timing by the tile views with flat
timing; the port budgets read alike by the flow's final timing, flat timing,
the hand-off constraints and sign-off; the flow's final timing of each mode,
equal to sign-off's within 0.1 ps at both levels; the ECO stage at both levels; the
monitor keep-out at the place that the thermal estimate gives at three
spreading lengths; the four-state reset check, the scan shift simulation of
both levels, the floorplan and scan check and the SLVT share on the final
layouts; equivalence of the flow's netlists with the RTL; the tile pin
order, checked against the tile's abstract; the hand-off views of both
levels (`make views-tile`, `make views-engine`), built in the release build.

Open (the throughput goals are also listed, with their figures, in
`signoff/pending`):

- The grouped and depthwise throughput goals, each below its required figure
  with no layout on this array able to reach it: g = 4 at 221 (the layout
  gives 221.5; the coverage bound of 240 is out of reach, and 230.4 with 6
  lines in 15 passes is undecided, three of its shares ruled out), g = 8 at
  246 (no round of at most 16 passes gives more than 246.9), depthwise at 72
  (proven bound 75, 72 within 16 passes), against 256, 256 and 144. They
  keep the engine's verdict at SIGNOFF OPEN at best (run records "Group-of-4
  layouts with rows named per channel", "Group-of-4 rounds of 6 lines in 15
  passes", "Group-of-4 shares ruled out by counting", "Group-of-8 rounds
  above 246.9", "Depthwise layout and bound").
- The engine's ECO stage repairs setup to 30 ps. The margin was set when
  sign-off counted the port budgets from another register near the mean than
  the flow did: with 10 ps, sign-off of the first build of "Release build 2"
  failed by 14.5 ps on `rst_n`. The budgets are now numbers that both read
  alike, but a smaller margin would change the layout, so it stays.
- The last tile budget rows are met by steps that depend on the clock tree
  that is built (a buffer before each tile clock pin that the tree reaches
  over 15 ps early). Each change to the engine's netlist moved the tree by
  10 to 30 ps in the trials (run record "Clock alignment and the last budget
  rows"), and release build 9, whose engine was synthesized again (release
  build 10 has the same layouts), left the closest rows 2.0 ps (hold, `u_tile_3_0` `psum_out`) and 2.8 ps (setup,
  `u_tile_2_1` `scan_out`) from their budgets, against 12.6 ps in release
  build 8: a later build can miss one.
- The engine's flow times the tiles' scan ends 60 ps (outputs) and 40 ps
  (inputs) tighter than sign-off does after its clock tree, so the route
  stage's slack on those ports differs from sign-off's by that much.
- The flow extracts the routed wires with OpenROAD's extractor, as sign-off
  does, reads the port budgets as numbers alike, and its final timing of
  each mode times the inputs of one cell that carry one signal one by one,
  as sign-off's timer does (run records "Flow extraction as in sign-off",
  "Port budgets as numbers", "Inputs that carry one signal"): its final
  figures equal sign-off's within 0.1 ps at both levels. The stages that
  build the layouts, and the tile's views, keep the layout tool's default,
  which times such inputs as switching together and read the engine's worst
  setup path 5.8 ps slower than sign-off in release build 9; with the
  setting in every stage the engine's detailed routing did not close and
  its hold missed by 16.6 ps, so the repair still works from that tighter
  reading. The tile's views read the hold constraint of some inputs up to
  6.2 ps larger than one by one (`psum_in_data[238]`, SS), which is why the
  agreement of the views with flat timing went from 1.4 to 2.2 ps. The
  repair, which loads both corners at once, still counts the budgets from
  the register nearest the mean, which reads 3 to 29 ps tighter than the
  number at most ports and up to 17 ps looser at the engine's AXI read
  outputs (each with 28.9 ps or more of slack in release build 8).
- The thermal check allows 20 um, since no place lies nearer all three
  estimated peaks.
- The monitor's wires leave the keep-out by a via stack through the free
  tracks of M5 to M7, which the abstract leaves open over each keep-out
  between the wires that cross it, up to M8 between the straps. No track is
  reserved: the free ones are those that each layout leaves, and the
  abstract's read-back check fails where a keep-out has none.

CI (18 steps) passed at commit `1de9784` in 10.3 minutes on a fresh clone of
an otherwise idle machine (10.6 minutes at `6bb9333`, beside the release
build's layout stages).

## Using the repository

The test command, which CI runs through `.ci/run`:

    make ci

It runs the sign-off command's `lock`, `design`, `bench`, `mutants` and
`coverage` checks for both levels, the model's unit tests, the four-state
check, the tile's flow through placement and scan stitching with its checks
and equivalence proof, the scan shift simulation, the floorplan check (each of
the project's checks also on its bad input), and `signoff run --early` at both
levels. It ends with a line `N passed, N failed`.

`make signoff` builds every level from a clean checkout to GDS, with an ECO
stage after routing at each level, writes the hand-off views of both levels
and each sign-off mode's final timing, runs the sign-off command on the tile
and then the engine (recording their figures in `runs/signoff.csv`), and runs
the project's own checks, among them flat timing and the agreement of the
engine's timing by the tile views with it (`make flat-timing`,
`make view-agreement`). A sign-off step counts as passed only on SIGNOFF
PASS, so while the engine's goals are open the target ends with
`16 passed, 1 failed` and a non-zero status. Other targets: `make test` (the bench alone),
`make place-tile`, `make gds-tile`, `make views-tile`, `make modes-tile`,
`make place-engine`, `make eco-engine`, `make gds-engine`, `make views-engine`,
`make modes-engine` and `make doc/conv_tile_pin_order.txt`. Every stage keeps
a database and a DEF under `build/flow/` and reruns only when the content of
its inputs changes.

## Tools

The project needs the installed `signoff` command (the sign-off of both
levels), the synthesis, layout, simulation and equivalence tools listed in
`tools/README.rst` with the step that each runs, and OpenROAD, KLayout,
Verilator, ImageMagick and Python 3 with NumPy and OR-Tools (for the layout
search of the reference model). Everything that names the
four implementation tools lives in `tools/`.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `conv_pkg.sv` holds COLS and the other build constants |
| `tb/` | the self-checking testbench and its run script |
| `model/` | the reference model, the batch-norm fold, the schedule search and the case generator |
| `tests/` | test inputs (`tests/cases/`), the four-state and scan checks, the model's unit tests, the CI and sign-off steps |
| `constraints/` | SDC by level and mode |
| `flow/` | one Tcl script per stage for each level, the final timing of each mode, the views, the pin order and the floorplan check |
| `checks/` | flat timing, the views' agreement with it, per-instance drop, SLVT share and thermal estimate |
| `signoff/` | sign-off configurations, locked limits and the list of open items |
| `designs/` | the design descriptions that sign-off reads |
| `runs/` | the table of runs and a record of each run that decided something |
| `doc/` | specification, interface, integration notes, the design review and the tile pin order |
| `tools/` | the tool layer |
