Release build 13
================

``make signoff`` ran on a fresh clone of commit ``4f75a79`` with an empty
build folder, in one go, from 17:46 to 19:41 UTC on 2026-12-23 (115
minutes; CI ran beside its first 15 minutes). The tile gave SIGNOFF PASS.
The engine gave SIGNOFF OPEN with every check passed and only the three
throughput goals open. Every one of the project's own checks passed, the
thermal estimate among them. Of the target's 18 steps, 17 passed and 1
failed (the engine's sign-off, which counts as failed while it is OPEN).

Since release build 12 (commit ``2efb583``) the engine's south band is cut
in three placement regions, and the deskew of the west tile column stands
in the middle part, under ``u_tile_3_0``'s keep-out (run record "Deskew
under the keep-out"). The tile's flow is unchanged: its final DEF is
byte-identical to the tile under run 69, and its sign-off figures equal
release build 12's. The engine's final DEF is byte-identical to run 69's.

The clone lay in a folder with no lock beside it, so sign-off's ``lock``
check had nothing to compare and gave N/A at both levels (26 and 27 checks
passed, against 27 and 28 in release build 12). ``signoff run --only lock``
on a clone of the same commit beside the lock passed at both levels, as
did CI's lock step at that commit.

==================  =========  ============================================
step                seconds    result (build of ``4f75a79``)
==================  =========  ============================================
tile to GDS         123        passed
tile views          42         passed
engine to GDS       785        passed, no router violation
engine views        260        passed
tile modes          13         passed
engine modes        24         passed
tile sign-off       1,692      SIGNOFF PASS, 26 passed, lock N/A
engine sign-off     3,786      SIGNOFF OPEN, 27 passed, open: goals,
                               lock N/A
four-state check    2          passed
scan, tile          3          passed
scan, engine        6          passed
floorplan check     6          passed, ten channels of at most 10 um
floorplan fault     5          passed, the moved row's channel found
flat timing         65         passed, 88 of 88 tile budget rows
view agreement      22         passed, largest difference 1.2 ps
per-instance drop   19         passed, worst 2.349%
SLVT share          3          passed
thermal estimate    19         passed, 10.7 / 17.1 / 18.6 um
==================  =========  ============================================

Sign-off
--------

Tile: setup +9.0 ps (``output_setup/func/SS``, to ``scan_out[15]``), hold
+8.8 ps (``hold/func/FF``), static drop 0.207% (VDD) and 0.246% (VSS), both
at ``clkbuf_leaf_2_clk`` beside the keep-out, 11.0 mW over the sustained
layer, cell area 2,392.7 um2, the figures of release build 12.

Engine: setup +43.1 ps (``setup/func/SS``, ``wgt_valid`` to
``u_weight_loader.ready_q``), hold +7.6 ps (``hold/func/FF``, into the scan
input of ``u_weight_loader.g_tile_row[0].g_data.data_stage_q[68]``), slew
220.8 ps at ``load_slew47822/A`` (limit 320 ps), cell area 6,289.6 um2, die
54,724.7 um2, and::

  clocks port_skew/func/SS/core_clk 0.027982 ns (at most 0.045455),
         u_act_ingress.entry_valid[0]$_DFF_P_/CLK at 0.3509, mean 0.3229;
         0 of 1149 port registers over
  ir     drop/VDD 1.672 % (at most 1.9), 11.7 mV at u_tile_3_0 (71.064, 41.088)
  ir     drop/VSS 1.5479 % (at most 1.9), 10.8 mV at u_tile_3_1 (173.016, 40.704)
  power  total 112.7 mW on the run test=workload, mode func, corner TT
  SIGNOFF OPEN engine (not signed off): 27 passed; open: goals; not applicable: lock, frozen, antenna, rebuilt, faults, record

The tree stage moved the root, which stood 29.7 um from the clock pin,
beside it, moved one
bias bank beat gate onto a sibling's net, and fed three tiles through a
delay buffer; ``u_tile_1_1``, ``u_tile_2_1`` and ``u_tile_3_1`` stayed 7.3,
5.6 and 6.2 ps from their references, the best that the tried nets gave.

The project's own checks
------------------------

Flat timing of the engine with its eight tiles::

  func     SS           21.2        0.0      0       23.0        0.0      0      0  pass
  func     FF          232.1        0.0      0        7.6        0.0      0      0  pass
  PASS flat_timing: every session meets setup and hold, and every instance its tile budgets

The tiles' registers average 318.2 to 351.3 ps at SS and the top's core
registers 322.9 ps. The closest budget rows are the holds of ``psum_out``
of ``u_tile_3_0`` (-23.4 against -25 ps) and ``u_tile_3_1`` (-18.6 ps), and
the setup of ``psum_in`` of ``u_tile_3_0`` (194.8 of 210 ps).

The view agreement's largest difference is 1.2 ps (5 ps allowed), and the
engine's hand-off views are at most 0.55 ps optimistic against flat port
slack (``scan_in[120]``, input setup, SS). The per-instance drop passes at
1.25 times the sustained layer's power, worst 2.349% (``u_tile_3_0``, VDD).
SLVT is 8.0% of the tile's cells and 7.8% of the engine's own. Scan chains
are 141 to 142 flops in the tile and 134 to 142 in the engine.

The thermal estimate over the sustained layer's power::

  length (um)  hottest spot (um)          in  tile frame (um)   W/cm2
         25       (77.5, 30.5)  u_tile_3_0     (52.4, 11.1)   266.1
         50      (107.5, 82.5)  u_tile_2_0     (82.4, 11.2)   210.7
        100     (111.5, 103.5)  u_tile_2_0     (86.4, 32.2)   122.4
    present  keep-out (57.888, 20.250) to (67.932, 30.510) um, ...; distance to its edge 25 um: 10.7, 50 um: 17.1, 100 um: 18.6; worst 18.6 um
    best     keep-out (64.314, 16.740) to (74.358, 27.000) um, ...; distance to its edge 25 um: 13.2, 50 um: 9.8, 100 um: 13.2; worst 13.2 um
  PASS thermal: at each of the 3 spreading lengths the nearest keep-out lies within 20 um of the hottest spot

After the build, ``make thermal-fault-keepout`` (the keep-out moved back to
its place before the estimate) missed at 25 um as it should (24.5 um), and
``make thermal-fault`` failed on its hot band, both in the build's clone.
The pictures in ``doc/`` were drawn there from this build.

Before and after
----------------

==========================================  ================  ================
Figure                                      Release build 12  Release build 13
==========================================  ================  ================
thermal at 25 / 50 / 100 um                 23.0 / 16.6 /     10.7 / 17.1 /
                                            19.6 um           18.6 um
hottest spot at 25 um                       ``u_tile_3_1``    ``u_tile_3_0``
                                            (35.5, 15.1)      (52.4, 11.1)
south band power, 10 um strips, x 40-160    0.57-0.78 mW      0.73-1.03 mW
tile budget rows met (flat timing)          88 of 88          88 of 88
closest row (``u_tile_3_0`` psum_out hold)  13.5 ps spare     1.6 ps spare
tiles' mean arrivals at SS (flat)           351.0 to 369.3    318.2 to 351.3
top's core mean at SS (flat)                352.2 ps          322.9 ps
view agreement (5 ps)                       2.0 ps            1.2 ps
port registers from their mean (45.5 ps)    15.6 ps           28.0 ps
engine setup / hold (sign-off)              +25.9 / +5.3 ps   +43.1 / +7.6 ps
engine power / own drop                     112.6 mW, 1.616%  112.7 mW, 1.672%
worst per-instance drop (3%)                2.279%            2.349%
tile setup / hold (sign-off)                +9.0 / +8.8 ps    +9.0 / +8.8 ps
engine's own cells                          6,275.8 um2       6,289.6 um2
==========================================  ================  ================

What failed or was not checked
------------------------------

The engine's sign-off stays OPEN on its three throughput goals. The lock
was not compared inside this build (see above). The thermal estimate leaves
1.4 um of its tolerance at 100 um and 2.9 um at 50 um, and the hold of
``u_tile_3_0``'s ``psum_out`` 1.6 ps of its budget; both pass. The keep-out
stays at (62.91, 25.38) um, not at the search's best place on this build,
because the trial with it there (run 70) missed four tile budget rows for a
cause that was not traced.
