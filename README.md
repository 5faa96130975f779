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

*The routed engine of the release build (224.2 x 244.1 um): eight tiles, the
west band with the ingress, crossbar and skew registers, the north band with
the loader, bias bank, tap table and register block (the sequencer and the
weight loader's input entries in its north-west corner), and the south band
with the deskew and egress, the west tile column's deskew in its middle
part. Drawn by `make doc/engine_layout.png` from release build 13.*

**Status: the tile is signed off; the engine passes every check of the
sign-off command and stays open on its throughput goals alone; every one of
the project's own checks passes on the release build.**
The figures come from release build 13, `make signoff` on a fresh clone of
commit `4f75a79`, run in one go in 115 minutes (run record "Release build
13"). The tile gave SIGNOFF PASS. The engine gave SIGNOFF OPEN: every check
passed, and the three throughput goals that its list of open items holds
stayed open. The clone had no lock beside it, so the sign-off command's lock
check gave N/A there; it passed on a clone of the same commit beside the
lock and in CI. In release build 13 the engine's south band is cut in three
placement regions, and its middle part, from 40 to 160 um, holds the deskew
of the west tile column under `u_tile_3_0`'s monitor keep-out, so that the
hottest spot at 25 um of spreading lies beside that keep-out (run record
"Deskew under the keep-out"). The thermal estimate passes at 10.7, 17.1
and 18.6 um (20 um allowed), flat timing of the engine with its eight tiles
meets every one of the 88 tile budget rows, and the view agreement passes.
Release build 13 is not tagged as a release. The last release is release
build 10 (tag `v1.5` on `6bb9333`), whose channels were 10.8 um and whose
power was the whole workload run's. Releases 1.0 (tag `v1.0` on `0282e20`)
to 1.4 (`v1.4` on `34d7280`) predate it. `runs/runs.rst` has the table of
runs, `runs/release_run_13.rst` the report lines.

| target | limit | measured | from |
|---|---|---|---|
| core clock, tile | 909 ps, every mode, SS and FF | setup +9.0 ps (SS), hold +8.8 ps (FF) | tile sign-off |
| flow's final timing against sign-off, tile | within a few ps | +9.0 ps setup, +8.8 ps hold (equal) | `make modes-tile` |
| core clock, engine (tiles by their views) | 909 ps, every mode, SS and FF | setup +43.1 ps (SS), hold +7.6 ps (FF) | engine sign-off |
| flow's final timing against sign-off, engine | within a few ps | +43.1 ps setup, +7.6 ps hold (equal) | `make modes-engine` |
| slew, engine | 320 ps | 220.8 ps (`load_slew47822/A`, FF) | engine sign-off |
| port registers from the mean clock arrival, engine | 45.5 ps | 28.0 ps (`u_act_ingress.entry_valid[0]`, SS) | engine sign-off |
| channels between tiles | 10 um | 8.64 um between rows, 9.936 um between columns | `make check-floorplan` |
| flat timing, engine with eight tiles | 909 ps | setup +21.2 ps (SS), hold +7.6 ps (FF), every mode | `make flat-timing` |
| tile budgets in flat timing | 88 rows | 88 met, the closest with 1.6 ps to spare | `make flat-timing` |
| views against flat timing | the same slack within 5 ps | within 1.2 ps on the listed paths | `make view-agreement` |
| dense 1x1 throughput | 256 MACs/cycle | 320 | bench run workload |
| grouped 3x3, g = 4 | 256 MACs/cycle | 221, bound 240, out of reach (open) | bench run grouped_g4 |
| grouped 3x3, g = 8 | 256 MACs/cycle | 246, at most 246.9 within 16 passes (open) | bench run grouped_g8 |
| depthwise 3x3 | 144 MACs/cycle | 72, proven bound 75 (open) | bench run depthwise |
| activation latency to row 0 | 5 cycles | 4 | bench run workload |
| static drop, tile's own (sustained layer) | 0.5% | 0.246% (VSS; 11.0 mW) | tile sign-off |
| static drop, engine (sustained layer) | 1.9% | 1.67% (11.7 mV, 112.7 mW) | engine sign-off |
| static drop per tile instance at 1.25x | 3% | at most 2.349% (`u_tile_3_0`, VDD) | `make instance-drop` |
| monitor keep-out at the hottest spot | within 20 um at 25, 50 and 100 um of spreading | 10.7, 17.1 and 18.6 um | `make thermal` (an estimate) |
| outlines, tile / engine | 3,976 / 55,700 um2 | 3,975.1 / 54,724.7 um2 | sign-off |
| SLVT share, tile / engine | 32% | 8.0% / 7.8% | `make slvt-share` |
| scan chain balance | 10% | 6.0% (134 to 142 flops) | `make check-floorplan` |

The RTL is frozen at commit `b302e2d`: later RTL changes need a reason from a
report, a review or a failing test.

## What is closed and what is open

Closed: the RTL and its bench, which pass with mutants (each level's check
catches all 30), coverage and gate-level runs at both levels; both levels
from RTL to GDS in one `make signoff`; flat timing of the engine with its
eight tiles, setup and hold in every mode and all 88 tile budget rows; the
agreement of the engine's timing by the tile views with flat timing; every check of the sign-off
command at both levels in one `make signoff` of one commit, with sign-off
power taken over the workload's sustained dense layer; channels of at most
10 um between the tiles, which the floorplan check judges; the port
budgets read alike by the flow's final timing, flat timing, the hand-off
constraints and sign-off; the flow's final timing of each mode, within
0.2 ps of sign-off's at both levels; the ECO stage at both levels; the
four-state reset check, the scan shift simulation of both levels, the
floorplan and scan check, the per-instance drop, the SLVT share and the
thermal estimate of the monitor keep-out at all three spreading lengths on
the final layouts; equivalence of the flow's netlists with the RTL; the tile pin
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
- The thermal estimate passes with little of its 20 um tolerance left at
  the longer lengths: 2.9 um at 50 um and 1.4 um at 100 um, where the spot
  lies near the power's centre. The search's best place on release build 13
  would leave 6.8 um at its worst length, but a trial with the keep-out
  there (run 70) rebuilt the tile, changed the engine's layout and missed
  four tile budget rows in flat timing (scan outputs of the east tiles by up
  to 7.2 ps, one activation input by 7.3 ps), for a cause that was not
  traced, so the keep-out stays at (62.91, 25.38) um (run record "Deskew
  under the keep-out"). Any change to where the engine's own cells stand in
  the south band moves the spot at 25 um.
- The closest tile budget row in flat timing is the hold of `u_tile_3_0`'s
  `psum_out`, -23.4 ps against its floor of -25 ps (13.5 ps to spare in
  release build 12): its first deskew registers now stand in the band's
  dense middle part.
- The engine's flow and its ECO stage time the tiles' scan ends 60 ps
  (outputs) and 40 ps (inputs) tighter than sign-off does after its clock
  tree, so their slack on those ports differs from sign-off's by that much.
- The flow extracts the routed wires with OpenROAD's extractor, as sign-off
  does, reads the port budgets as numbers alike, and its final timing of
  each mode times the inputs of one cell that carry one signal one by one,
  as sign-off's timer does (run records "Flow extraction as in sign-off",
  "Port budgets as numbers", "Inputs that carry one signal"): its final
  figures equal sign-off's within 0.1 ps at both levels. The stages that
  build the layouts keep the layout tool's default,
  which times such inputs as switching together and read the engine's worst
  setup path 5.8 ps slower than sign-off in release build 9; with the
  setting in every stage the engine's detailed routing did not close and
  its hold missed by 16.6 ps, so the repair still works from that tighter
  reading. The
  repair, which loads both corners at once, still counts the budgets from
  the register nearest the mean, which reads 3 to 29 ps tighter than the
  number at most ports and up to 17 ps looser at the engine's AXI read
  outputs (each with 28.9 ps or more of slack in release build 8).
- The engine's own drop over the sustained layer is 1.67% of its
  1.9% share, and its port registers lie within 28.0 ps of their mean
  clock arrival (45.5 ps allowed; 15.6 ps in release build 12).
- The tree stage's rules (the root moved beside the clock pin, a clock gate
  moved onto a sibling's net where its registers are more than 30 ps late,
  each tile fed through a delay buffer to within 5 ps of the top's
  registers around it) were tried on three placements and two release
  builds. In release build 13 the root stood 29.7 um from the pin and was
  moved beside it, one bias bank gate was moved, and three tiles
  (`u_tile_1_1`, `u_tile_2_1`, `u_tile_3_1`) stayed 5.6 to 7.3 ps from their
  references, the best that the tried nets gave.
- The tile's own drop rose to 0.207% (VDD) and 0.246% (VSS), within its
  0.5%, at a clock leaf buffer 0.6 um west of the keep-out: the rows that
  the keep-out cuts end in rail stubs fed through one via stack each, since
  no stack stands over the keep-out (run record "Keep-out against its own
  hole"). The grid was not changed.
- The bench runs at COLS = 6 (`make check-bench-cols6`) only in its seven
  runs that need no case file: the case files of the other five are made
  for 20 columns. COLS = 7 to 9 are not simulated, and the sign-off
  command's bench, coverage and mutants checks run COLS = 10 alone, so a
  fault in the weight loader's one-beat row path (COLS = 6 to 8) that only
  the case runs would show passes (run record "Held AXI responses and
  one-beat weight rows").
- The monitor's wires leave the keep-out by a via stack through the free
  tracks of M5 to M7, which the abstract leaves open over each keep-out
  between the wires that cross it, up to M8 between the straps. No track is
  reserved: the free ones are those that each layout leaves, and the
  abstract's read-back check fails where a keep-out has none.

CI (21 steps) passed at commit `388bf5f` in 10.6 minutes on a fresh clone
with an empty HOME. Release build 13 ran with the bench as it stood at
`4f75a79`; the bench now also holds AXI responses off, and the sign-off
command's gate-level runs passed with it at both levels on a flow build of
the same RTL (run record "Held AXI responses and one-beat weight rows").

## Using the repository

The test command, which CI runs through `.ci/run`:

    make ci

It runs the sign-off command's `lock`, `design`, `bench`, `mutants` and
`coverage` checks for both levels, the model's unit tests, the four-state
check, the bench on a copy of the RTL with COLS = 6 and on two test faults,
the tile's flow through placement and scan stitching with its checks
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
`17 passed, 1 failed` on release build 13 (the engine's sign-off) and a
non-zero status. Other targets: `make test` (the bench alone),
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
| `tests/` | test inputs (`tests/cases/`), the four-state and scan checks, the bench on RTL variants, the model's unit tests, the CI and sign-off steps |
| `constraints/` | SDC by level and mode |
| `flow/` | one Tcl script per stage for each level, the final timing of each mode, the views, the pin order and the floorplan check |
| `checks/` | flat timing, the views' agreement with it, per-instance drop, SLVT share and thermal estimate |
| `signoff/` | sign-off configurations, locked limits and the list of open items |
| `designs/` | the design descriptions that sign-off reads |
| `runs/` | the table of runs and a record of each run that decided something |
| `doc/` | specification, interface, integration notes, the design review and the tile pin order |
| `tools/` | the tool layer |
