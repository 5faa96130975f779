Tile clock tree and routing
===========================

The placed tile (run 5 of the run table, rebuilt on the present constraints)
was taken through the clock tree, timing repair, routing and the final views
with ``make gds-tile``. The clock tree, routing and finish stages read the
slow (SS) and fast (FF) libraries in one session, so that repair sees setup
and hold at both. Each stage reads ``tile_flow.sdc``, in which ``scan_en`` is
free, so that the scan shift paths get hold repair too. Sign-off then timed
the func, capture and shift modes from its own extraction.

Clock tree
----------

The tree is built from LVT buffers (``BUFx4``, ``BUFx6f``, ``BUFx8`` and
``BUFx12f``, the last at the root), with clock wires estimated as M5 and
routed on M4 to M6. Its skew is bounded at 15 ps in the tool include. With the
tree builder's default it had 22.8 ps of skew and needed 930 hold buffers, with
the bound 12.7 ps and 922, so nearly all hold buffers are owed to short paths
(scan shift paths from QN to the next SI, and input ports) and not to skew.
The bound costs about 20 ps of insertion delay (194 to 207 ps at SS against
173 to 196 ps).

After the tree the constraints are read again with the tree marked as built,
so that every port budget counts from the mean clock arrival of the registers.
Setup is then repaired, and hold with a margin of 6 ps, because hold inside
a block has read 4 to 6 ps worse in flat timing than alone.

Port buffers
------------

The first routed tile failed sign-off's electrical check::

  FAIL  electrical   18 of 19 items passed, 76 s
          fail port_buffers: 135 ports meet logic with no buffer or pad between:
          act_in_swap[0], act_in_swap[1], act_in_swap[2], act_in_swap[3],
          act_in_valid[0] and 130 more

Placement leaves the ports unbuffered, so inputs such as ``act_in_valid`` and
``psum_in_data`` reached gates and adders directly, and several outputs were
also read inside the tile. The clock tree stage now puts a ``BUFx2`` (LVT) on
every data port before the tree is built: 382 inputs and 379 outputs. That
cost 5 ps of setup at sign-off and saved about 300 hold buffers, because the
input buffers delay the port paths.

===================================  ===========  ===========  ==========
Sign-off figure                      no buffers   buffers      limit
===================================  ===========  ===========  ==========
setup slack, func, SS                20.7 ps      15.5 ps      0
hold slack, func, FF                 8.0 ps       6.5 ps       0
port buffers                         135 missing  0 missing    0
===================================  ===========  ===========  ==========

Routing
-------

Global routing of M2 to M6 used 14.3% of the tracks with no overflow (the
tightest window, at the keep-out's east side, was at 76% of its capacity).
Repair at the global routes then added 139 hold buffers, which the placement
estimate had not asked for. The kit's LEF has neither antenna rules nor a
diode cell, so the antenna check runs and finds nothing to repair. Every gap
in the rows is filled with ``FILLER`` and ``FILLERxp5`` cells of its own
threshold before detailed routing, which ended with no marker.

Slack of each stage, flow SDC, propagated clocks (ps):

=========================  ==========  ==========  ==========  ==========  ========
Stage and wires            setup SS    hold SS     setup FF    hold FF     TNS SS
=========================  ==========  ==========  ==========  ==========  ========
placed, ideal clocks       +20.9       -10.6       --          --          0
tree, repaired, placement  +1.2        +17.5       +85.8       +6.5        0
global route               +1.1        +15.7       +87.6       +4.9        0
global route, repaired     +8.4        +21.5       +85.3       +8.1        0
routed, extracted          +9.8        +20.5       +87.7       +6.5        0
=========================  ==========  ==========  ==========  ==========  ========

The routed tile has 15,079 cells and 618 taps (2,330.8 um2, 63.7% of the core
before fill), of them 1,932 buffers: 761 at the ports, about 735 for hold and
the rest in the clock tree and repair. SLVT cells are 6.2% of the logic.

Sign-off
--------

The timing groups passed on the final layout::

  PASS  slack        45 of 45 items passed
  PASS  electrical   19 of 19 items passed
  PASS  corners      14 of 14 items passed
  PASS  clocks       15 of 15 items passed
  figures: setup_slack_ns=0.015535 hold_slack_ns=0.006477 clock_skew_ns=0.0123
           port_skew_ns=0.0068 clock_slew_ps=25.2 clock_latency_ns=0.1836

The worst setup path runs from ``psum_in_data[168]`` into the stage-2 adder of
``g_row[0].g_col[7]``; the worst hold path is a scan shift path from
``act_q[2]`` of ``g_row[3].g_col[9]`` to an SI pin. The port registers lie
within 6.8 ps of the mean arrival at every corner, against 45 ps allowed.

The whole sign-off run of the tile (44 minutes on four cores) then ended::

  PASS  placement, size, structure, design, lvs, crossings, grid, equiv, rtl,
        parasitics, electrical, slack, corners, routing, exceptions,
        constrained, clocks, sdc, drc, lock
  FAIL  bench        8 of 15 items passed
  FAIL  gatesim      10 of 24 items passed
  ERROR coverage, mutants, power, ir
  SIGNOFF FAIL tile (not signed off): 20 passed; failed: bench, coverage,
  mutants, gatesim, power, ir

Every failure comes from the engine's bench, which fails seven of its tests
on the RTL itself (the first, ``test=workload``, finds 226 bubbles after a
pass of 8 slots where 70 are allowed). The gate-level runs fail the same
seven tests in the same way on the synthesized and the final netlist, and
coverage, mutants, power and drop need a passing workload. These items stand
in the pending list. The layout checks passed: the DRC deck found no marker
outside the rules that stock blocks break (18,839 such markers in 10 rules,
on 36 of the die's 50 windows), the traced GDS matched every pin, and the
final netlist was proved equal to the synthesized one with ``scan_en`` at 0.

What was not checked
--------------------

The tile's power and static drop on the workload were not measured, because
the workload does not run. The placed estimate was 0.33% of drop at 21 mW,
and the routed tile has about 1,800 more buffers than the placed one. The
GDS was checked by the deck on 36 of 50 windows only. Hold under the skew
between tiles is left to flat timing of the engine.
