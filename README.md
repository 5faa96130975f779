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
the loader, bias bank, sequencer and register block, and the south band with
the deskew and egress. Drawn by `make doc/engine_layout.png`.*

**Status: not signed off.** The figures come from the release build, a
fresh clone of commit `6616295` on which `make signoff` ran (run record
"Release build"). The tile gave SIGNOFF PASS in that build. The engine's ECO
stage stopped there with router violations, so the engine was finished from
the same build's routed database with the ECO stage of commit `4fed930` and
then signed off with the same command. It gave SIGNOFF FAIL on the clock
check's port skew alone (the weight loader's input registers lie 54.1 ps
from the mean at SS, against 45.5 ps), with the throughput goals open and 26
checks passed. Release 1.0 is not made, because the engine is not signed off,
was not built in one go from one commit, and flat timing across the levels
still misses. `runs/runs.rst` has the table of runs, `runs/release_run_01.rst`
the report lines and `runs/flat_timing_02.rst` the closure of the views
against flat timing.

| target | limit | measured | from |
|---|---|---|---|
| core clock, tile | 909 ps, every mode, SS and FF | setup +10.7 ps (SS), hold +8.7 ps (FF) | tile sign-off |
| core clock, engine (tiles by their views) | 909 ps, every mode, SS and FF | setup +0.2 ps (SS), hold +4.7 ps (FF); port registers 54.1 ps from the mean against 45.5 ps (FAIL) | engine sign-off |
| views against flat timing | the same slack within a few ps | within 1.2 ps on twelve listed paths, every mode, SS and FF | `make view-agreement` |
| flat timing, engine with eight tiles | 909 ps and the tile budgets | setup -1.1 ps (SS), hold -8.8 ps (shift, FF), 11 of 88 budget rows missed (open) | `make flat-timing` |
| dense 1x1 throughput | 256 MACs/cycle | 320 | bench run workload |
| grouped 3x3, g = 4 | 256 MACs/cycle | 216, bound 240 (open) | bench run grouped_g4 |
| grouped 3x3, g = 8 | 256 MACs/cycle | 246, bound 288 (open) | bench run grouped_g8 |
| depthwise 3x3 | 144 MACs/cycle | 72, proven bound 75 (open) | bench run depthwise |
| activation latency to row 0 | 5 cycles | 4 | bench run workload |
| static drop, tile's own | 0.5% | 0.11% | tile sign-off |
| static drop, engine | 1.9% | 1.26% (8.8 mV) | engine sign-off |
| static drop per tile instance at 1.25x | 3% | at most 1.38% (`u_tile_3_0`, VDD) | `make instance-drop` |
| monitor keep-out at the hottest spot | in the hottest tile | keep-out within 19.4 um of the estimated peak at 25, 50 and 100 um of spreading (`u_tile_3_0` at 25 um, `u_tile_2_0` at 50 and 100 um) | `make thermal` (an estimate) |
| outlines, tile / engine | 3,976 / 55,700 um2 | 3,975.1 / 55,693 um2 | sign-off |
| SLVT share, tile / engine | 32% | 7.9% / 8.4% | `make slvt-share` |
| scan chain balance | 10% | 6.0% (134 to 142 flops) | `make check-floorplan` |

The RTL is frozen at commit `b302e2d`: later RTL changes need a reason from a
report, a review or a failing test.

## What is closed and what is open

Closed: the RTL and its bench, which pass with mutants (the tile's check now
catches all 30, the engine's 29 of 30), coverage and gate-level runs at both
levels; the tile from RTL to GDS with SIGNOFF PASS; the engine from RTL to
GDS with every check of its sign-off run but the port skew of the clock check, and the goals; the agreement of the engine's timing by the tile views
with flat timing; the ECO stage at both levels; the monitor keep-out at the
place that the thermal estimate gives at three spreading lengths; the
four-state reset check, the scan shift simulation of both levels, the
floorplan and scan check and the SLVT share on the final layouts;
equivalence of the flow's netlists with the RTL; the tile pin order, checked
against the tile's abstract. The hand-off views are built by
`make views-tile` and `make views-engine`; the engine's were last built at
commit `69284d0` and not on the release build.

Open (the throughput goals and flat timing are also listed, with their
figures, in `signoff/pending`):

- The engine's clock check: 92 of the 1,147 port registers lie more than 5%
  of the period from the mean clock arrival at SS, the worst the weight
  loader's input buffer at 54.1 ps. The check passed in run 11; the spread
  of the new tree has not been analysed yet, and a bound on the port
  registers' skew in the tree builder's options is the next step to try.
  This failure is not in `signoff/pending`, so the engine's verdict stays
  FAIL.
- The grouped and depthwise throughput goals: g = 4 at 216 (bound 240, not
  proven out of reach), g = 8 at 246 (bound 288), depthwise at 72 against a
  proven bound of 75, below the required 144.
- Flat timing across the levels: -1.1 ps of setup at SS on one path from a
  bias register into `u_tile_0_0`, -8.8 ps of hold in shift at FF at the AXI
  chain's `scan_out[221]`, and 11 of the 88 tile budget rows (the north
  tiles' `psum_in` at up to 508 ps against 210, the scan ends of five tiles,
  and `u_tile_1_0`'s `act_in`). Sign-off reads the same paths a few ps
  better, so it passes them. The flow's constraints now time that chain end
  against the shift clock as well, which no layout run has used yet.
- The engine's layout runs close to the router's limit where the channel
  between the tile columns meets the north band. In the release build the
  ECO stage that resized cells stopped with 17 router violations; the stage
  of commit `4fed930` keeps to cells of the same footprint, and its first
  round routed clean on that database, its second round did not (28
  violations), so the first round's result was taken.
- Weaknesses: the engine's mutants check leaves two survivors (a product
  valid of `u_tile_3_0` stuck at 1, seen only in `psum_data` while
  `psum_valid` is low, and a tap table write enable); the thermal check
  allows 20 um, since no place lies nearer all three estimated peaks; the
  monitor's wires have no route out of the abstract (M5 to M7 are
  obstructed over the engine); CI (18 steps) passed at commit `5d9a4ed` in
  18.5 minutes on a fresh clone, close to its 20-minute aim;
  the integration notes' per-instance drop table and power come from run 11.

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
`make view-agreement`). Other targets: `make test` (the bench alone),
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
