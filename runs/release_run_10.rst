Release build 10
================

``make signoff`` ran on a fresh clone of commit ``6bb9333`` with an empty
build folder, in one go, from 17:35 to 18:35 UTC on 2026-12-22 (59
minutes; CI ran beside its first eleven minutes). The tile gave SIGNOFF
PASS. The engine gave SIGNOFF OPEN with every check passed and only the
three throughput goals open. Every project check passed, flat timing with
all 88 tile budget rows among them. The make target ends with ``16 passed,
1 failed``, since it counts a sign-off step as passed only on SIGNOFF PASS,
and the engine's open goals stand in its list of open items.

Since release build 9 (commit ``34d7280``) the final timing of each mode,
the engine's port slack, flat timing, the timing by the views and the
engine's hand-off views time the inputs of one cell that carry one signal
one by one, as sign-off does (run record "Inputs that carry one signal").
The stages that build the layouts did not change: the final DEFs of both
levels and the tile's views are byte-identical to those of a build of
release build 9's code on the same machine, and the sign-off command wrote
the same figures to ``runs/signoff.csv`` as in release build 9.

==================  =========  ============================================
step                seconds    result (build of ``6bb9333``)
==================  =========  ============================================
tile to GDS         53         passed
tile views          22         passed
engine to GDS       674        passed, no router violation
engine views        131        passed
tile modes          7          passed
engine modes        11         passed
tile sign-off       678        SIGNOFF PASS, 27 passed
engine sign-off     1,905      SIGNOFF OPEN, 28 passed, open: goals
four-state check    2          passed
scan, tile          1          passed
scan, engine        4          passed
floorplan check     4          passed
flat timing         39         passed, 88 of 88 tile budget rows
view agreement      11         passed, largest difference 2.2 ps
per-instance drop   8          passed, worst 1.379%
SLVT share          2          passed
thermal estimate    7          passed, within 19.4 um at every length
==================  =========  ============================================

The sign-off reports give the lines of release build 9: tile setup +4.1 ps
(``output_setup/func/SS``, to ``wgt_out_data[54]``) and hold +8.7 ps
(``hold/func/FF``); engine setup +40.0 ps (``setup/func/SS``,
``u_layer_sequencer.load_entry[0]`` to ``u_weight_loader.mask_q[14]``),
hold +5.9 ps (``hold/func/FF``), port registers within 21.3 ps of the mean
(limit 45.5 ps), slew 273.5 ps at ``u_tile_0_0/wgt_in_data[76]`` (limit
320 ps), static drop 1.172% (8.2 mV, VSS), 73.59 mW on the workload, cell
area 6,192.4 um2; the goals line::

  OPEN  goals        3 of 6 items passed
        fail bench_grouped_macs_per_cycle: 221 (at least 256)
        fail bench_grouped_g8_macs_per_cycle: 246 (at least 256)
        fail bench_depthwise_macs_per_cycle: 72 (at least 144)
  SIGNOFF OPEN engine (not signed off): 28 passed; open: goals

The flow's final timing against sign-off
----------------------------------------

``make modes-tile`` and ``make modes-engine`` of this build, with sign-off's
figures (setup is the worse of the register and output checks):

==================  ===============  ===============  ===============
mode and corner     tile, flow       engine, flow     engine, sign-off
==================  ===============  ===============  ===============
func, SS setup      +4.1 ps          +40.1 ps         +40.0 ps
func, FF setup      +79.9 ps         +221.6 ps        +221.6 ps
shift, SS setup     +4,828.2 ps      +5,149.2 ps      +5,149.1 ps
shift, FF setup     +5,103.9 ps      +5,490.7 ps      +5,490.7 ps
func, SS hold       +22.5 ps         +29.7 ps         +29.8 ps
func, FF hold       +8.7 ps          +5.8 ps          +5.9 ps
==================  ===============  ===============  ===============

The tile's flow figures equal its sign-off's in every mode and corner
(capture reads as func). In release build 9 the engine's flow read func,
SS setup at +34.2 ps.

The project's own checks
------------------------

Flat timing of the engine with its eight tiles meets setup and hold in every
mode::

  mode     corner  setup WNS   hold WNS
  func     SS           14.9       22.5
  shift    SS         5149.2       22.5
  capture  SS           14.9       22.5
  func     FF          222.3        5.8
  shift    FF         5490.7        5.8
  capture  FF          222.3        5.8
  PASS flat_timing: every session meets setup and hold, and every instance
  its tile budgets

