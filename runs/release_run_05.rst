Release build 5
===============

``make signoff`` ran on a fresh clone of commit ``4ffb548`` with an empty
build folder, in one go, from 17:56 to 19:52 UTC on 2026-12-21 (116
minutes). The tile gave SIGNOFF PASS. The engine gave SIGNOFF OPEN with every
check passed and only the three throughput goals open. Every project check
passed, flat timing with all 88 tile budget rows among them. The make target
ends with ``16 passed, 1 failed``, since it counts a sign-off step as passed
only on SIGNOFF PASS, and the engine's open goals stand in its list of open
items.

==================  =========  ============================================
step                seconds    result (build of ``4ffb548``)
==================  =========  ============================================
tile to GDS         62         passed
tile views          14         passed
engine to GDS       1,052      passed, no router violation
engine views        115        passed
tile modes          12         passed
engine modes        17         passed
tile sign-off       1,483      SIGNOFF PASS
engine sign-off     4,114      SIGNOFF OPEN, goals open, no check failed
four-state check    1          passed
scan, tile          2          passed
scan, engine        4          passed
floorplan check     5          passed
flat timing         42         passed, 88 of 88 tile budget rows
view agreement      15         passed, largest difference 1.9 ps
per-instance drop   11         passed, worst 1.380%
SLVT share          2          passed, 7.9% and 8.3%
thermal estimate    11         passed, within 18.4 um at every length
==================  =========  ============================================

The tile is the tile of release builds 2 to 4. The engine differs from
release build 4 by the ECO stage's driver sizing of commit ``044599a``. On
this build it sized the same buffer (``load_slew46920``, for
``wire48826/A``), and the engine's worst slew is now 219.9 ps at SS
(``load_slew50069/A``) against the limit of 320 ps.

Lines of the engine's report::

  PASS  electrical   19 of 19 items passed
        slew/func/SS: 0 pins over; worst load_slew50069/A 0.2199 ns
        (at most 0.32)
  PASS  slack        54 of 54 items passed
  PASS  clocks       21 of 21 items passed
        port_skew/func/SS/core_clk: 0.024292 ns (at most 0.045455),
        u_tap_table.g_entry[11].lo_q[20]$_DFF_P_/CLK at 0.4271,
        mean 0.4028; 0 of 1149 port registers over
  PASS  mutants      2 of 2 items passed
  OPEN  goals        3 of 6 items passed
        fail bench_grouped_macs_per_cycle: 216 (at least 256)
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
cell area                          --                 6,179.3 um2 (top)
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
closest rows:

==========  ============  =====  ========  ========  ======
instance    interface     check  measured  budget    margin
==========  ============  =====  ========  ========  ======
u_tile_3_0  psum_out      hold   -12.4 ps  -25 ps    12.6
u_tile_3_0  scan_out      setup  687.0 ps  700 ps    13.0
u_tile_0_0  psum_in       hold   3.8 ps    -10 ps    13.8
u_tile_3_1  psum_out      hold   -11.1 ps  -25 ps    13.9
u_tile_3_0  scan_in       setup  643.6 ps  660 ps    16.4
==========  ============  =====  ========  ========  ======

Per-instance drop at 1.25 times the workload's power, the same table as in
release build 4 to the last digit::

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
hottest spot at 25, 50 and 100 um of spreading. The floorplan check found the
tile's 19 chains within 0.7% and the 89 chains that the engine's check lists
within 6.0% of each other. The scan shift simulations of both levels and the
four-state check passed on the final netlists. The routed picture in ``doc/``
and ``runs/signoff.csv`` come from this build.

What was not run
----------------

CI did not run beside this build. The engine's timing was compared between
the layout tool and sign-off's timer on release build 4 only (run record
"Tile port timing in the flow and in sign-off").
