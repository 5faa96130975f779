Release build 9
===============

``make signoff`` ran on a fresh clone of commit ``34d7280`` with an empty
build folder, in one go, from 13:38 to 14:25 UTC on 2026-12-22 (47 minutes).
The tile gave SIGNOFF PASS. The engine gave SIGNOFF OPEN with every check
passed and only the three throughput goals open. Every project check passed,
flat timing with all 88 tile budget rows among them. The make target ends
with ``16 passed, 1 failed``, since it counts a sign-off step as passed only
on SIGNOFF PASS, and the engine's open goals stand in its list of open items.

Since release build 8 (commit ``2516fba``) the flow extracts the routed
wires with OpenROAD's extractor, which sign-off runs (run record "Flow
extraction as in sign-off"). The tile's ECO stage and views changed with it,
so the engine was synthesized again and both layouts are new. The build in
the working folder at the same commit gave the same final DEFs.

==================  =========  ============================================
step                seconds    result (build of ``34d7280``)
==================  =========  ============================================
tile to GDS         36         passed
tile views          13         passed
engine to GDS       438        passed, no router violation
engine views        92         passed
tile modes          5          passed
engine modes        7          passed
tile sign-off       587        SIGNOFF PASS, 27 passed
engine sign-off     1,573      SIGNOFF OPEN, 28 passed, open: goals
four-state check    0          passed
scan, tile          1          passed
scan, engine        2          passed
floorplan check     2          passed
flat timing         25         passed, 88 of 88 tile budget rows
view agreement      8          passed, largest difference 1.4 ps
per-instance drop   6          passed, worst 1.379%
SLVT share          1          passed, 7.9% / 6.9%
thermal estimate    7          passed, within 19.4 um at every length
==================  =========  ============================================

Lines of the two reports::

  tile
  PASS  slack
        output_setup/func/SS: 0.0041 ns,
        g_row[3].g_col[6].u_cell.shadow_q[6]$_DFF_P_/QN to wgt_out_data[54]
        setup/func/SS: 0.015011 ns
        hold/func/FF: 0.008711 ns
        output_hold/func/FF: 0.009023 ns, to wgt_out_data[4]
  SIGNOFF PASS tile: 27 passed

  engine
  PASS  electrical   19 of 19 items passed
        slew/func/SS: 0 pins over; worst u_tile_0_0/wgt_in_data[76]
        0.2735 ns (at most 0.3199)
  PASS  slack        54 of 54 items passed
        setup/func/SS: 0.04003 ns, u_layer_sequencer.load_entry[0]$_DFFE_PP_/QN
        to u_weight_loader.mask_q[14]$_DFFE_PP_/D
        output_setup/func/SS: 0.045449 ns, u_tile_0_1/scan_out[8] to
        scan_out[27]
        hold/func/FF: 0.005855 ns
  PASS  clocks       21 of 21 items passed
        port_skew/func/SS/core_clk: 0.0213 ns (at most 0.045455);
        0 of 1149 port registers over
  PASS  ir           2 of 2 items passed
        drop/VSS: 1.172 % (at most 1.9), 8.2 mV
  OPEN  goals        3 of 6 items passed
        fail bench_grouped_macs_per_cycle: 221 (at least 256)
        fail bench_grouped_g8_macs_per_cycle: 246 (at least 256)
        fail bench_depthwise_macs_per_cycle: 72 (at least 144)
  SIGNOFF OPEN engine (not signed off): 28 passed; open: goals

=================================  =================  =====================
figure                             tile               engine
=================================  =================  =====================
setup slack (func, SS)             +4.1 ps            +40.0 ps, tiles by
                                                      their views
hold slack (func, FF)              +8.7 ps            +5.9 ps
flow's final timing (func)         +4.1 ps setup,     +34.2 ps setup,
                                   +8.7 ps hold       +5.8 ps hold
port registers from the mean       6.3 ps             21.3 ps (limit 45.5)
power on the workload (TT)         6.44 mW            73.6 mW
static drop                        0.11%, limit 0.5%  1.17% (8.2 mV),
                                                      limit 1.9%
die area                           3,975.1 um2        55,693 um2
cell area                          2,402.9 um2        6,192.4 um2 (top)
=================================  =================  =====================

The tile's flow and sign-off now give the same figures. At the engine they
agree within 0.1 ps for hold; for setup the flow reads the worst path,
inside the top, 5.8 ps tighter (13.7 ps in release build 8), all of it at
one OA332 cell whose inputs the layout tool times as switching together
(run record "Flow extraction as in sign-off").

The project's own checks
------------------------

Flat timing of the engine with its eight tiles meets setup and hold in every
mode::

  mode     corner  setup WNS   hold WNS
  func     SS           14.9       22.5
  shift    SS         5148.8       22.5
  capture  SS           14.9       22.5
  func     FF          222.3        5.8
  shift    FF         5490.5        5.8
  capture  FF          222.3        5.8
  PASS flat_timing: every session meets setup and hold, and every instance
  its tile budgets

Of the 88 budget rows, 75 are timed and met; the other 13 are the eight
``scan_en`` rows, untimed since every mode holds ``scan_en`` constant, and
the five rows of outputs that feed no tile. The new layout moved the
engine's clock tree, and the closest rows are now closer than in release
build 8: ``u_tile_3_0`` ``psum_out`` hold at -23.0 ps against -25 ps (2.0
ps of margin, 12.6 ps before), ``u_tile_2_1`` ``scan_out`` at 697.2 ps
against 700 ps (2.8 ps) and ``u_tile_0_1`` ``scan_out`` at 695.9 ps (4.1
ps).

Per-instance drop at 1.25 times the workload's power: worst ``u_tile_3_0``
VDD at 1.379% against 3%. The thermal estimate put the nearest keep-out
19.4, 13.4 and 17.6 um from the hottest spot at 25, 50 and 100 um of
spreading. The floorplan check, the scan shift simulations of both levels
and the four-state check passed.

``runs/signoff.csv`` comes from this build.

What was not run
----------------

``make views-engine-faults`` was not run on these layouts. The pictures of
the heat map and of the abstract over a keep-out were not drawn again from
these layouts.
