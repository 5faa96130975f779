# Grouped-convolution systolic engine

This repository holds one grouped-convolution engine of a data-center vision
inference accelerator, hardened in ASAP7 at 1.1 GHz with its power grid from
the bumps. It is a weight-stationary array of 16 rows by 20 columns of INT8
multiply-accumulate cells, built from eight copies of one hardened tile
(`conv_tile`, 4 rows by 10 columns) and the engine top (`conv_engine`), which
holds the activation ingress, the channel-rotation crossbar, the skew and
deskew registers, the weight loader, the bias bank, the layer sequencer and the
AXI4-Lite register block. The specification is in `doc/specification.rst`, the
ports and registers in `doc/interface.rst`, the integration notes in
`doc/integration.rst` and the review of the plan in `doc/design_review.rst`.

![Routed engine](doc/engine_layout.png)

*The routed engine (224.2 x 248.4 um): eight tiles, the west band with the
ingress, crossbar and skew registers, the north band with the loader, bias
bank, sequencer and register block, and the south band with the deskew and
egress. Drawn by `make doc/engine_layout.png`.*

**Status: not signed off.** The tile gives SIGNOFF PASS. The engine's whole
run passed every timing, layout, deck and function check, and stands open on
the grouped and depthwise throughput goals; flat timing across the two levels
misses (see below). The figures come from the runs named in the last column
on the layouts built at commit `f489075`; `runs/runs.rst` has the table of
runs, and `runs/tile_signoff_01.rst` and `runs/engine_signoff_01.rst` hold the
report lines.

| target | limit | measured | from |
|---|---|---|---|
| core clock, tile | 909 ps, every mode, SS and FF | setup +15.5 ps (SS), hold +6.5 ps (FF) | tile whole sign-off run |
| core clock, engine (tiles by their views) | 909 ps, every mode, SS and FF | setup +13.0 ps (SS), hold +6.2 ps (FF) | engine whole sign-off run |
| flat timing, engine with eight tiles | 909 ps and the tile budgets | setup −38.5 ps, hold −17.5 ps, 21 budget rows missed (open) | `make flat-timing` |
| dense 1x1 throughput | 256 MACs/cycle | 320 | bench run workload |
| grouped 3x3, g = 4 | 256 MACs/cycle | 216 (open) | bench run grouped_g4 |
| grouped 3x3, g = 8 | 256 MACs/cycle | 216 (open) | bench run grouped_g8 |
| depthwise 3x3 | 144 MACs/cycle | 60 (open) | bench run depthwise |
| activation latency to row 0 | 5 cycles | 4 | bench run workload |
| static drop, tile's own | 0.5% | 0.13% | tile whole sign-off run |
| static drop, engine | 1.9% | 1.32% | engine whole sign-off run |
| static drop per tile instance at 1.25x | 3% | at most 1.36% (`u_tile_3_0`, VDD) | `make instance-drop` |
| monitor keep-out at the hottest spot | in the hottest tile | 20.8 um from the peak, `u_tile_2_0` | `make thermal` (an estimate) |
| SLVT share, tile / engine | 32% | 6.2% / 8.5% | `make slvt-share` |
| scan chain balance | 10% | 6.0% (134 to 142 flops) | `make check-floorplan` |
| utilization of the tile | 58% | 58.8% placed, 63.7% routed | floorplan check, sign-off |

The RTL is frozen at commit `b302e2d`: later RTL changes need a reason from a
report, a review or a failing test.

## What is closed and what is open

Closed: the RTL and its twelve-run testbench, which pass with mutants,
coverage and gate-level runs at both levels; the tile from RTL to GDS with
SIGNOFF PASS; the engine from RTL to GDS with every timing, layout, deck and
function check of its whole run passing; each tile instance's drop; the
thermal estimate, which gives the monitor to `u_tile_2_0`'s keep-out; the four-state reset check; the scan shift
simulation of both levels, including one shift, capture and shift sequence;
equivalence of the flow's netlists with the RTL; the floorplan check; the
tile pin order (`doc/conv_tile_pin_order.txt`).

Open, each with its figure in `signoff/pending`:

- The grouped and depthwise throughput goals. An array with one weight per
  cell, one activation per row and one partial sum per column cannot reach
  them; the bound and the schedule search are in the specification.
- Flat timing of the engine with its eight tiles. The engine times the tiles by
  their views and passes, but flat timing shows setup misses on tile scan
  outputs to the engine's scan ports, hold misses from the engine's scan inputs
  into the first tile, and tile budget misses on the scan pins and on the bias
  and weight inputs of `u_tile_0_0`.
- The flow SDC of the engine leaves `test_mode` free, and since the handshake
  outputs are gated by it, the flow's own reports show impossible paths from
  `test_mode` (−537.6 ps) that exist in no sign-off mode.
- `make signoff` has not yet been run end to end from a clean checkout; each of
  its steps has been run on its own.

## Using the repository

The test command, which CI runs through `.ci/run`:

    make ci

It runs the sign-off command's `lock`, `design`, `bench`, `mutants` and
`coverage` checks for both levels, the model's unit tests, the four-state
check, the tile's flow through placement and scan stitching with its checks
and equivalence proof, the scan shift simulation, the floorplan check (each of
the project's checks also on its bad input), and `signoff run --early` at both
levels. It ends with a line `N passed, N failed`.

`make signoff` builds every level from a clean checkout to GDS, runs the
sign-off command on the tile and then the engine, and runs the project's own
checks. Other targets: `make test` (the bench alone), `make place-tile`,
`make gds-tile`, `make views-tile`, `make place-engine`, `make gds-engine`.
Every stage keeps a database and a DEF under `build/flow/` and reruns only
when the content of its inputs changes.

## Tools

The project needs the installed `signoff` command (the sign-off of both
levels), the synthesis, layout, simulation and equivalence tools listed in
`tools/README.rst` with the step that each runs, and OpenROAD, KLayout,
Verilator, ImageMagick and Python 3 with NumPy. Everything that names the
four implementation tools lives in `tools/`.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `conv_pkg.sv` holds COLS and the other build constants |
| `tb/` | the self-checking testbench and its run script |
| `model/` | the reference model, the batch-norm fold, the schedule search and the case generator |
| `tests/` | test inputs (`tests/cases/`), the four-state and scan checks, the model's unit tests, the CI and sign-off steps |
| `constraints/` | SDC by level and mode |
| `flow/` | one Tcl script per stage for each level, the views, the pin order and the floorplan check |
| `checks/` | flat timing, per-instance drop, SLVT share and thermal estimate |
| `signoff/` | sign-off configurations, locked limits and the list of open items |
| `designs/` | the design descriptions that sign-off reads |
| `runs/` | the table of runs and a record of each run that decided something |
| `doc/` | specification, interface, integration notes, the design review and the tile pin order |
| `tools/` | the tool layer |
