Group-of-8 layout search
========================

The packed search laid a layer of groups of 8 out in 16 passes over 3 lines.
It cut each group into two blocks of 4 channels and each block's taps into
kernel columns, so a column made 12 products, and the bench run
``grouped_g8`` measured 216 MACs per cycle against 256 required and a bound of
288. At the bound each output location takes 5 columns, four of them full.

Method
------

The layout search (``model/layout_search.py``) gives every channel of a group
the same two positions (iy, ix) in a pass, so a column adds the same one or
two taps of all eight channels and holds 8 or 16 products. For fixed pass
rows an integer program (OR-Tools CP-SAT, one thread, 20 s limit, which
fails the search when it is reached) picks for each output line how many of
the eight output channels take each plan, a plan being a minimal set of
columns that covers the nine taps. It minimizes the columns beyond 20 in each
pass. A local search from vertical and horizontal pairs of positions changes
one pass's rows at a time and keeps a change that does not raise the excess.
``python3 model/layout_search.py --write`` found 7 passes a group for 3 lines
after 115 steps (5 s)::

   found after 115 steps: [[(3, -1), (4, -1)], [(0, 0), (0, 1)], [(2, 0), (3, 0)],
   [(3, 0), (4, 0)], [(1, -1), (1, 0)], [(2, -1), (2, 0)], [(1, 1), (2, 1)]]

and wrote the rows and plans to ``model/layouts.txt``. The plans use 124 of the
140 columns of the 7 passes. Each group takes its own 7 passes, which gives a
round of 14 passes and 144·8·3/14 = 246.9 MACs per cycle.

A relaxation of the program counts the output channels of each column instead
of naming them, so every real layout solves it.
``python3 model/layout_search.py --prove`` (two threads) found no solution for
these rounds of product rows:

.. code-block:: text

   2 lines, 4 passes + 0 half: INFEASIBLE in 1.4 s
   2 lines, 4 passes + 1 half: INFEASIBLE in 8.7 s
   3 lines, 6 passes + 0 half: INFEASIBLE in 17.5 s

A half pass is a group's share (one position, 10 columns) of a pass that both
groups split. 256 MACs per cycle needs 2 lines in 9 passes or 3 lines in 13,
so product rows cannot reach it at 2 lines, and 288 is out of reach at 2 and
3 lines. For 3 lines in 6 passes a group and a shared 13th pass (265.8), the
relaxation stopped undecided after 900 s on one thread::

   3 lines, 6 passes + 1 half: UNKNOWN 900.1 s

==========================  ======  =====  ======  =====
layout                      passes  lines  search  bench
==========================  ======  =====  ======  =====
packed search (before)      16      3      216.0   216
layout search               14      3      246.9   246
==========================  ======  =====  ======  =====

What was run
------------

``python3 model/gen_cases.py`` wrote the ``g8`` case (2 rounds, 28 passes of
80 slots, 6 lines of 80 pixels) and checked the accumulated outputs against
the direct convolution. The bench, built from the frozen RTL, printed for its
run ``grouped_g8``::

   layer 0: 7680 outputs match the direct convolution
   layer 0: group size 8, 28 passes of 80 slots, 0 wrong slots
   layer 0: 552960 MACs, 246 MACs per cycle without bubbles
   FIGURE grouped_g8_macs_per_cycle 246

``signoff run signoff/engine.toml --only bench`` passed its 16 items and read
``bench_grouped_g8_macs_per_cycle=246``. The model tests rebuild the stored
layout, check every term and bias, accumulate a small layer through the lane
map and solve the integer program for the stored rows again.

What was not checked
--------------------

Rows that differ between the channels of a group, and passes that hold rows
of both groups in other shares than half and half, were not searched. 256 is
therefore not shown to be out of reach for groups of 8.
