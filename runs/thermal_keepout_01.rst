Thermal keep-out
================

Every tile has a 10 x 10 um keep-out for the chip's thermal and process
monitor, at one place in the tile's frame. This run moves it from the place
chosen before the thermal estimate to the place that the estimate gives, and
routes the tile with it.

Cause
-----

The former keep-out sat one cell in from the tile's south-east corner, from
(76.950, 6.210) to (86.994, 16.470) um. The thermal estimate had been made at
one spreading length, 50 um, where the hottest spot lies 20.8 um from the
centre of ``u_tile_2_0``'s keep-out. The spreading length is a chosen setting,
and at 25 um the spot moves to ``u_tile_3_0``, near the south band, 39.5 um
from the nearest keep-out's edge. At 100 um it moves towards the array's
centre. No 10 um keep-out can hold all three spots, since those at 25 and
100 um lie 46 um apart in the tile's frame.

Fix
---

``checks/thermal.py`` now makes the estimate at 25, 50 and 100 um and measures
from the spot to the edge of the nearest keep-out. With ``--search`` it tries
every place of the keep-out on the site and row grid, at least 5 um inside
the tile's edges, over the power map of the last sign-off runs of both levels,
and keeps the place with the smallest worst distance over the three lengths.
On the former tile it printed::

  present  keep-out (76.950, 6.210) to (86.994, 16.470) um, centre (81.972, 11.340) um in the tile's frame; distance to its edge 25 um: 39.5, 50 um: 13.9, 100 um: 13.6; worst 39.5 um
  best     keep-out (53.460, 14.850) to (63.504, 25.110) um, centre (58.482, 19.980) um in the tile's frame; distance to its edge 25 um: 16.7, 50 um: 14.8, 100 um: 16.7; worst 16.7 um

The tile's floorplan now centres the keep-out at (58.48, 19.98) um and snaps
it outwards to the same 186 sites by 38 rows. It lies 14.9 um from the south
edge and farther from the others, clear of every pin, and the M5 and M6 straps
cross it as before. The thermal check passes when the nearest keep-out lies
within 20 um of the spot at each length, and the floorplan check holds the
keep-out to the new centre and its rows to its edges.

The tile was built from synthesis to GDS with the new place
(``make gds-tile``, 4 threads, in a build folder of its own, from a clean
checkout of commit ``df3ea6e`` with the floorplan change), and sign-off's
timing and power checks ran on it (``signoff run signoff/tile.toml --only
timing,power``). ``make thermal`` then read that tile, its new power file,
and the engine's final DEF and power from the engine's whole sign-off run:

.. list-table::
   :header-rows: 1

   * - spreading length
     - hottest spot before (um)
     - distance to edge / centre before (um)
     - hottest spot after (um)
     - distance to edge / centre after (um)
   * - 25 um
     - (62.5, 29.5), ``u_tile_3_0``
     - 39.5 / 44.5
     - (62.5, 28.5), ``u_tile_3_0``
     - 17.0 / 23.7
   * - 50 um
     - (89.5, 73.5), ``u_tile_2_0``
     - 13.9 / 20.8
     - (92.5, 72.5), channel under ``u_tile_2_0``
     - 16.3 / 22.8
   * - 100 um
     - (104.5, 103.5), ``u_tile_2_0``
     - 13.6 / 18.9
     - (105.5, 103.5), ``u_tile_2_0``
     - 17.6 / 24.2

The estimated level at the nearest keep-out's centre went from 89.8%, 98.8%
and 99.0% of the peak to 93.7%, 99.0% and 98.2%. The spots moved by 3.2 um at
most, because the cells that the keep-out displaced now sit around it. A new
search over the routed tile's map gives a worst distance of 17.3 um at a place
1.0 um away, so the place stands. The check's last lines::

  ok   25 um: the nearest keep-out, in u_tile_3_0, lies 17.0 um from it (at most 20 um)
  ok   50 um: the nearest keep-out, in u_tile_2_0, lies 16.3 um from it (at most 20 um)
  ok   100 um: the nearest keep-out, in u_tile_2_0, lies 17.6 um from it (at most 20 um)
  PASS thermal: at each of the 3 spreading lengths the nearest keep-out lies within 20 um of the hottest spot

The tile with the new place is run 13 of the runs table.

.. list-table::
   :header-rows: 1

   * - figure
     - run 7, former place
     - run 13, new place
   * - setup slack, flow SDC, SS
     - +9.8 ps
     - +9.5 ps
   * - hold slack, flow SDC, FF
     - +6.5 ps
     - +6.1 ps
   * - setup slack, sign-off, func, SS
     - +15.5 ps
     - +13.9 ps
   * - hold slack, sign-off, func, FF
     - +6.5 ps
     - +6.0 ps
   * - tile power, sign-off workload
     - 6.19 mW
     - 6.23 mW
   * - cells without taps and fill
     - 15,079, 2,330.8 um²
     - 15,112, 2,338.2 um²
   * - router violations, overflow
     - 0, 0
     - 0, 0

Both fault targets fail as planted. ``make thermal-fault`` (hot north-west
band) misses at all three lengths, 56.1, 52.0 and 33.8 um from the nearest
keep-out. ``make thermal-fault-keepout`` (the new tile with its keep-out moved
back to the former place) misses at 25 um only, 39.5 um away. The floorplan
check passes on the placed tile with the new place, its two fault cases fail
for their planted reasons, and its new row check failed as it should on the
placed tile with one row stretched across the keep-out.

The pictures in the specification come from this run:
``make doc/engine_heat_map.png`` and ``make doc/tile_layout_keepout.png``.

What was not checked
--------------------

Only sign-off's timing and power checks ran on the new tile. Its DRC, LVS,
drop, equivalence and gate-level checks and its whole run are still to be
made, and the engine has not been built with it. The tile's outline and pins
are unchanged, so the engine's floorplan stands, but its views and the flat
timing across the levels come from the former tile until it is rebuilt.

The estimate places the peak, not a temperature, and the spreading lengths
are settings. ``make thermal-placed``, which leaves the bands out, misses at
50 and 100 um (38.1 um), because without the bands the spot moves to the
array's centre. It is a development target and was not used for the place.
