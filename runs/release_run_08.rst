Release build 8
===============

``make signoff`` ran on a fresh clone of commit ``2516fba`` with an empty
build folder, in one go, from 05:39 to 06:38 UTC on 2026-12-22 (58 minutes).
The tile gave SIGNOFF PASS. The engine gave SIGNOFF OPEN with every check
passed and only the three throughput goals open. Every project check passed,
flat timing with all 88 tile budget rows among them. The make target ends
with ``16 passed, 1 failed``, since it counts a sign-off step as passed only
on SIGNOFF PASS, and the engine's open goals stand in its list of open items.

Since release build 7 (commit ``1022471``) the constraints put the mean clock
arrival into every port budget as a number in each session with one corner
(run record "Port budgets as numbers"), and the engine's abstract leaves M5
to M7 open over the monitor keep-outs between the wires that cross them. The
final DEFs of the tile and the engine are identical byte for byte to those of
release build 7. The sign-off figures that changed are the two setup slacks,
which now count the port budgets from the mean instead of a reference
register's late clock arrival.

==================  =========  ============================================
step                seconds    result (build of ``2516fba``)
==================  =========  ============================================
tile to GDS         40         passed
tile views          7          passed
engine to GDS       562        passed, no router violation
engine views        84         passed
tile modes          7          passed
engine modes        13         passed
tile sign-off       744        SIGNOFF PASS, 27 passed
engine sign-off     1,990      SIGNOFF OPEN, 28 passed, open: goals
four-state check    1          passed
scan, tile          2          passed
scan, engine        2          passed
floorplan check     3          passed
flat timing         26         passed, 88 of 88 tile budget rows
view agreement      9          passed, largest difference 1.9 ps
per-instance drop   7          passed, worst 1.380%
SLVT share          1          passed
thermal estimate    8          passed, within 18.4 um at every length
==================  =========  ============================================

Lines of the two reports::

  tile
  PASS  slack        45 of 45 items passed
        output_setup/func/SS: 0.003725 ns,
        g_row[3].g_col[6].u_cell.shadow_q[6]$_DFF_P_/QN to wgt_out_data[54]
        setup/func/SS: 0.01501 ns
        hold/func/FF: 0.008711 ns
        output_hold/func/FF: 0.009043 ns, to wgt_out_data[4]
  SIGNOFF PASS tile: 27 passed

  engine
  PASS  electrical   19 of 19 items passed
        slew/func/SS: 0 pins over; worst load_slew50069/A 0.2199 ns
        (at most 0.32)
  PASS  slack        54 of 54 items passed
        setup/func/SS: 0.044754 ns, u_weight_loader.add_rows_q$_DFF_P_/QN
        to u_weight_loader.ready_q$_SDFF_PP0_/D
        output_setup/func/SS: 0.066473 ns, u_tile_3_0/scan_out[1] to
        scan_out[115]
        hold/func/FF: 0.003991 ns
  PASS  clocks       21 of 21 items passed
        port_skew/func/SS/core_clk: 0.024292 ns (at most 0.045455);
        0 of 1149 port registers over
  PASS  ir           2 of 2 items passed
        drop/VSS: 1.1623 % (at most 1.9), 8.14 mV
  OPEN  goals        3 of 6 items passed
        fail bench_grouped_macs_per_cycle: 221 (at least 256)
        fail bench_grouped_g8_macs_per_cycle: 246 (at least 256)
        fail bench_depthwise_macs_per_cycle: 72 (at least 144)
  SIGNOFF OPEN engine (not signed off): 28 passed; open: goals

=================================  =================  =====================
figure                             tile               engine
=================================  =================  =====================
setup slack (func, SS)             +3.7 ps            +44.8 ps, tiles by
                                                      their views
hold slack (func, FF)              +8.7 ps            +4.0 ps
flow's final timing (func)         +2.6 ps setup,     +31.1 ps setup,
                                   +8.8 ps hold       +5.0 ps hold
port registers from the mean       6.3 ps             24.3 ps (limit 45.5)
power on the workload (TT)         6.44 mW            73.5 mW
static drop                        0.11%, limit 0.5%  1.16% (8.1 mV),
                                                      limit 1.9%
die area                           3,975.1 um2        55,693 um2
cell area                          2,401.7 um2        6,179.3 um2 (top)
=================================  =================  =====================

The tile's flow and sign-off agree within 1.1 ps for setup and 0.1 ps for
hold. At the engine they agree within 1.0 ps for hold; for setup the flow
reads the worst path, inside the top, 13.7 ps tighter, because the layout
tool's extractor gives the engine's nets 8.9% more capacitance (run record
"Port budgets as numbers").

The project's own checks
------------------------

Flat timing of the engine with its eight tiles meets setup and hold in every
mode::

  mode     corner  setup WNS   hold WNS
  func     SS            8.9       21.0
  shift    SS         5091.6       21.0
  capture  SS            8.9       21.0
  func     FF          227.8        5.0
  shift    FF         5514.6        5.0
  capture  FF          227.8        5.0
  PASS flat_timing: every session meets setup and hold, and every instance
  its tile budgets

Of the 88 budget rows, 75 are timed and met; the other 13 are the eight
``scan_en`` rows, untimed since every mode holds ``scan_en`` constant, the
``act_out`` rows of the three east tiles and the ``wgt_out`` rows of the two
south tiles, which feed no tile. The closest rows are hold rows:
``u_tile_3_0`` ``psum_out`` at -12.4 ps against -25 ps (12.6 ps of margin)
and ``u_tile_0_0`` ``psum_in`` at 3.8 ps against -10 ps (13.8 ps). The
closest setup row is ``u_tile_0_1`` ``act_in`` at 187.8 ps against 210 ps
(22.2 ps). ``u_tile_3_0``'s ``scan_out`` reads 667.3 ps against 700 ps, 19.7 ps
less than in release build 7, since flat timing now counts the engine's
``scan_out`` budget from the top's mean clock arrival as a number rather than
from the early arrival of a register near it.

Per-instance drop at 1.25 times the workload's power is that of release
build 6, the worst ``u_tile_3_0`` VDD at 1.380% against 3%. The thermal
estimate put the nearest keep-out 18.4, 15.9 and 17.6 um from the hottest
spot at 25, 50 and 100 um of spreading. The floorplan check, the scan shift
simulations of both levels and the four-state check passed.

The hand-off views: the nine mode constraint files time each of the 1,300
ports as the engine's constraints do (at most 0.0 ps tighter, none looser);
the views agree with flat timing within 0.78 ps; the abstract obstructs all
metal of the engine and the tiles over the eight keep-outs on M5 to M7, leaves
those layers 69%, 77% and 80% free there, and the read-back check finds room
for a via stack from M8 over 11.2 to 12.7 um2 of each keep-out.

``runs/signoff.csv`` comes from this build; it differs from release build 7's
in the two setup slacks alone.

What was not run
----------------

``make views-engine-faults``, which shows the abstract check failing on an
abstract with one opening closed and on one with one wire's obstruction taken
away, ran on the build of the same layouts in the working folder, not in this
build. CI ran after this build, at commit ``ddc230b`` (18 passed in 9.7
minutes on a fresh clone with an empty HOME).
