Release build 2
===============

``make signoff`` ran twice on a fresh clone with an empty build folder, each
time in one go. The first, of commit ``9cd35eb`` from 05:19 to 07:21 UTC on
2026-12-21, failed the engine's setup slack. The second, of commit
``0282e20`` from 06:45 to 08:24 UTC, is the release build: it ran every
step, 99 minutes in all, and gave SIGNOFF PASS for the tile and SIGNOFF OPEN
for the engine, with the three throughput goals open and no check failed.

==================  =========  ============================================
step                seconds    result (build of ``0282e20``)
==================  =========  ============================================
tile to GDS         112        passed
tile views          14         passed
engine to GDS       949        passed, no router violation
engine views        85         passed, no view optimistic by over 1 ps
tile modes          12         passed
engine modes        19         passed
tile sign-off       1,450      SIGNOFF PASS
engine sign-off     3,176      SIGNOFF OPEN (goals)
four-state check    1          passed
scan, tile          2          passed
scan, engine        5          passed
floorplan check     5          passed
flat timing         59         failed: 9 of 88 tile budget rows
view agreement      20         passed, largest difference 1.9 ps
per-instance drop   21         passed, worst 1.376%
SLVT share          4          passed, 7.9% and 8.0%
thermal estimate    17         passed, within 19.4 um at every length
==================  =========  ============================================

The first build
---------------

Its engine passed the clock check, with its port registers within 32.3 ps of
the mean, and failed one slack item::

  FAIL  slack        53 of 54 items passed
        setup/func/SS -0.01455 ns (at least 0), rst_n to
        u_psum_egress.credit_q$_SDFF_PP0_/D; 1 of 22790 endpoints miss
  SIGNOFF FAIL engine (not signed off): 27 passed; failed: slack; open: goals

The ECO stage had left +12.9 ps on that path. Sign-off counted ``rst_n``'s
input budget from ``u_act_ingress.g_entry[1].entry_q[126]``, whose late clock
arrival was 356.3 ps, while the stage, with both corners loaded, counted from
a register at 344.0 ps; and the path's five repeaters took 14.5 ps more in
sign-off's extraction. The second build's only change is the ECO stage's
setup margin of 30 ps, which its two rounds brought to +23.6 ps by the
stage's own reading, with 24 cells added, 202 resized, 377 nets routed again
and no router violation.

The tile
--------

Both builds made the same tile (the same DEF). Lines of the report::

  PASS  slack        45 of 45 items passed
  PASS  ir           2 of 2 items passed
  PASS  drc          3 of 3 items passed
  PASS  goals        1 of 1 items passed
  SIGNOFF PASS tile: 27 passed; not applicable: frozen, macros, antenna,
  rebuilt, levels, faults, record

=================================  =====================================
figure                             value
=================================  =====================================
setup slack (func, SS)             +6.0 ps
hold slack (func, FF)              +8.7 ps
port registers from the mean       6.3 ps (limit 45.5 ps)
clock skew / latency               10.8 ps / 186 ps
power on the workload (TT)         6.44 mW
static drop                        0.11% (0.80 mV), limit 0.5%
die area                           3,975.1 um2 (goal 3,976 um2)
cell area                          2,401.7 um2
=================================  =====================================

The engine
----------

Lines of the report::

  PASS  slack        54 of 54 items passed
  PASS  clocks       21 of 21 items passed
        port_skew/func/SS/core_clk: 0.033001 ns (at most 0.045455),
        u_tap_table.g_entry[11].lo_q[15]$_DFF_P_/CLK at 0.3622, mean 0.3292;
        0 of 1149 port registers over
  PASS  ir           2 of 2 items passed
  PASS  drc          3 of 3 items passed
  PASS  mutants      2 of 2 items passed
  PASS  levels       1 of 1 items passed
  OPEN  goals        3 of 6 items passed
  SIGNOFF OPEN engine (not signed off): 28 passed; open: goals; not
  applicable: frozen, antenna, rebuilt, faults, record

=================================  =====================================
figure                             value
=================================  =====================================
setup slack (func, SS)             +12.9 ps, tiles by their views
hold slack (func, FF)              +5.5 ps
port registers from the mean       33.0 ps (limit 45.5 ps)
clock skew / latency (SS)          83.6 ps / 329 ps
power on the workload (TT)         73.7 mW
static drop of the engine          1.24% (8.7 mV), limit 1.9%
die area                           55,693 um2 (goal 55,700 um2)
cell area of the top               6,463.1 um2
=================================  =====================================

The open goals are the grouped and depthwise rates (216, 246 and 72 MACs per
cycle), listed in ``signoff/pending`` with their bounds.

The project's own checks
------------------------

Flat timing of the engine with its eight tiles meets setup and hold in every
mode::

  mode     corner  setup WNS   hold WNS  result
  func     SS            8.9       19.2  pass
  shift    SS         5161.2       19.2  pass
  capture  SS            8.9       19.2  pass
  func     FF          203.5        6.4  pass
  shift    FF         5511.2        6.4  pass
  capture  FF          203.5        6.4  pass

It fails on nine of the 88 tile budget rows::

  instance    interface  dir   late  budget
  u_tile_0_0  act_in     inp  211.8     210
  u_tile_0_0  psum_in    inp  402.4     210
  u_tile_0_1  psum_in    inp  350.3     210
  u_tile_1_0  act_in     inp  212.7     210
  u_tile_2_0  scan_out   out  719.8     700
  u_tile_2_1  scan_out   out  712.4     700
  u_tile_3_0  scan_in    inp  660.7     660
  u_tile_3_0  scan_out   out  721.8     700
  u_tile_3_1  scan_out   out  714.0     700

The first build missed eight of them, the same but ``u_tile_3_0``'s
``scan_in``, and met flat setup by 1.5 ps. Run record "Engine against the
tile budgets" gives the causes and the trials. Per-instance drop at 1.25
times the workload's power::

  instance    rail  engine %  tile %  figure %  limit %
  u_tile_0_0  VDD      0.714   0.114     1.035     3.00
  u_tile_0_0  VSS      0.778   0.109     1.108     3.00
  u_tile_0_1  VDD      0.825   0.114     1.173     3.00
  u_tile_0_1  VSS      0.702   0.109     1.014     3.00
  u_tile_1_0  VDD      0.876   0.114     1.238     3.00
  u_tile_1_0  VSS      0.655   0.109     0.954     3.00
  u_tile_1_1  VDD      0.742   0.114     1.070     3.00
  u_tile_1_1  VSS      0.805   0.109     1.142     3.00
  u_tile_2_0  VDD      0.732   0.114     1.058     3.00
  u_tile_2_0  VSS      0.812   0.109     1.151     3.00
  u_tile_2_1  VDD      0.866   0.114     1.225     3.00
  u_tile_2_1  VSS      0.734   0.109     1.053     3.00
  u_tile_3_0  VDD      0.987   0.114     1.376     3.00
  u_tile_3_0  VSS      0.761   0.109     1.087     3.00
  u_tile_3_1  VDD      0.832   0.114     1.182     3.00
  u_tile_3_1  VSS      0.928   0.109     1.296     3.00

The thermal estimate put the nearest keep-out 19.4, 13.7 and 17.6 um from
the hottest spot at 25, 50 and 100 um of spreading. The floorplan check found
the tile's 19 chains within 0.7% and the engine's 89 top chains within 6.0%
of each other. The hand-off views of both levels, each mode's final timing,
the tile pin order (unchanged) and the routed picture in ``doc/`` come from
this build.
