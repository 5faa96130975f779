Release build 12
================

``make signoff`` ran on a fresh clone of commit ``2efb583`` with an empty
build folder, in one go, from 09:34 to 10:54 UTC on 2026-12-23 (80 minutes;
CI ran beside its first 13 minutes). The tile gave SIGNOFF PASS. The engine
gave SIGNOFF OPEN with every check passed and only the three throughput
goals open. Of the project's own checks, flat timing now meets all 88 tile
budget rows and the view agreement passes, but the thermal estimate misses
at 25 um of spreading. Of the target's 18 steps, 16 passed and 2 failed (the
engine's sign-off, which counts as failed while it is OPEN, and the thermal
estimate).

Since release build 11 (commit ``c77ae9f``) the tile's monitor keep-out is
centred at (62.91, 25.38) um (run record "Keep-out over the sustained
layer"), the tile's views time the inputs of one cell that carry one signal
one by one, the engine's tree has no skew on purpose and its root beside the
clock pin, each tile is clocked with the top's registers around it, and the
engine's ECO stage also holds the tile scan ends (run record "Engine tree at
the clock pin, tiles with their neighbours"). The engine's DEF is
byte-identical to that of run 67.

==================  =========  ============================================
step                seconds    result (build of ``2efb583``)
==================  =========  ============================================
tile to GDS         83         passed
tile views          32         passed
engine to GDS       396        passed, no router violation
engine views        233        passed
tile modes          9          passed
engine modes        13         passed
tile sign-off       1,097      SIGNOFF PASS, 27 passed
engine sign-off     2,809      SIGNOFF OPEN, 28 passed, open: goals
four-state check    1          passed
scan, tile          2          passed
scan, engine        4          passed
floorplan check     6          passed, ten channels of at most 10 um
floorplan fault     5          passed, the moved row's channel found
flat timing         55         passed, 88 of 88 tile budget rows
view agreement      16         passed, largest difference 2.0 ps
per-instance drop   11         passed, worst 2.279%
SLVT share          2          passed
thermal estimate    11         failed, 23.0 um at 25 um
==================  =========  ============================================

Sign-off
--------

Tile: setup +9.0 ps (``output_setup/func/SS``, to ``scan_out[15]``), hold
+8.8 ps (``hold/func/FF``), static drop 0.207% (VDD) and 0.246% (VSS), both
at ``clkbuf_leaf_2_clk`` beside the keep-out, 11.0 mW over the sustained
layer, cell area 2,392.7 um2.

Engine: setup +25.9 ps (``setup/func/SS``, ``u_axi_regs.slots_q[1]`` to
``u_layer_sequencer.next_more[15]``), hold +5.3 ps (``hold/func/FF``, into
the scan input of ``u_weight_loader.g_parts.g_part[0].part_q[81]``), slew
219.3 ps at ``wire57074/A`` (limit 320 ps), cell area 6,275.8 um2, die
54,724.7 um2, and::

  clocks port_skew/func/SS/core_clk 0.015561 ns (at most 0.045455),
         u_weight_loader.g_entry[1].entry_q[91]$_DFF_P_/CLK at 0.3677, mean 0.3521;
         0 of 1149 port registers over
  ir     drop/VDD 1.6163 % (at most 1.9), 11.3 mV at u_tile_3_0 (71.064, 41.088)
  ir     drop/VSS 1.5761 % (at most 1.9), 11 mV at clkbuf_leaf_122_clk (4.752, 3.78)
  power  total 112.6 mW on the run test=workload, mode func, corner TT
  SIGNOFF OPEN engine (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults, record

``make modes-engine`` reads +25.9 ps setup (SS) and +5.2 ps hold (FF), and
``make modes-tile`` +9.0 ps and +8.8 ps.

The project's own checks
------------------------

Flat timing of the engine with its eight tiles::

  func     SS           21.2        0.0      0       14.7        0.0      0      0  pass
  func     FF          217.3        0.0      0        5.2        0.0      0      0  pass
  PASS flat_timing: every session meets setup and hold, and every instance its tile budgets

The tiles' registers average 351.0 to 369.3 ps at SS and the top's core
registers 352.2 ps. The closest budget rows are the setup of ``psum_out``
of ``u_tile_3_1`` (696.6 of 715 ps) and the hold of ``psum_out`` of
``u_tile_3_0`` (-11.5 against -25 ps).

The view agreement's largest difference is 2.0 ps (5 ps allowed), and the
engine's hand-off views are at most 0.63 ps optimistic against flat port
slack (``scan_in[151]``, input setup, FF). The per-instance drop passes at
1.25 times the sustained layer's power, worst 2.279% (``u_tile_3_0``, VDD).
SLVT is 8.0% of the tile's cells and 8.5% of the engine's own.

The thermal estimate over the sustained layer's power::

  length (um)  hottest spot (um)          in  tile frame (um)   W/cm2
         25      (162.5, 34.5)  u_tile_3_1     (35.5, 15.1)   251.6
         50      (109.5, 89.5)  u_tile_2_0     (84.4, 18.2)   207.2
        100     (112.5, 103.5)  u_tile_2_0     (87.4, 32.2)   121.3
    present  keep-out (57.888, 20.250) to (67.932, 30.510) um, ...; distance to its edge 25 um: 23.0, 50 um: 16.6, 100 um: 19.6; worst 23.0 um
    best     keep-out (56.430, 18.630) to (66.474, 28.890) um, ...; distance to its edge 25 um: 21.2, 50 um: 18.0, 100 um: 21.2; worst 21.2 um
  MISS 25 um: the nearest keep-out, in u_tile_3_1, lies 23.0 um from it (at most 20 um)
  FAIL thermal: the nearest keep-out lies more than 20 um from the hottest spot at 1 of 3 spreading lengths

At 25 um the peak moved from ``u_tile_3_0`` to ``u_tile_3_1`` with the
engine's own cells, as run record "Keep-out over the sustained layer"
foresaw, and in the tile's frame it lies 52.8 um from the spot at 100 um.
Over this map no place of the 10 um keep-out comes within 20 um of all three
spots (best 21.2 um), so moving the keep-out again cannot pass the check on
this layout. This is the third place judged over its own tiles' maps after
the run 61 trial and run 63; the miss stays in the open items.

Before and after
----------------

==========================================  ================  ================
Figure                                      Release build 11  Release build 12
==========================================  ================  ================
engine root from the clock pin              235 um            3.5 um
tile budget rows met (flat timing)          83 of 88          88 of 88
tiles' mean arrivals at SS (flat)           435.0 to 451.3    351.0 to 369.3
top's core mean at SS (flat)                456.3 ps          352.2 ps
view agreement (5 ps)                       7.5 ps            2.0 ps
port registers from their mean (45.5 ps)    42.0 ps           15.6 ps
engine setup / hold (sign-off)              +62.1 / +5.2 ps   +25.9 / +5.3 ps
engine power / own drop                     114.4 mW, 1.644%  112.6 mW, 1.616%
tile setup / hold (sign-off)                +4.1 / +8.7 ps    +9.0 / +8.8 ps
tile's own drop, VDD / VSS                  0.132 / 0.122%    0.207 / 0.246%
thermal at 25 / 50 / 100 um                 14.0 / 18.9 /     23.0 / 16.6 /
                                            24.0 um           19.6 um
engine's own cells                          6,422.4 um2       6,275.8 um2
==========================================  ================  ================

What was not checked
--------------------

The tree stage's rules have been tried on two placements and one release
build. The rise of the tile's own drop, within its 0.5%, was not examined
further.
