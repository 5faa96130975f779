Release build 6
===============

``make signoff`` ran on a fresh clone of commit ``9bddc1e`` with an empty
build folder, in one go, from 20:29 to 21:25 UTC on 2026-12-21 (56 minutes,
on a machine that ran the steps about twice as fast as that of release build
5). The tile gave SIGNOFF PASS. The engine gave SIGNOFF OPEN with every check
passed and only the three throughput goals open. Every project check passed,
flat timing with all 88 tile budget rows among them. The make target ends
with ``16 passed, 1 failed``, since it counts a sign-off step as passed only
on SIGNOFF PASS, and the engine's open goals stand in its list of open items.

The commit differs from that of release build 5 only in the case files of the
bench (regenerated for the 13-pass layout of groups of 4), the layout search
and the documents; the RTL, constraints and flow are the same. Every figure of
both sign-off reports equals that of release build 5 to the last digit, except
the g = 4 bench figure (221, 216 before).

==================  =========  ============================================
step                seconds    result (build of ``9bddc1e``)
==================  =========  ============================================
tile to GDS         43         passed
tile views          9          passed
engine to GDS       598        passed, no router violation
engine views        48         passed
tile modes          6          passed
engine modes        9          passed
tile sign-off       718        SIGNOFF PASS
engine sign-off     1,847      SIGNOFF OPEN, goals open, no check failed
four-state check    1          passed
scan, tile          1          passed
scan, engine        4          passed
floorplan check     4          passed
flat timing         30         passed, 88 of 88 tile budget rows
view agreement      9          passed, largest difference 1.9 ps
per-instance drop   7          passed, worst 1.380%
SLVT share          2          passed, 7.9% and 8.3%
thermal estimate    8          passed, within 18.4 um at every length
==================  =========  ============================================

Lines of the two reports::

  tile
  PASS  slack        45 of 45 items passed
        setup/func/SS: 0.005967 ns, scan_in[14] to
        g_row[3].g_col[0].u_cell.prod_q[0]$_DFF_P_/SI
        hold/func/FF: 0.008711 ns
  SIGNOFF PASS tile: 27 passed

  engine
  PASS  electrical   19 of 19 items passed
        slew/func/SS: 0 pins over; worst load_slew50069/A 0.2199 ns
        (at most 0.32)
  PASS  slack        54 of 54 items passed
        setup/func/SS: 0.02568 ns, rst_n to
        u_reset_pipeline.resetting_q$_DFF_P_/D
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
setup slack (func, SS)             +6.0 ps            +25.7 ps, tiles by
                                                      their views
hold slack (func, FF)              +8.7 ps            +4.0 ps
port registers from the mean       6.3 ps             24.3 ps (limit 45.5)
power on the workload (TT)         6.44 mW            73.5 mW
static drop                        0.11%, limit 0.5%  1.16% (8.1 mV),
                                                      limit 1.9%
die area                           3,975.1 um2        55,693 um2
cell area                          2,401.7 um2        6,179.3 um2 (top)
=================================  =================  =====================

The project's own checks
------------------------

Flat timing of the engine with its eight tiles meets setup and hold in every
mode::

  mode     corner  setup WNS   hold WNS
  func     SS            8.9       21.0
  shift    SS         5061.5       21.0
  capture  SS            8.9       21.0
  func     FF          223.2        5.0
  shift    FF         5499.4        5.0
  capture  FF          223.2        5.0
  PASS flat_timing: every session meets setup and hold, and every instance
  its tile budgets

Of the 88 budget rows (eight instances, eleven interfaces), 75 are timed and
met. The other 13 are the eight ``scan_en`` rows, which no mode times because
every mode holds ``scan_en`` constant, the ``act_out`` rows of the three east
tiles that feed no tile, and the ``wgt_out`` rows of the two south tiles. The
closest rows are those of release build 5: ``u_tile_3_0`` ``psum_out`` hold
at -12.4 ps against -25 ps (12.6 ps of margin) and ``u_tile_3_0``
``scan_out`` setup at 687.0 ps against 700 ps (13.0 ps).

Per-instance drop at 1.25 times the workload's power::

  instance    rail  engine %  tile %  figure %  limit %
  u_tile_0_0  VDD      0.717   0.114     1.038     3.00
  u_tile_0_0  VSS      0.784   0.109     1.116     3.00
  u_tile_0_1  VDD      0.816   0.114     1.163     3.00
  u_tile_0_1  VSS      0.692   0.109     1.001     3.00
  u_tile_1_0  VDD      0.876   0.114     1.237     3.00
  u_tile_1_0  VSS      0.654   0.109     0.953     3.00
  u_tile_1_1  VDD      0.741   0.114     1.069     3.00
  u_tile_1_1  VSS      0.803   0.109     1.139     3.00
  u_tile_2_0  VDD      0.732   0.114     1.058     3.00
  u_tile_2_0  VSS      0.811   0.109     1.149     3.00
  u_tile_2_1  VDD      0.867   0.114     1.226     3.00
  u_tile_2_1  VSS      0.733   0.109     1.053     3.00
  u_tile_3_0  VDD      0.990   0.114     1.380     3.00
  u_tile_3_0  VSS      0.757   0.109     1.082     3.00
  u_tile_3_1  VDD      0.834   0.114     1.185     3.00
  u_tile_3_1  VSS      0.929   0.109     1.297     3.00

The thermal estimate put the nearest keep-out 18.4, 15.9 and 17.6 um from the
hottest spot at 25, 50 and 100 um of spreading. The floorplan check found
every scan flop on exactly one chain and all 222 scan ports. The scan shift
simulations of both levels and the four-state check passed on the final
netlists. ``runs/signoff.csv`` comes from this build.

What was not run
----------------

CI ran before this build, at commit ``4c59812`` (18 passed in 10.4 minutes),
not beside it. The engine's timing was compared between the layout
tool and sign-off's timer on release build 4 only (run record "Tile port
timing in the flow and in sign-off"). ``make doc/engine_layout.png`` drew the
routed picture again from this build; ImageMagick's ``compare -metric AE``
found 0 pixels different from the committed picture of release build 5, so
that file was kept. The heat map and the picture of the tile with its
keep-out had been drawn from release build 2, whose tile and engine differ;
both were drawn again from this build (``make doc/engine_heat_map.png``,
``make doc/tile_layout_keepout.png``) and replaced.
