Release build 3
===============

``make signoff`` ran on a fresh clone of commit ``68b7ced`` with an empty
build folder, in one go, from 12:42 to 14:37 UTC on 2026-12-21 (115 minutes,
beside layout trials on the same machine). It gave SIGNOFF PASS for the tile
and SIGNOFF OPEN for the engine, with the three throughput goals open and no
sign-off check failed. Of the project's own checks, flat timing failed on two
of the 88 tile budget rows.

==================  =========  ============================================
step                seconds    result (build of ``68b7ced``)
==================  =========  ============================================
tile to GDS         68         passed
tile views          14         passed
engine to GDS       1,059      passed, no router violation
engine views        95         passed
tile modes          11         passed
engine modes        16         passed
tile sign-off       1,470      SIGNOFF PASS
engine sign-off     4,009      SIGNOFF OPEN (goals)
four-state check    2          passed
scan, tile          3          passed
scan, engine        7          passed
floorplan check     7          passed
flat timing         79         failed: 2 of 88 tile budget rows
view agreement      22         passed, largest difference 1.7 ps
per-instance drop   19         passed, worst 1.381%
SLVT share          3          passed, 7.9% and 7.5%
thermal estimate    19         passed, within 18.4 um at every length
==================  =========  ============================================

The tile is the tile of release build 2 (the same netlist and layout
figures). The engine is the layout of trial H in run record "Registers beside
the tile pins": the active bias registers over their pins and the west band's
row registers level with theirs.

The tile
--------

Lines of the report::

  PASS  slack        45 of 45 items passed
  PASS  ir           2 of 2 items passed
  SIGNOFF PASS tile: 27 passed; not applicable: frozen, macros, antenna,
  rebuilt, levels, faults, record

=================================  =====================================
figure                             value
=================================  =====================================
setup slack (func, SS)             +6.0 ps
hold slack (func, FF)              +8.7 ps
port registers from the mean       6.3 ps (limit 45.5 ps)
power on the workload (TT)         6.44 mW
static drop                        0.11% (0.80 mV), limit 0.5%
die area                           3,975.1 um2 (goal 3,976 um2)
=================================  =====================================

The engine
----------

Lines of the report::

  PASS  slack        54 of 54 items passed
  PASS  clocks       21 of 21 items passed
        port_skew/func/SS/core_clk: 0.04126 ns (at most 0.045455),
        u_weight_loader.g_tile_row[0].g_data.data_stage_q[89]$_DFF_P_/CLK
        at 0.3772, mean 0.3359; 0 of 1149 port registers over
  PASS  mutants      2 of 2 items passed
  OPEN  goals        3 of 6 items passed
  SIGNOFF OPEN engine (not signed off): 28 passed; open: goals; not
  applicable: frozen, antenna, rebuilt, faults, record

=================================  =====================================
figure                             value
=================================  =====================================
setup slack (func, SS)             +45.6 ps, tiles by their views
hold slack (func, FF)              +1.5 ps (psum_credit)
port registers from the mean       41.3 ps (limit 45.5 ps)
power on the workload (TT)         73.2 mW
static drop of the engine          1.15% (8.1 mV), limit 1.9%
die area                           55,693 um2 (goal 55,700 um2)
cell area of the top               6,270.2 um2
=================================  =====================================

The port registers now lie 41.3 ps from the mean arrival at most, against
33.0 ps in release build 2: the bias registers over their pins are clocked
later than the rest of the band. The bench of this commit still left the
engine's mutants 11 and 103 alive (29 of 30 caught), which run record
"Engine mutant survivors" later gave tests.

The project's own checks
------------------------

Flat timing of the engine with its eight tiles meets setup and hold in every
mode::

  mode     corner  setup WNS   hold WNS  result
  func     SS            8.9       23.7  pass
  shift    SS         5044.0       23.7  pass
  capture  SS            8.9       23.7  pass
  func     FF          206.0        0.8  pass
  shift    FF         5493.7        5.6  pass
  capture  FF          206.0        5.6  pass

It fails on two of the 88 tile budget rows, against nine in release build 2::

  instance    interface  dir   late  budget
  u_tile_1_0  act_in     inp  313.6     210
  u_tile_3_0  scan_out   out  712.9     700

The first is the valid mark of array row 7, whose inverter also drives a
reset gate 34 um south. The second is the longest scan wire, whose repeaters
the engine's flow sized for area. Run record "Clock alignment and the last
budget rows" follows both. Per-instance drop at 1.25 times the workload's
power::

  instance    rail  engine %  tile %  figure %  limit %
  u_tile_0_0  VDD      0.714   0.114     1.035     3.00
  u_tile_0_0  VSS      0.781   0.109     1.112     3.00
  u_tile_0_1  VDD      0.815   0.114     1.161     3.00
  u_tile_0_1  VSS      0.691   0.109     1.000     3.00
  u_tile_1_0  VDD      0.875   0.114     1.237     3.00
  u_tile_1_0  VSS      0.654   0.109     0.953     3.00
  u_tile_1_1  VDD      0.741   0.114     1.068     3.00
  u_tile_1_1  VSS      0.802   0.109     1.138     3.00
  u_tile_2_0  VDD      0.733   0.114     1.058     3.00
  u_tile_2_0  VSS      0.811   0.109     1.150     3.00
  u_tile_2_1  VDD      0.867   0.114     1.227     3.00
  u_tile_2_1  VSS      0.734   0.109     1.053     3.00
  u_tile_3_0  VDD      0.991   0.114     1.381     3.00
  u_tile_3_0  VSS      0.758   0.109     1.083     3.00
  u_tile_3_1  VDD      0.837   0.114     1.188     3.00
  u_tile_3_1  VSS      0.930   0.109     1.299     3.00

The thermal estimate put the nearest keep-out 18.4, 15.9 and 17.4 um from
the hottest spot at 25, 50 and 100 um of spreading. The floorplan check found
the tile's 19 chains within 0.7% and the engine's 89 top chains within 6.0%
of each other.