Of the 88 budget rows, 75 are timed and met; the other 13 are the eight
``scan_en`` rows, untimed since every mode holds ``scan_en`` constant, and
the five rows of outputs that feed no tile. The closest rows are those of
release build 9: ``u_tile_3_0`` ``psum_out`` hold at -23.0 ps against -25
ps (2.0 ps of margin), ``u_tile_2_1`` ``scan_out`` at 697.2 ps against 700
ps (2.8 ps) and ``u_tile_0_1`` ``scan_out`` at 695.9 ps (4.1 ps).

The agreement of the engine's timing by the tile views with flat timing is
within 2.2 ps on the twelve listed paths (1.4 ps in release build 9): flat
timing now reads the hold of ``psum_in`` of ``u_tile_0_0`` (SS) 2.2 ps
looser than the tile's views, which keep the layout stages' setting. The
engine's hand-off views against flat port slack: at most 0.74 ps optimistic
(``scan_out[107]``, clock to output, early, SS) and 2.21 ps pessimistic.

The mean clock arrival of each instance's registers (ps), from which its
budgets count, and the 88 budget rows, as ``make flat-timing`` printed them
in this build (late and early: the latest arrival or time used and what is
left for hold, against the budget and the hold floor; ``where``: the mode
and corner of the worst figure)::

  instance        func SS    shift SS  capture SS     func FF    shift FF  capture FF
  u_tile_0_0        349.5       349.5       349.5       212.3       212.3       212.3
  u_tile_0_1        338.1       338.1       338.1       197.2       197.2       197.2
  u_tile_1_0        349.1       349.1       349.1       211.9       211.9       211.9
  u_tile_1_1        340.3       340.3       340.3       199.3       199.3       199.3
  u_tile_2_0        345.1       345.1       345.1       214.6       214.6       214.6
  u_tile_2_1        356.3       356.3       356.3       211.9       211.9       211.9
  u_tile_3_0        338.2       338.2       338.2       209.2       209.2       209.2
  u_tile_3_1        355.2       355.2       355.2       214.6       214.6       214.6

  instance    interface     dir      late  budget where          early  floor where       result
  u_tile_0_0  act_in        inp     171.4     210 func SS         23.5    -10 func FF     pass
  u_tile_0_0  act_out       out     256.9     715 func SS         51.0    -25 func FF     pass
  u_tile_0_0  psum_in       inp     181.8     210 func SS         17.1    -10 func FF     pass
  u_tile_0_0  psum_out      out     659.5     715 func SS         39.4    -25 func FF     pass
  u_tile_0_0  rst_n         inp     211.2     600 func SS         55.7    -10 func FF     pass
  u_tile_0_0  scan_en       inp         -       - -                  -      - -           untimed (constant)
  u_tile_0_0  scan_in       inp     509.4     660 func SS         12.4    -10 shift FF    pass
  u_tile_0_0  scan_out      out     603.3     700 func SS         22.6    -25 func FF     pass
  u_tile_0_0  wgt_in        inp     390.3     600 func SS         24.0    -10 func FF     pass
  u_tile_0_0  wgt_in_shift  inp     256.0     600 func SS         78.9    -10 func FF     pass
  u_tile_0_0  wgt_out       out     236.6     715 func SS         40.2    -25 func FF     pass
  u_tile_0_1  act_in        inp     174.4     210 func SS         48.1    -10 func FF     pass
  u_tile_0_1  act_out       out         -       - -                  -      - -           not connected
  u_tile_0_1  psum_in       inp     165.5     210 func SS         30.1    -10 func FF     pass
  u_tile_0_1  psum_out      out     657.8     715 func SS         35.6    -25 func FF     pass
  u_tile_0_1  rst_n         inp     473.6     600 func SS        181.6    -10 func FF     pass
  u_tile_0_1  scan_en       inp         -       - -                  -      - -           untimed (constant)
  u_tile_0_1  scan_in       inp     547.6     660 func SS         36.7    -10 shift FF    pass
  u_tile_0_1  scan_out      out     695.9     700 func SS         23.7    -25 func FF     pass
  u_tile_0_1  wgt_in        inp     268.8     600 func SS         36.5    -10 func FF     pass
  u_tile_0_1  wgt_in_shift  inp     521.7     600 func SS        210.0    -10 func FF     pass
  u_tile_0_1  wgt_out       out     234.7     715 func SS         36.5    -25 func FF     pass
  u_tile_1_0  act_in        inp     175.0     210 func SS         25.7    -10 func FF     pass
  u_tile_1_0  act_out       out     254.1     715 func SS         48.2    -25 func FF     pass
  u_tile_1_0  psum_in       inp     164.6     210 func SS         31.6    -10 func FF     pass
  u_tile_1_0  psum_out      out     681.0     715 func SS         24.3    -25 func FF     pass
  u_tile_1_0  rst_n         inp     162.6     600 func SS         38.4    -10 func FF     pass
  u_tile_1_0  scan_en       inp         -       - -                  -      - -           untimed (constant)
  u_tile_1_0  scan_in       inp     571.4     660 func SS         33.4    -10 shift FF    pass
  u_tile_1_0  scan_out      out     675.8     700 func SS         51.7    -25 func FF     pass
  u_tile_1_0  wgt_in        inp     168.1     600 func SS         31.1    -10 func FF     pass
  u_tile_1_0  wgt_in_shift  inp     161.7     600 func SS         36.8    -10 func FF     pass
  u_tile_1_0  wgt_out       out     258.2     715 func SS         25.1    -25 func FF     pass
  u_tile_1_1  act_in        inp     171.8     210 func SS         45.3    -10 func FF     pass
  u_tile_1_1  act_out       out         -       - -                  -      - -           not connected
  u_tile_1_1  psum_in       inp     161.0     210 func SS         29.9    -10 func FF     pass
  u_tile_1_1  psum_out      out     661.8     715 func SS         14.8    -25 func FF     pass
  u_tile_1_1  rst_n         inp     297.6     600 func SS        106.5    -10 func FF     pass
  u_tile_1_1  scan_en       inp         -       - -                  -      - -           untimed (constant)
  u_tile_1_1  scan_in       inp     589.6     660 func SS         52.1    -10 shift FF    pass
  u_tile_1_1  scan_out      out     682.0     700 func SS         41.3    -25 func FF     pass
  u_tile_1_1  wgt_in        inp     164.8     600 func SS         29.4    -10 func FF     pass
  u_tile_1_1  wgt_in_shift  inp     264.2     600 func SS         91.9    -10 func FF     pass
  u_tile_1_1  wgt_out       out     238.6     715 func SS         15.8    -25 func FF     pass
  u_tile_2_0  act_in        inp     159.9     210 func SS         19.1    -10 func FF     pass
  u_tile_2_0  act_out       out     234.4     715 func SS         37.9    -25 func FF     pass
  u_tile_2_0  psum_in       inp     167.9     210 func SS         28.4    -10 func FF     pass
  u_tile_2_0  psum_out      out     672.3     715 func SS         40.6    -25 func FF     pass
  u_tile_2_0  rst_n         inp     183.2     600 func SS         44.9    -10 func FF     pass
  u_tile_2_0  scan_en       inp         -       - -                  -      - -           untimed (constant)
  u_tile_2_0  scan_in       inp     590.4     660 func SS         54.3    -10 shift FF    pass
  u_tile_2_0  scan_out      out     688.6     700 func SS         73.9    -25 func FF     pass
  u_tile_2_0  wgt_in        inp     171.6     600 func SS         27.7    -10 func FF     pass
  u_tile_2_0  wgt_in_shift  inp     200.5     600 func SS         52.5    -10 func FF     pass
  u_tile_2_0  wgt_out       out     249.5     715 func SS         41.4    -25 func FF     pass
  u_tile_2_1  act_in        inp     150.8     210 func SS         35.2    -10 func FF     pass
  u_tile_2_1  act_out       out         -       - -                  -      - -           not connected
  u_tile_2_1  psum_in       inp     147.3     210 func SS         19.4    -10 func FF     pass
  u_tile_2_1  psum_out      out     667.8     715 func SS         31.9    -25 func FF     pass
  u_tile_2_1  rst_n         inp     302.5     600 func SS        104.9    -10 func FF     pass
  u_tile_2_1  scan_en       inp         -       - -                  -      - -           untimed (constant)
  u_tile_2_1  scan_in       inp     588.8     660 func SS         58.2    -10 shift FF    pass
  u_tile_2_1  scan_out      out     697.2     700 func SS         70.0    -25 func FF     pass
  u_tile_2_1  wgt_in        inp     151.0     600 func SS         18.9    -10 func FF     pass
  u_tile_2_1  wgt_in_shift  inp     282.5     600 func SS         98.3    -10 func FF     pass
  u_tile_2_1  wgt_out       out     244.7     715 func SS         32.9    -25 func FF     pass
  u_tile_3_0  act_in        inp     156.5     210 func SS         27.4    -10 func FF     pass
  u_tile_3_0  act_out       out     228.5     715 func SS         29.5    -25 func FF     pass
  u_tile_3_0  psum_in       inp     170.7     210 func SS         36.3    -10 func FF     pass
  u_tile_3_0  psum_out      out     369.6     715 func SS        -23.0    -25 func SS     pass
  u_tile_3_0  rst_n         inp     162.9     600 func SS         38.5    -10 func FF     pass
  u_tile_3_0  scan_en       inp         -       - -                  -      - -           untimed (constant)
  u_tile_3_0  scan_in       inp     586.3     660 func SS         75.0    -10 shift FF    pass
  u_tile_3_0  scan_out      out     685.4     700 func SS         83.2    -25 func FF     pass
  u_tile_3_0  wgt_in        inp     174.2     600 func SS         35.6    -10 func FF     pass
  u_tile_3_0  wgt_in_shift  inp     182.0     600 func SS         46.6    -10 func FF     pass
  u_tile_3_0  wgt_out       out         -       - -                  -      - -           not connected
  u_tile_3_1  act_in        inp     145.2     210 func SS         27.9    -10 func FF     pass
  u_tile_3_1  act_out       out     610.7     715 func SS        195.4    -25 func FF     pass
  u_tile_3_1  psum_in       inp     165.2     210 func SS         28.6    -10 func FF     pass
  u_tile_3_1  psum_out      out     528.5     715 func SS        -15.0    -25 func FF     pass
  u_tile_3_1  rst_n         inp     265.7     600 func SS         84.8    -10 func FF     pass
  u_tile_3_1  scan_en       inp         -       - -                  -      - -           untimed (constant)
  u_tile_3_1  scan_in       inp     587.7     660 func SS         65.3    -10 shift FF    pass
  u_tile_3_1  scan_out      out     686.7     700 func SS         76.2    -25 func FF     pass
  u_tile_3_1  wgt_in        inp     169.0     600 func SS         28.1    -10 func FF     pass
  u_tile_3_1  wgt_in_shift  inp     271.0     600 func SS         88.8    -10 func FF     pass
  u_tile_3_1  wgt_out       out         -       - -                  -      - -           not connected

