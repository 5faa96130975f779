Release build 11
================

``make signoff`` ran on a fresh clone of commit ``c77ae9f`` with an empty
build folder, in one go, from 05:25 to 07:07 UTC on 2026-12-23
(101 minutes; CI ran beside its engine sign-off). The tile gave
SIGNOFF PASS. The engine gave SIGNOFF OPEN with every check passed and only
the three throughput goals open. Three of the project's own checks failed:
flat timing on five tile budget rows, the view agreement on one path by
7.5 ps, and the thermal estimate at one spreading length. Of the target's 18
steps, 14 passed and 4 failed (the engine's sign-off, which counts as failed
while it is OPEN, and the three own checks).

Since release build 10 (commit ``6bb9333``) the engine's channels between
tile rows are 8.64 um instead of 10.8 um, its north band is one row step
taller, its tree stage moves clock gates whose registers are late, its ECO
stage also starts on pins over their slew limit, and both levels take
sign-off power over the workload's sustained dense layer (run record
"Channels at most 10 um, and power over the sustained layer"). The tile's
DEF and views are byte-identical to those of release build 10.

==================  =========  ============================================
step                seconds    result (build of ``c77ae9f``)
==================  =========  ============================================
tile to GDS         96         passed
tile views          46         passed
engine to GDS       440        passed, no router violation
engine views        219        passed
tile modes          10         passed
engine modes        18         passed
tile sign-off       1,443      SIGNOFF PASS, 27 passed
engine sign-off     3,678      SIGNOFF OPEN, 28 passed, open: goals
four-state check    2          passed
scan, tile          3          passed
scan, engine        6          passed
floorplan check     8          passed, ten channels of at most 10 um
floorplan fault     6          passed, the 10.800 um channel found
flat timing         62         failed, 83 of 88 tile budget rows
view agreement      16         failed, largest difference 7.5 ps
per-instance drop   13         passed, worst 2.219%
SLVT share          2          passed
thermal estimate    11         failed, 24.0 um at 100 um
==================  =========  ============================================

The sign-off steps took longer than in release build 10 (678 and 1,905 s)
because CI ran beside them.

Sign-off
--------

Tile: setup +4.1 ps (``output_setup/func/SS``, to ``wgt_out_data[54]``),
hold +8.7 ps (``hold/func/FF``), static drop 0.132% (VDD) and 0.122% (VSS),
11.18 mW over the sustained layer; the tile's figures other than power and
drop are those of release build 10.

Engine: setup +62.1 ps (``setup/func/SS``, ``u_axi_regs.start_req_q`` to
``u_layer_sequencer.next_more[3]``), hold +5.2 ps (``hold/func/FF``,
``u_weight_loader.g_tile_row[0].g_data.data_stage_q[54]`` to the scan input
of ``u_bias_bank.g_beat[1].shadow_part_q[31]``), slew 221.2 ps at
``clkbuf_0_clk/A`` (limit 320 ps), cell area 6,422.4 um2, die 54,724.7 um2
(goal at most 55,700), and::

  clocks port_skew/func/SS/core_clk 0.042002 ns (at most 0.045455),
         u_weight_loader.beats_left[0]$_DFF_P_/CLK at 0.4983, mean 0.4563;
         0 of 1149 port registers over
  ir     drop/VDD 1.6437 % (at most 1.9), 11.5 mV at u_tile_3_0 (71.064, 41.088)
  ir     drop/VSS 1.5591 % (at most 1.9), 10.9 mV at u_tile_3_1 (173.016, 40.704)
  power  total 114.4 mW on the run test=workload, mode func, corner TT
         note: activity is counted from 762 to 1814 ns of the run's 2140.78
  OPEN  goals        3 of 6 items passed
        fail bench_grouped_macs_per_cycle: 221 (at least 256)
        fail bench_grouped_g8_macs_per_cycle: 246 (at least 256)
        fail bench_depthwise_macs_per_cycle: 72 (at least 144)
  SIGNOFF OPEN engine (not signed off): 28 passed; open: goals

