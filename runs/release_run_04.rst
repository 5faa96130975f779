Release build 4
===============

``make signoff`` ran on a fresh clone of commit ``bf4d5c2`` with an empty
build folder, in one go, from 15:18 to 17:08 UTC on 2026-12-21 (110
minutes, with CI running beside it for 15 of them). The tile gave SIGNOFF
PASS. The engine gave SIGNOFF FAIL on one pin's slew, with every other check
passed and the three throughput goals open. Every project check passed,
flat timing with all 88 tile budget rows among them.

==================  =========  ============================================
step                seconds    result (build of ``bf4d5c2``)
==================  =========  ============================================
tile to GDS         72         passed
tile views          14         passed
engine to GDS       943        passed, no router violation
engine views        112        passed
tile modes          11         passed
engine modes        20         passed
tile sign-off       1,471      SIGNOFF PASS
engine sign-off     3,845      SIGNOFF FAIL (electrical), goals open
four-state check    2          passed
scan, tile          3          passed
scan, engine        5          passed
floorplan check     5          passed
flat timing         66         passed, 88 of 88 tile budget rows
view agreement      21         passed, largest difference 1.9 ps
per-instance drop   14         passed, worst 1.380%
SLVT share          3          passed, 7.9% and 8.3%
thermal estimate    15         passed, within 18.4 um at every length
==================  =========  ============================================

The engine is the layout of trial L in run record "Clock alignment and the
last budget rows", and flat timing of this build gave the same rows. The tile
is the tile of release builds 2 and 3.

The failed check
----------------

Lines of the engine's report::

  FAIL  electrical   10 of 19 items passed
        fail slew/func/SS: 1 pins over; worst wire48826/A 0.4152 ns
        (at most 0.32)
        ... the same pin in each mode at SS, TT (0.3506 ns) and FF
        (0.323 ns)
  SIGNOFF FAIL engine (not signed off): 27 passed; failed: electrical;
  open: goals

The net belongs to the scan enable's tree. A BUFx2 (``load_slew46920``) in
the north-west corner drives two weight-loader flops beside it and a BUFx10
(``wire48826``) at the top of the channel between the tile columns, 113 um
away. Global routing's estimate met the limit when the route stage repaired
slew, but detailed routing took a longer way, and the flow's own report
after routing already listed the pin (474.6 ps against 320 ps). Neither
repair after routing looks at slew, and the functional mode under which the
ECO stage times the engine holds ``scan_en`` constant, so its tree has no
slew there at all.

The ECO stage of commit ``044599a`` gives the driver of every pin over its
slew limit the largest buffer of its threshold, with the test controls'
constants lifted for that check. On this build it sized ``load_slew46920``
alone, and a run of the sign-off command limited to its timing and
electrical checks (``--only electrical,slack,clocks,routing,parasitics``) on
the result passed all five (setup +25.7 ps, hold +4.0 ps); flat timing met
all 88 rows again. A full ``make signoff`` of
that commit was not run. A repair of all slew and length violations in the
ECO stage, tried first, added 401 buffers and cost 590 ps of setup in flat
timing, and was taken out.

The tile
--------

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
        port_skew/func/SS/core_clk: 0.024278 ns (at most 0.045455),
        u_tap_table.g_entry[11].lo_q[20]$_DFF_P_/CLK at 0.4271,
        mean 0.4028; 0 of 1149 port registers over
  PASS  mutants      2 of 2 items passed
        all: 30 of 30 caught; control: 20 of 20 caught
  OPEN  goals        3 of 6 items passed

=================================  =====================================
figure                             value
=================================  =====================================
setup slack (func, SS)             +25.6 ps, tiles by their views
hold slack (func, FF)              +3.9 ps
port registers from the mean       24.3 ps (limit 45.5 ps)
power on the workload (TT)         73.5 mW
static drop of the engine          1.16% (8.1 mV), limit 1.9%
die area                           55,693 um2 (goal 55,700 um2)
cell area of the top               6,179.1 um2
=================================  =====================================

The project's own checks
------------------------

Flat timing of the engine with its eight tiles meets setup and hold in every
mode, and every tile instance its budgets::

  mode     corner  setup WNS   hold WNS  result
  func     SS            8.9       20.8  pass
  shift    SS         5061.4       20.8  pass
  capture  SS            8.9       20.8  pass
  func     FF          223.2        5.0  pass
  shift    FF         5499.4        5.0  pass
  capture  FF          223.2        5.0  pass
  PASS flat_timing: every session meets setup and hold, and every instance
  its tile budgets

The closest rows are the hold of ``u_tile_3_0``'s ``psum_out`` (−12.4 ps
against −25 ps) and its ``scan_out`` (687.0 ps against 700 ps). Per-instance
drop at 1.25 times the workload's power::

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

The thermal estimate put the nearest keep-out 18.4, 15.9 and 17.6 um from
the hottest spot at 25, 50 and 100 um of spreading. The floorplan check found
the tile's 19 chains within 0.7% and the engine's 89 top chains within 6.0%
of each other. The routed picture in ``doc/`` comes from this build.
