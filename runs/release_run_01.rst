Release build
=============

``make signoff`` ran on a fresh clone of commit ``6616295``, its build folder
empty, from 01:05 to 02:06 UTC on 2026-12-21. The tile's flow reached GDS in
2.4 minutes and its views in half a minute. The engine's flow routed without a
marker after 28 minutes of detailed routing (run 20), and its ECO stage then
failed: the repair reached -4.3 ps of setup at SS by its own estimate, and
the routing of the 301 nets that it had changed stopped after 20 minutes with
17 violations, where the channel between the tile columns meets the north
band. Extraction refused the shorts, so the engine's GDS step failed after
54 minutes. Every later step of the engine would have run the same stage
again, so the script was stopped there, and the tile's sign-off, the next
step of the script, was run by hand on the same build with
``signoff run signoff/tile.toml -j 6 --record`` (18 minutes). The engine's
views, both levels' per-mode timing, the engine's sign-off and the checks
across the levels did not run in this build.

The tile
--------

Lines of the report::

  PASS  slack        45 of 45 items passed
  PASS  corners      14 of 14 items passed
  PASS  ir           2 of 2 items passed
  PASS  drc          3 of 3 items passed
  PASS  mutants      2 of 2 items passed
  PASS  goals        1 of 1 items passed
  SIGNOFF PASS tile: 27 passed; not applicable: frozen, macros, antenna,
  rebuilt, levels, faults, record

=================================  =====================================
figure                             value
=================================  =====================================
setup slack (func, SS)             +10.7 ps
hold slack (func, FF)              +8.7 ps
clock skew / latency               10.8 ps / 186 ps
power on the workload (TT)         6.43 mW
static drop                        0.11% (0.80 mV), limit 0.5%
die area                           3,975.1 um2 (goal 3,976 um2)
cell area                          2,388.8 um2
=================================  =====================================

The flow's own last figures for the same tile, in the functional mode after
the ECO stage, were +2.3 ps of setup at SS and +2.4 ps of hold at FF. The
flow times both corners in one session and sign-off one corner a session, and
sign-off read 8 ps more setup and 6 ps more hold; the flow stays on the safe
side.

The engine
----------

The routed engine of this build was taken on from its routed database by an
ECO stage that keeps to cells of the same footprint, so that only the nets of
new cells are routed again, and calls the router again from its own wires
while violations remain, run with ``make`` on a copy of the build (commit
``6616295`` with ``flow/common/eco.tcl`` of commit ``4fed930``):

============================  ===============  ===============
ECO stage, engine             before           after round 1
============================  ===============  ===============
setup, func, SS               -48.8 ps         -1.1 ps
setup TNS, func, SS           -472.3 ps        -2.6 ps
hold, func, FF                -1.2 ps          +5.3 ps
cells added / resized         --               23 / 165
nets routed again             --               291
router markers                0                0 (second call)
============================  ===============  ===============

The first call of the router stopped with violations after 13 minutes and
the second closed the route. A second round of repair, for the -1.1 ps left,
changed cells of another footprint again, and its routing stayed at 28
violations after three calls, so it was stopped and the first round's
database taken. Finish and GDS then ran on it, and the engine's sign-off
with ``signoff run signoff/engine.toml -j 6 --record`` (47 minutes).

Lines of the engine's report::

  PASS  slack        54 of 54 items passed
  PASS  ir           2 of 2 items passed
  PASS  power        4 of 4 items passed
  PASS  drc          3 of 3 items passed
  PASS  mutants      2 of 2 items passed
  PASS  levels       1 of 1 items passed
  FAIL  clocks       15 of 21 items passed
        fail port_skew/func/SS/core_clk: 0.054055 ns (at most 0.045455),
        u_weight_loader.g_entry[0].entry_q[95]$_DFF_P_/CLK at 0.4188,
        mean 0.3648; 92 of 1147 port registers over
  OPEN  goals        3 of 6 items passed
  SIGNOFF FAIL engine (not signed off): 26 passed; failed: clocks; open:
  goals; not applicable: lock, frozen, antenna, rebuilt, faults, record

The lock check did not apply because this copy of the build had no locked
limits beside it; the release build's own checks compared them. The other
five port-skew items are func and capture at SS, TT and FF, 51.3 to 54.1 ps.

=================================  =====================================
figure                             value
=================================  =====================================
setup slack (func, SS)             +0.2 ps, tiles by their views
hold slack (func, FF)              +4.7 ps
clock skew / latency (SS)          127.9 ps / 365 ps
power on the workload (TT)         73.6 mW
static drop of the engine          1.26% (8.8 mV), limit 1.9%
die area                           55,693 um2 (goal 55,700 um2)
=================================  =====================================

The project's own checks on this engine
---------------------------------------

``make flat-timing`` failed (setup -1.1 ps at SS, hold -8.8 ps in shift at
FF, 11 of 88 tile budget rows; run record "Hierarchical and flat timing"),
and ``make view-agreement`` passed (largest difference 1.2 ps). These passed:
``make instance-drop`` (worst 1.375%, ``u_tile_3_0`` VDD, against 3%),
``make thermal`` (nearest keep-out 19.4, 13.7 and 18.9 um from the peak at
25, 50 and 100 um, within 20 um), ``make slvt-share`` (tile 7.9%, engine
8.4%), ``make check-floorplan``, ``make check-xstate``, and
``make check-scan-tile`` and ``make check-scan-engine`` on the final
databases. The engine's hand-off views (``make views-engine``) and each
mode's final timing (``make modes-engine``) were not built on this engine.

Per-instance drop at 1.25 times the workload's power::


  instance    rail  engine %          at (um)  tile %  figure %  limit %  result
  u_tile_0_0  VDD      0.705    (71.1, 203.1)   0.114     1.024     3.00  pass
  u_tile_0_0  VSS      0.803    (71.1, 202.7)   0.109     1.140     3.00  pass
  u_tile_0_1  VDD      0.833   (173.0, 203.1)   0.114     1.183     3.00  pass
  u_tile_0_1  VSS      0.711   (173.0, 202.7)   0.109     1.024     3.00  pass
  u_tile_1_0  VDD      0.871    (71.1, 149.1)   0.114     1.231     3.00  pass
  u_tile_1_0  VSS      0.657    (71.1, 148.7)   0.109     0.957     3.00  pass
  u_tile_1_1  VDD      0.742   (173.0, 149.1)   0.114     1.070     3.00  pass
  u_tile_1_1  VSS      0.807   (173.0, 148.7)   0.109     1.144     3.00  pass
  u_tile_2_0  VDD      0.731     (71.1, 95.1)   0.114     1.056     3.00  pass
  u_tile_2_0  VSS      0.811     (71.1, 94.7)   0.109     1.150     3.00  pass
  u_tile_2_1  VDD      0.865    (173.0, 95.1)   0.114     1.223     3.00  pass
  u_tile_2_1  VSS      0.733    (173.0, 94.7)   0.109     1.052     3.00  pass
  u_tile_3_0  VDD      0.986     (71.1, 41.1)   0.114     1.375     3.00  pass
  u_tile_3_0  VSS      0.759     (71.1, 40.7)   0.109     1.085     3.00  pass
  u_tile_3_1  VDD      0.829    (173.0, 41.1)   0.114     1.178     3.00  pass
  u_tile_3_1  VSS      0.924    (173.0, 40.7)   0.109     1.291     3.00  pass
  worst: u_tile_3_0 VDD at 1.375%