The flow's final timing against sign-off
----------------------------------------

``make modes-engine`` of this build against sign-off (setup is the worse of
the register and output checks):

==================  ===============  ===============
mode and corner     engine, flow     engine, sign-off
==================  ===============  ===============
func, SS setup      +62.3 ps         +62.1 ps
func, FF setup      +245.1 ps        +245.1 ps
func, SS hold       +15.3 ps         +15.3 ps
func, FF hold       +5.3 ps          +5.2 ps
==================  ===============  ===============

The tile's figures are those of release build 10.

The project's own checks
------------------------

Flat timing of the engine with its eight tiles meets setup and hold in every
mode (+14.9 ps setup at SS, +5.3 ps hold at FF; shift +4,977.2 ps setup), but
misses five budget rows::

  u_tile_0_0  act_in        inp     229.9     210 func SS         55.4    -10 func FF     FAIL
  u_tile_0_0  psum_in       inp     216.9     210 func SS         20.8    -10 func FF     FAIL
  u_tile_1_0  act_in        inp     228.4     210 func SS         48.3    -10 func FF     FAIL
  u_tile_2_0  act_in        inp     219.2     210 func SS         35.1    -10 func FF     FAIL
  u_tile_3_0  psum_out      out     294.0     715 func SS        -38.6    -25 func SS     FAIL
  FAIL flat_timing: slack or a tile budget is missed

The mean clock arrival of each instance's registers (ps), from which its
budgets count; the top's core registers average 456.3 ps at SS::

  instance        func SS     func FF
  u_tile_0_0        446.1       275.9
  u_tile_0_1        436.2       266.2
  u_tile_1_0        445.7       275.5
  u_tile_1_1        437.0       267.0
  u_tile_2_0        435.0       264.8
  u_tile_2_1        451.3       269.3
  u_tile_3_0        435.1       264.9
  u_tile_3_1        451.2       269.2

The view agreement fails on one path, the views being the pessimistic
side::

  psum_in_u_tile_0_0    capture  SS    83.4     83.9   +0.5   150.9    158.4   +7.5  FAIL
  psum_in_u_tile_0_0    shift    SS  9174.4   9174.8   +0.5   150.9    158.4   +7.5  FAIL
  largest difference 7.5 ps, tolerance 5.0 ps

The engine's hand-off views against flat port slack: at most 0.68 ps
optimistic (``scan_in[147]``, input setup, SS) and 2.50 ps pessimistic
(``scan_out[18]``, clock to output, late, SS). The SPEF files of each level
are the same extraction in every corner (46,869 nets of the engine, 17,398
of the tile).

The per-instance drop passes at 1.25 times the sustained layer's power:
the worst figure is 2.219% (``u_tile_3_0``, VDD; 1.644% from the engine and
0.132% from the tile), the best 1.534% (``u_tile_1_0``, VSS). SLVT is 7.9%
of the tile's cells and 9.3% of the engine's own.

The thermal estimate over the sustained layer's power::

  length (um)  hottest spot (um)          in  tile frame (um)   W/cm2
           25       (64.5, 37.5)  u_tile_3_0     (39.4, 18.1)   252.7
           50      (107.5, 89.5)  u_tile_2_0     (82.4, 18.2)   211.1
          100     (111.5, 103.5)  u_tile_2_0     (86.4, 32.2)   123.4
  ok   25 um: the nearest keep-out, in u_tile_3_0, lies 14.0 um from it (at most 20 um)
  ok   50 um: the nearest keep-out, in u_tile_2_0, lies 18.9 um from it (at most 20 um)
  MISS 100 um: the nearest keep-out, in u_tile_2_0, lies 24.0 um from it (at most 20 um)

Its search gives a best place centred at (62.910, 25.380) um in the tile's
frame with a worst distance of 18.6 um; run 61 of the table of runs showed
that a tile laid out with the keep-out moved so far moves its own power map
with it.

``make views-engine-faults``, run on the same clone after the build, found
each of its four planted faults in the views' checks.
