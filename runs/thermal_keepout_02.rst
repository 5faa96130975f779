Keep-out over the sustained layer
=================================

Every tile has a 10 x 10 um keep-out for the chip's thermal and process
monitor, at one place in the tile's frame. This run moves it to the place
that the thermal search gives over sign-off's power of the sustained dense
layer, routes the tile with it, and reads the thermal check on that tile.

Cause
-----

The keep-out was placed on sign-off's power averaged over the whole workload
run (run record "Thermal keep-out"), in which the array is busy in about
1,240 of 2,352 cycles. Sign-off now takes power from 762 to 1814 ns, the
sustained dense layer in which every cell is busy (run record "Channels at
most 10 um, and power over the sustained layer"). The tile then draws
11.18 mW instead of 6.44 mW, and the hottest spot at 100 um moves east in
``u_tile_2_0``. Release build 11 (run 62) missed there::

  present  keep-out (53.460, 14.850) to (63.504, 25.110) um, centre (58.482, 19.980) um in the tile's frame; distance to its edge 25 um: 14.0, 50 um: 18.9, 100 um: 24.0; worst 24.0 um
  best     keep-out (57.888, 20.250) to (67.932, 30.510) um, centre (62.910, 25.380) um in the tile's frame; distance to its edge 25 um: 18.6, 50 um: 14.7, 100 um: 18.6; worst 18.6 um
  MISS 100 um: the nearest keep-out, in u_tile_2_0, lies 24.0 um from it (at most 20 um)

Run 61 had moved the keep-out to (62.91, 26.46) um, the search's place on
run 59's layouts, which is four rows north of the place above, and was read
over its own engine. Its miss at 25 um came from that engine and not from
the tile. Read over the engine of run 62, the tile of run 61 passes at 17.7,
15.1 and 18.5 um, and its spots lie within 1 um of those of run 62's tile.
Read over run 61's own engine, the spot at 25 um lies in ``u_tile_3_1``
instead of ``u_tile_3_0``, 23.3 um from the keep-out.

Method
------

The engine was held at release build 11's final DEF and sign-off power.
For each place the floorplan's ``keepout_x`` and ``keepout_y`` and the
floorplan check's ``KEEPOUT_CENTRE`` were set, and the tile was built with
``make gds-tile THREADS=8``, as the release build is. Sign-off's power check
alone gave the tile's power (``signoff run signoff/tile.toml --only power``),
and ``checks/thermal.py`` ran with the options of ``make thermal`` and
``--search``. The search's new option ``--search-tile DEF POWER`` scores
every place over other tile maps as well, each over the same engine cells,
and leaves the verdict to the tile given by ``--tile-def``.

Attempts
--------

Attempt A moves the keep-out to the search's best place on the latest map
and builds again. Its first round put the centre at (62.91, 25.38) um, the
box from (57.888, 20.250) to (67.932, 30.510) um. The tile built from
floorplan to GDS in 78 s and sign-off's power check took 252 s. The search
over the new tile's map returns the same place, so the iteration stops at a
fixed point after one round, and the check passes.

Attempt B scores one place over every tile map seen so far. Over the maps of
run 62, run 61 and run 63, each over run 62's engine, the search returns the
same place as A, with a worst distance of 18.6 um over the three maps and
lengths. No second build was needed, and no further idea was tried.

.. list-table:: Distance from the hottest spot to the nearest keep-out's edge, over the engine of run 62
   :header-rows: 1

   * - tile map
     - keep-out centre (um)
     - 25 um
     - 50 um
     - 100 um
     - worst
     - search's best on that map
   * - run 62, release build 11
     - (58.48, 19.98)
     - 14.0
     - 18.9
     - 24.0
     - 24.0
     - (62.91, 25.38), 18.6 um
   * - run 61
     - (62.91, 26.46)
     - 17.7
     - 15.1
     - 18.5
     - 18.5
     - (63.45, 25.11), 18.1 um
   * - run 63, attempt A
     - (62.91, 25.38)
     - 17.6
     - 14.8
     - 18.6
     - 18.6
     - (62.91, 25.38), 18.6 um
   * - runs 61, 62 and 63, attempt B
     - (62.91, 25.38)
     - 18.6 at most
     - 14.8 at most
     - 18.6 at most
     - 18.6
     - (62.91, 25.38), 18.6 um

The check on run 63's tile, from ``make thermal`` with its sign-off folders
pointed at this power run and release build 11's engine run::

  Power: 11.00 mW in each of 8 tiles, 24.91 mW in the engine's own cells, 112.9 mW in all
  ok   25 um: the nearest keep-out, in u_tile_3_0, lies 17.6 um from it (at most 20 um)
  ok   50 um: the nearest keep-out, in u_tile_2_0, lies 14.8 um from it (at most 20 um)
  ok   100 um: the nearest keep-out, in u_tile_2_0, lies 18.6 um from it (at most 20 um)
  PASS thermal: at each of the 3 spreading lengths the nearest keep-out lies within 20 um of the hottest spot

The keep-out lies 12.7 um from the tile's north edge, so it covers no pin.
The floorplan check (``make check-floorplan-tile``) passes on the placed
tile, and its two fault cases fail for their planted reasons::

  ok   settings keep-out 10.044 x 10.260 um at 62.910 25.380
  ok   layout keep-out 10.044 x 10.260 um at 62.910 25.380
  ok   no cell inside the keep-out
  ok   rows cut at the keep-out's edges

Both thermal fault targets fail as planted. ``make thermal-fault`` misses at
all three lengths (58.1, 55.5 and 40.5 um), and ``make
thermal-fault-keepout`` misses at 25 um only (36.5 um).

The engine's share of the spot at 25 um
---------------------------------------

At 25 um the map has two peaks of nearly the same height, one over
``u_tile_3_0`` and one over ``u_tile_3_1``, both within (35 to 42, 16 to 19) um
in the tile's frame. The engine's own cells decide which one is the hottest:

.. list-table:: Peaks at 25 um with run 63's tile
   :header-rows: 1

   * - engine
     - peak over ``u_tile_3_0``
     - peak over ``u_tile_3_1``
     - engine's own power in a 50 um square around the ``u_tile_3_1`` peak
   * - run 62, release build 11
     - 100%
     - 99.56%
     - 1.82 mW
   * - run 61
     - 99.65%
     - 100%
     - 1.95 mW

Run 61's engine was built with the clock tree script before commit
``c77ae9f`` and with run 61's tile views. Over it no place passes. The spot
at 25 um in ``u_tile_3_1`` lies 51 um west of the spot at 100 um in the
tile's frame, so a keep-out 10 um wide between them is at least 20.4 um from
one of them:

.. list-table:: Run 63's tile over run 61's engine
   :header-rows: 1

   * - keep-out centre (um)
     - 25 um
     - 50 um
     - 100 um
     - worst
   * - (62.91, 25.38)
     - 22.8
     - 15.5
     - 18.6
     - 22.8
   * - (61.02, 23.76), the search's best
     - 20.7
     - 17.4
     - 20.7
     - 20.7

Tile timing
-----------

Run 63 is the tile with the new place, timed by the flow's final stage and
its sign-off modes (``make modes-tile``).

.. list-table::
   :header-rows: 1

   * - figure
     - run 62, release build 11
     - run 63, new place
   * - setup slack, func mode, SS
     - +4.1 ps
     - +9.0 ps
   * - hold slack, func mode, FF
     - +8.7 ps
     - +8.8 ps
   * - setup slack, flow SDC, SS
     - +4.1 ps
     - +6.1 ps
   * - hold slack, flow SDC, FF
     - +1.8 ps
     - +3.7 ps
   * - tile power, sign-off, sustained layer
     - 11.18 mW
     - 11.00 mW
   * - cells without taps and fill
     - 15,844, 2,402.9 um²
     - 15,676, 2,392.7 um²
   * - taps
     - 618
     - 598
   * - router violations, overflow, antenna nets
     - 0, 0, 0
     - 0, 0, 0

What was not checked
--------------------

The engine was held at release build 11's layout and power. The engine has
not been built with run 63's tile, and its own cells decide at 25 um which
tile holds the spot, with 0.44% between the two peaks on release build 11's
engine. The final sign-off run of both levels must confirm the check, and
where the spot at 25 um moves into ``u_tile_3_1`` no keep-out place passes.

Of sign-off's checks only power ran on the tile. Its timing, DRC, LVS, drop,
equivalence and gate-level checks, its views and flat timing were not run.
The pictures of the heat map and of the tile with its keep-out, and the free
tracks over the keep-outs in the engine's abstract, still come from the
layouts of the release builds that they name.
