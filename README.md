# Grouped-convolution systolic engine

This repository holds one grouped-convolution engine of a data-center vision
inference accelerator, hardened in ASAP7 at 1.1 GHz. It is a weight-stationary
array of 16 rows by 20 columns of INT8 multiply-accumulate cells, built from
eight copies of one hardened tile (`conv_tile`, 4 rows by 10 columns) and the
engine top (`conv_engine`), which holds the activation ingress, the
channel-rotation crossbar, the skew and deskew registers, the weight loader,
the bias bank, the layer sequencer and the AXI4-Lite register block. The
specification is in `doc/specification.rst`, the ports and registers in
`doc/interface.rst`, and the integration notes in `doc/integration.rst`.

![Routed tile](doc/tile_layout.png)

*The routed tile (92.0 x 43.2 um): the monitor keep-out is the empty square at
the lower right.*

**Status: not signed off.** The figures below come from commit `COMMIT`
(runs named in the last column; `runs/runs.rst` has the table of runs).

| target | limit | measured | from |
|---|---|---|---|
| core clock, tile | 909 ps | setup +15.5 ps (SS), hold +6.5 ps (FF) | tile sign-off, timing groups |
| dense 1x1 throughput | 256 MACs/cycle | 320 | bench run workload |
| grouped 3x3, g = 4 | 256 MACs/cycle | 216 (open) | bench run grouped_g4 |
| grouped 3x3, g = 8 | 256 MACs/cycle | 216 (open) | bench run grouped_g8 |
| depthwise 3x3 | 144 MACs/cycle | 60 (open) | bench run depthwise |
| activation latency to row 0 | 5 cycles | 4 | bench run workload |
| SLVT share, tile / engine | 32% | 6.2% / 8.5% | slvt-share on the routed netlists |
| scan chain balance | 10% | 6.0% (134 to 142 flops) | floorplan check |

## What is closed and what is open

Closed: the RTL and its twelve-run testbench (all pass, mutants and coverage
pass at the tile level), the tile through routing with its timing, layout
and deck checks passing, the engine through placement, the four-state reset
check, the scan shift simulation of both levels, equivalence of the flow's
netlists with the RTL.

Open (each with its figure in `signoff/pending`):

- The grouped and depthwise throughput goals. An array with one weight per
  cell, one activation per row and one partial sum per column cannot reach
  them; the schedule search of `model/schedule.py` finds the figures above.

## Using the repository

The test command, which CI runs through `.ci/run`:

    make ci

It runs the sign-off command's `lock`, `design`, `bench`, `mutants` and `coverage` checks
for both levels, the four-state check, the tile's flow through placement and
scan stitching with its checks and equivalence proof, the scan shift
simulation, the floorplan check, and `signoff run --early` at both levels. It
ends with a line `N passed, N failed`.

Other targets: `make test` (the bench alone), `make place-tile`,
`make gds-tile`, `make place-engine`, `make gds-engine`, `make signoff`.
Every stage keeps a database and a DEF under `build/flow/` and reruns only when
the content of its inputs changes.

## Tools

The project needs the installed `signoff` command (the sign-off of both
levels), the synthesis, layout, simulation and equivalence tools named in
`tools/README.rst`, and OpenROAD, KLayout, Verilator and Python 3 with NumPy.
Everything that names the four implementation tools lives in `tools/`.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `conv_pkg.sv` holds COLS and the other build constants |
| `tb/` | the self-checking testbench and its run script |
| `model/` | the reference model, the batch-norm fold, the schedule search and the case generator |
| `tests/` | test inputs (`tests/cases/`), the four-state and scan checks, the model's unit tests, the CI steps |
| `constraints/` | SDC by level and mode |
| `flow/` | one Tcl script per stage for each level, the views and the floorplan check |
| `checks/` | flat timing, per-instance drop, SLVT share and thermal estimate |
| `signoff/` | sign-off configurations, locked limits and the list of open items |
| `designs/` | the design descriptions that sign-off reads |
| `runs/` | the table of runs and a record of each run that decided something |
| `doc/` | specification, interface, integration notes and the design review |
| `tools/` | the tool layer |
