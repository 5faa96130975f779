Release build 10
================

``make signoff`` ran on a fresh clone of commit ``6bb9333`` with an empty
build folder, in one go, from 17:35 to 18:35 UTC on 2026-12-22 (59
minutes; CI ran beside its first eleven minutes). The tile gave SIGNOFF
PASS. The engine gave SIGNOFF OPEN with every check passed and only the
three throughput goals open. Every project check passed, flat timing with
all 88 tile budget rows among them. The make target ends with ``16 passed,
1 failed``, since it counts a sign-off step as passed only on SIGNOFF PASS,
and the engine's open goals stand in its list of open items.

Since release build 9 (commit ``34d7280``) the final timing of each mode,
the engine's port slack, flat timing, the timing by the views and the
engine's hand-off views time the inputs of one cell that carry one signal
one by one, as sign-off does (run record "Inputs that carry one signal").
The stages that build the layouts did not change: the final DEFs of both
levels and the tile's views are byte-identical to those of a build of
release build 9's code on the same machine, and the sign-off command wrote
the same figures to ``runs/signoff.csv`` as in release build 9.

==================  =========  ============================================
step                seconds    result (build of ``6bb9333``)
==================  =========  ============================================
tile to GDS         53         passed
tile views          22         passed
engine to GDS       674        passed, no router violation
engine views        131        passed
tile modes          7          passed
engine modes        11         passed
tile sign-off       678        SIGNOFF PASS, 27 passed
engine sign-off     1,905      SIGNOFF OPEN, 28 passed, open: goals
four-state check    2          passed
scan, tile          1          passed
scan, engine        4          passed
floorplan check     4          passed
flat timing         39         passed, 88 of 88 tile budget rows
view agreement      11         passed, largest difference 2.2 ps
per-instance drop   8          passed, worst 1.379%
SLVT share          2          passed
thermal estimate    7          passed, within 19.4 um at every length
==================  =========  ============================================

The sign-off reports give the lines of release build 9: tile setup +4.1 ps
(``output_setup/func/SS``, to ``wgt_out_data[54]``) and hold +8.7 ps
(``hold/func/FF``); engine setup +40.0 ps (``setup/func/SS``,
``u_layer_sequencer.load_entry[0]`` to ``u_weight_loader.mask_q[14]``),
hold +5.9 ps (``hold/func/FF``), port registers within 21.3 ps of the mean
(limit 45.5 ps), slew 273.5 ps at ``u_tile_0_0/wgt_in_data[76]`` (limit
320 ps), static drop 1.172% (8.2 mV, VSS), 73.59 mW on the workload, cell
area 6,192.4 um2; the goals line::

  OPEN  goals        3 of 6 items passed
        fail bench_grouped_macs_per_cycle: 221 (at least 256)
        fail bench_grouped_g8_macs_per_cycle: 246 (at least 256)
        fail bench_depthwise_macs_per_cycle: 72 (at least 144)
  SIGNOFF OPEN engine (not signed off): 28 passed; open: goals

The flow's final timing against sign-off
----------------------------------------

``make modes-tile`` and ``make modes-engine`` of this build, with sign-off's
figures (setup is the worse of the register and output checks):

==================  ===============  ===============  ===============
mode and corner     tile, flow       engine, flow     engine, sign-off
==================  ===============  ===============  ===============
func, SS setup      +4.1 ps          +40.1 ps         +40.0 ps
func, FF setup      +79.9 ps         +221.6 ps        +221.6 ps
shift, SS setup     +4,828.2 ps      +5,149.2 ps      +5,149.1 ps
shift, FF setup     +5,103.9 ps      +5,490.7 ps      +5,490.7 ps
func, SS hold       +22.5 ps         +29.7 ps         +29.8 ps
func, FF hold       +8.7 ps          +5.8 ps          +5.9 ps
==================  ===============  ===============  ===============

The tile's flow figures equal its sign-off's in every mode and corner
(capture reads as func). In release build 9 the engine's flow read func,
SS setup at +34.2 ps.

The project's own checks
------------------------

Flat timing of the engine with its eight tiles meets setup and hold in every
mode::

  mode     corner  setup WNS   hold WNS
  func     SS           14.9       22.5
  shift    SS         5149.2       22.5
  capture  SS           14.9       22.5
  func     FF          222.3        5.8
  shift    FF         5490.7        5.8
  capture  FF          222.3        5.8
  PASS flat_timing: every session meets setup and hold, and every instance
  its tile budgets

Of the 88 budget rows, 75 are timed and met; the other 13 are the eight
``scan_en`` rows, untimed since every mode holds ``scan_en`` constant, and
the five rows of outputs that feed no tile. The closest rows are those of
release build 9: ``u_tile_3_0`` ``psum_out`` hold at -23.0 ps against -25
ps (2.0 ps of margin), ``u_tile_2_1`` ``scan_out`` at 697.2 ps against 700
ps (2.8 ps) and ``u_tile_0_1`` ``scan_out`` at 695.9 ps (4.1 ps).

The agreement of the engine's timing by the tile views with flat timing is
within 2.2 ps on the twelve listed paths (1.4 ps in release build 9): flat
timing now reads the hold of ``psum_in`` of ``u_tile_0_0`` (SS) 2.2 ps
looser than the tile's views, which keep the layout stages' setting. The
engine's hand-off views against flat port slack: at most 0.74 ps optimistic
(``scan_out[107]``, clock to output, early, SS) and 2.21 ps pessimistic.

Per-instance drop at 1.25 times the workload's power: worst ``u_tile_3_0``
VDD at 1.379% against 3%. The thermal estimate put the nearest keep-out
19.4, 13.4 and 17.6 um from the hottest spot at 25, 50 and 100 um of
spreading. The floorplan check, the scan shift simulations of both levels
and the four-state check passed.

After the run, in the same build folder: ``make views-engine-faults`` found
each of its four planted faults, and the heat map and the abstract over the
keep-out of ``u_tile_2_0`` were drawn again (``doc/engine_heat_map.png``,
``doc/engine_keepout_access.png``; both had been drawn from earlier
layouts). The routed pictures of the engine and of the tile drew
pixel for pixel as committed from release build 9.

``runs/signoff.csv`` holds this build's figures, which equal release build
9's.