Per-instance drop at 1.25 times the workload's power, as
``make instance-drop`` printed it::

  Figure = 1.25 x (engine drop at the instance + the tile's own drop), in % of 0.7 V
  instance    rail  engine %          at (um)  tile %  figure %  limit %  result
  u_tile_0_0  VDD      0.716    (71.1, 203.1)   0.114     1.038     3.00  pass
  u_tile_0_0  VSS      0.782    (71.1, 202.7)   0.109     1.114     3.00  pass
  u_tile_0_1  VDD      0.819   (173.0, 203.1)   0.114     1.167     3.00  pass
  u_tile_0_1  VSS      0.693   (173.0, 202.7)   0.109     1.002     3.00  pass
  u_tile_1_0  VDD      0.877    (71.1, 149.1)   0.114     1.239     3.00  pass
  u_tile_1_0  VSS      0.655    (71.1, 148.7)   0.109     0.955     3.00  pass
  u_tile_1_1  VDD      0.742   (173.0, 149.1)   0.114     1.069     3.00  pass
  u_tile_1_1  VSS      0.803   (173.0, 148.7)   0.109     1.140     3.00  pass
  u_tile_2_0  VDD      0.734     (71.1, 95.1)   0.114     1.059     3.00  pass
  u_tile_2_0  VSS      0.811     (71.1, 94.7)   0.109     1.151     3.00  pass
  u_tile_2_1  VDD      0.867    (173.0, 95.1)   0.114     1.226     3.00  pass
  u_tile_2_1  VSS      0.733    (173.0, 94.7)   0.109     1.053     3.00  pass
  u_tile_3_0  VDD      0.990     (71.1, 41.1)   0.114     1.379     3.00  pass
  u_tile_3_0  VSS      0.757     (71.1, 40.7)   0.109     1.082     3.00  pass
  u_tile_3_1  VDD      0.834    (173.0, 41.1)   0.114     1.185     3.00  pass
  u_tile_3_1  VSS      0.928    (173.0, 40.7)   0.109     1.296     3.00  pass
  worst: u_tile_3_0 VDD at 1.379%
  PASS instance_drop: all 16 figures at most 3%

The worst is ``u_tile_3_0`` VDD at 1.379% against 3%. The thermal estimate put the nearest keep-out
19.4, 13.4 and 17.6 um from the hottest spot at 25, 50 and 100 um of
spreading. The floorplan check, the scan shift simulations of both levels
and the four-state check passed.

After the run, in the same build folder: ``make views-engine-faults`` found
each of its four planted faults, and the heat map and the abstract over the
keep-out of ``u_tile_2_0`` were drawn again (``doc/engine_heat_map.png``,
``doc/engine_keepout_access.png``; both had been drawn from earlier
layouts). The routed pictures of the engine and of the tile drew
pixel for pixel as committed from release build 9.

``runs/signoff.csv`` holds this build's figures, which equal release build
9's.
