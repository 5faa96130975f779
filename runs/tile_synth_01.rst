First tile synthesis
====================

The first synthesis of ``conv_tile`` at ``COLS = 8`` gave the counts from
which the column count and the scan chain length were chosen. It ran on the
RTL of ``mac_cell``, ``conv_tile`` and ``clock_gate`` as first written, with the
slow-corner libraries (SS, 0.63 V, 100 C) of all three thresholds, the register
policy that keeps every register of the RTL, and same-polarity registers.

The mode constraints were not written yet, so the run used a clock-only SDC
generated under ``build/`` (``core_clk`` at 909.09 ps, 27 ps setup
uncertainty) with the plan's tile budgets on the ports (inputs 210 ps, outputs
715 ps). Scan flops are not in these counts: every flop is a ``DFFHQN`` and is
swapped for its ``SDFH`` twin after the floorplan.

Results
-------

The same RTL was also synthesized with the package copied to a scratch folder
at ``COLS = 6`` and ``COLS = 10``, to show how the counts scale.

======  ======  ======  ===========  ==========  ===========  =========
COLS    cells   flops   clock gates  area (um2)  SLVT share   slack
======  ======  ======  ===========  ==========  ===========  =========
6       7,182   1,609   102          1,094.6     11.8%        +1 ps
8       9,809   2,145   136          1,470.0     11.1%        +2 ps
10      12,222  2,681   170          1,835.9     12.1%        +1 ps
======  ======  ======  ===========  ==========  ===========  =========

The slack is synthesis's own estimate of the layout. A MAC cell comes to about
300 cells and 67 flops (the plan estimated 600 to 700 cells), so no allowed
column count brings the tile near the planned 24,000 placed cells.
``COLS = 10`` is the nearest, and the package was set to it after this run.

Scan flops add about 0.073 um2 a flop (``SDFHx1`` against ``DFFHQNx1``),
that is 156 um2 at ``COLS = 8``.

Counts written by the synthesis script (``synth_counts.txt``) at
``COLS = 8``::

  cells 9809
  flops 2145
  clock_gates 136
  area_um2 1470.00
  slvt_pct 11.1

Later synthesis at COLS = 10
----------------------------

With ``COLS = 10``, 19 chains a tile and the flow SDC of the constraints
(``tile_flow.sdc``), the tile synthesizes to 13,034 cells, 2,681 flops, 170
clock gates and 1,938.7 um2, with 21% SLVT cells. That run aims at 85% of the
period, as ``tile_place_01`` explains; at the full period it was 12,246 cells
and 1,852.9 um2.

What was not checked
--------------------

The ``COLS = 8`` counts rest on the clock-only SDC, not on the mode
constraints. No synthesized netlist was proved against the RTL in these runs.
