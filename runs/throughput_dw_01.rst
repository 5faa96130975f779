Depthwise layout and bound
==========================

The packed search laid a depthwise layer out in 12 passes over 5 lines. Each
column held one kernel column of one channel (3 products), so a pass of 20
columns made at most 60 products a slot, and the bench run ``depthwise``
measured 60 MACs per cycle against the 144 of the goal. The old bound of 144
came from rows alone: a row at pixel offset 0 is useful in nine columns.

Bound
-----

A depthwise pass falls apart into channels, and the products of one channel
at output line dy depend only on its rows at input lines dy to dy + 2. The
schedule search's ``depthwise_slot_bound`` walks the lines of one channel with
the rows of the last two lines as state and counts every choice of rows and
columns, then splits 16 rows and 20 columns over the channels. For one channel
with all 16 rows it gives (columns 0 to 20):

.. code-block:: text

   0 9 18 27 34 40 44 47 48 50 53 55 57 59 62 64 67 69 71 73 75

and no split over several channels does better, so no pass makes more than 75
products a slot. A round of P passes over S lines runs at 144·S/P, and with
P ≤ 16 the largest S/P whose figure stays at or below 75 is 1/2. The most that
any depthwise layout can give on this engine is therefore 72.

Layout
------

The line layout puts one channel in each pass over 8 output lines (16 passes a
round). Input lines 0 to 9 have a row at pixel offset 0 and lines 1 to 6 a
second one at −1. Output lines 1 to 4 take two columns (dx = −1 for kernel
columns 0 and 1, dx = −2 for kernel column 2) and the other four take three,
which fills 16 rows and 20 columns.

=========================  ========  =====  =============  ===========
layout                     passes    lines  search         bench
=========================  ========  =====  =============  ===========
packed search (before)     12        5      60.0           60
line layout                16        8      72.0           72
=========================  ========  =====  =============  ===========

What was run
------------

``python3 model/gen_cases.py`` wrote the ``dw`` case (2 rounds, 32 passes of
80 slots, 16 lines of 80 pixels) and checked the accumulated outputs against
the direct convolution. The bench was built from the frozen RTL and its run
``depthwise`` printed::

   layer 0: 20480 outputs match the direct convolution
   layer 0: group size 1, 32 passes of 80 slots, 0 wrong slots
   layer 0: 184320 MACs, 72 MACs per cycle without bubbles
   FIGURE depthwise_macs_per_cycle 72

``signoff run signoff/engine.toml --only bench`` passed its 16 items and read
``bench_depthwise_macs_per_cycle=72``. The runs ``group_sizes``, ``grouped_g4``,
``grouped_g8``, ``bias_range`` and ``workload`` passed on the regenerated
cases as well. The model tests (``tests/model``) check the layout, the bound
of 75 and the checker's rejection of a duplicated or missing term, a tap
that no row makes and a bias in a column of dx = 0.

What was not checked
--------------------

The bound takes a pass as one sweep of its lines, slot t at pixel t, with one
weight per cell, as the lane map defines it. It is the result of the count,
not of an argument by hand, and the model tests compare only the final 75 and
three entries of the one-channel table with the count.
