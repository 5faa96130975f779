Engine tree at the clock pin, tiles with their neighbours
=========================================================

Flat timing of release build 11 (run 62) met setup and hold in every mode
but missed five of the 88 tile budget rows, and the engine's timing by the
tile views read one hold path 7.5 ps tighter than flat timing. This record
covers the engine's clock tree stage, the tile's views and the engine's ECO
stage, which together bring all 88 rows and the view agreement back.

Cause
-----

The tree builder stood the root of the engine's tree in the south band,
235 um (Manhattan) from the clock pin on the north edge. From there the
trunk ran north again, and the tree's latency at SS reached 262 to 534 ps
against 163 to 374 ps in release build 10. Its skew bound of 20 ps did not
bound it: the tree builder reported that its reserve for routing took up
the whole bound, and it built the core clock's tree with 88 ps of skew,
which it still counted as within the bound.

Flat timing then read the top's core registers at 456.3 ps on average and
the tiles' registers at 435.0 to 451.3 ps, so data that the top launches
into the tiles arrived late against the tiles' clock::

  u_tile_0_0  act_in        inp     229.9     210 func SS         55.4    -10 func FF     FAIL
  u_tile_3_0  psum_out      out     294.0     715 func SS        -38.6    -25 func SS     FAIL

The rule that delayed a tile's clock when it came more than 15 ps before
the tiles' median only compared the tiles with each other, never with the
top's registers around them.

The view agreement missed for another reason. The tile's views were written
with the layout stages' timing setting, which times the inputs of one cell
that carry one signal as switching together, while flat timing and sign-off
time them one by one. Views written one by one (from a tile of the same
commit built with 4 threads, not the release build's tile) agreed with the
flat timing of release build 11 within 2.1 ps, and within 0.7 ps on
``psum_in_u_tile_0_0``, which had read 7.5 ps.

Trials at the tree stage
------------------------

The tree stage alone was run on two placements, that of release build 11
and that of the tile of run 63 with its views written one by one, and the
top's registers were timed at SS on the placement's estimated wires. The
spread is that of the mean arrivals of the top's registers that meet each
tile's data pins, over the eight tiles, as the tree stage reads them.

.. list-table::
   :header-rows: 1

   * - tree built with
     - placement
     - root from the clock pin
     - spread over the tiles' neighbours
   * - a skew bound of 20 ps (release build 11)
     - release build 11
     - 235 um
     - 41 ps
   * - a skew bound of 20 ps
     - run 63's tile
     - 276 um
     - 60 ps
   * - a skew bound of 40 ps
     - run 63's tile
     - 1 um
     - 16 ps
   * - a skew bound of 60 ps
     - run 63's tile
     - 225 um
     - 7 ps, latency 85 ps longer
   * - no skew on purpose
     - run 63's tile
     - 4 um
     - 12 ps
   * - no skew on purpose
     - release build 11
     - 26 um
     - 11 ps

Turning off the tree's wait for a later tree, or letting the tree wait for
other trees alone and not for late inputs, left the core tree as it was. Building the tree without the tiles' pins and joining them after it
spread the neighbours over 98 ps, and a root buffer placed at the pin before
the tree, with the tree built behind it, gave slews of 2.1 ns. A tree with no skew on purpose, which repair also
leaves alone, rooted the
tree near the pin on both placements and, on release build 11's placement,
brought the tree's latency from 262 to 534 ps down to 156 to 353 ps.

Fix
---

- The engine's tree is built with no skew on purpose. A root that still stands
  more than 20 um from the clock pin is moved beside it before the tiles are
  aligned.
- After the tree, every tile whose registers lie more than 5 ps from the
  mean arrival of the top's registers that launch into its data inputs or
  capture its data outputs is fed through one delay buffer from the nearest
  net of the ungated tree that arrives 8 to 60 ps before the pin should
  (the five nearest are tried), the buffer's cell picked by the timer. A
  tile's registers are its clock pin's arrival plus the insertion delay
  that its slow view gives at the pin's slew. The two middle tiles, whose
  data pins meet only other tiles, are held to the top's core mean.
- The views of both levels time the inputs of one cell that carry one
  signal one by one.
- The ECO stage also reads the tile scan ends' tighter budgets, which stood
  in the flow SDC alone.

The last item came from the third build below. With the tiles aligned,
detailed routing slowed two chain ends from tiles of the south row to the
north edge by about 30 ps after the route stage's last repair (flow setup
-27.3 ps at ``scan_out[122]``), the ECO stage saw 32 ps of slack under the
functional constraints, and flat timing read::

  u_tile_3_0  scan_out      out     700.1     700 func SS         91.4    -25 func FF     FAIL
  u_tile_3_1  scan_out      out     708.0     700 func SS         59.7    -25 func FF     FAIL

Builds
------

Each build ran from synthesis to GDS (``make gds-engine``, 8 threads) and
then ``make flat-timing`` and ``make view-agreement``. Runs 64 to 67 are in
the runs table.

.. list-table::
   :header-rows: 1

   * - run
     - build
     - tile means at SS (flat)
     - tile budget rows met
     - view agreement
   * - 62
     - release build 11
     - 435.0 to 451.3 ps
     - 83 of 88
     - 7.5 ps
   * - 64
     - views one by one, release build 11's tile and tree stage
     - 361.1 to 406.7 ps
     - 84 of 88 (three ``scan_out``, ``act_in`` hold of ``u_tile_3_0``)
     - passed
   * - 65
     - run 63's tile, tiles aligned with their neighbours, bound 20 ps
     - 435.3 to 489.9 ps
     - 87 of 88 (``psum_out`` hold of ``u_tile_3_0``, -30.3 ps)
     - 1.4 ps
   * - 66
     - as 65, no skew on purpose
     - 350.9 to 369.3 ps
     - 86 of 88 (``scan_out`` of ``u_tile_3_0`` and ``u_tile_3_1``)
     - 1.9 ps
   * - 67
     - as 66, ECO stage holds the scan ends
     - 351.0 to 369.3 ps
     - 88 of 88
     - 2.0 ps

Run 67's flat timing ends::

  PASS flat_timing: every session meets setup and hold, and every instance its tile budgets

Its closest rows are the setup of ``psum_out`` of ``u_tile_3_1`` (696.6 of
715 ps) and the hold of ``psum_out`` of ``u_tile_3_0`` (-11.5 against
-25 ps); release build 10 met every row with 2.0 ps to spare. Flat setup is
+21.2 ps (SS) and hold +5.2 ps (FF) in every mode. Its tree stage found
the root 3.5 um from the pin, moved no clock gate, and fed six tiles
through a delay buffer; five of them came within 5 ps of their reference
and ``u_tile_3_0`` within 9.9 ps (its registers after the reference).

What was not checked
--------------------

Runs 64 to 67 ran no sign-off. Their power, drop and thermal estimate, and
sign-off's port register and slew checks, come from the release build of
this layout. The tree stage's rules were tried on the two placements above
only, and the tile alignment reached within 5 ps for all but one or two
tiles on each, which the rule allows to stand (the best chain is kept).
