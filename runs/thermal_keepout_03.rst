Keep-out against its own hole
=============================

Release build 12 (run 68) misses the thermal check at 25 um of spreading:
the hottest spot lies over ``u_tile_3_1``, 23.0 um from the nearest
keep-out's edge, and the check's search over that build's power map finds
no place of the keep-out within 20 um at all three lengths (21.2 um at
best). That search holds the power map as it is. A keep-out holds no cells,
so it is a cold hole in every tile, and moving it moves the hole and the
cells around it. This record finds where the spots come from and asks
whether any place passes once the hole moves with the place. It is an
analysis over the layouts and power of release build 12; no layout was
built.

Where the power lies
--------------------

From ``checks/thermal.py --shares`` over release build 12's final DEFs and
sign-off power files (all options of ``make thermal`` besides)::

  Tile power in strips 10 um wide from the west edge (mW): 1.25 1.27 1.23 1.26 1.26 1.26 0.93 1.29 1.17 0.08
  Engine's own cells weighted by the 25 um Gaussian at (162.5, 34.5) um: 2.767 mW in all; u_column_deskew 55%, other cells 38%, u_psum_egress 6%, u_tile_3_1_clock_delay_14 0%

The tile's power is even over its width within 5%, except the strip that
holds the keep-out (60 to 70 um) with 26% less; the last strip is 2 um wide.
No part of the tile is hot enough to hold the spot by itself, so at 25 um
the peak lies where the bands add to the tiles. The south band holds the
column deskew, which gives 55% of the engine's own power near the spot at
25 um (the other cells are clock and repair buffers outside the named
modules), so the south row's tiles are the hottest, in their west halves
away from the hole. At 50 and 100 um the peak follows the power's centre,
pulled south-west from the array's middle by the west and south bands.

The spots lie far apart in the tile's frame. The spot at 25 um is at
(35.5, 15.1) um in ``u_tile_3_1``. The spot at 100 um is at (87.4, 32.2) um
in the frame of ``u_tile_2_0``, 54.6 um from it, and at (-14.5, 32.2) um in
the frame of ``u_tile_2_1``, 52.8 um from it but 14.5 um west of that tile,
outside the area where the keep-out may stand (at least 5 um inside the
tile's edges).

Method
------

``checks/thermal.py`` got the development option ``--search-moved``. For
each place on a 1 um grid at least 5 um inside the tile's edges (1,656
places), it fills the present keep-out with points at the tile's mean
density, takes out the cells and points inside the new box, scales the
rest to the tile's power, gives every tile copy that map over the engine's
own cells as they are, and finds the spots and distances again. Command,
with the inputs of release build 12 and the options of ``make thermal``::

  checks/thermal.py ... --search --shares --search-moved --moved-step-um 1

It ran in about 17 minutes. At the present place, which is off the 1 um
grid, the same model returns the real map's spots and distances (23.0, 16.6
and 19.6 um). A first version
left the fill points inside the new box; near the present place it moved
the spot at 25 um 3 um east of the real map's and scored one place at
19.9 um. The points are now taken out, and the figures below are from the
corrected version.

Result
------

::

  Search with the hole moved: 1656 places on a 1 um grid, at least 5 um inside the tile's edges, each over its own modelled tile map
    centre (61.022, 26.130) um: distance to its edge 25 um: 21.4, 50 um: 18.6, 100 um: 21.4; worst 21.4 um; spots (162.5, 34.5), (109.5, 89.5), (112.5, 103.5)
    centre (60.022, 29.130) um: distance to its edge 25 um: 21.5, 50 um: 20.2, 100 um: 21.4; worst 21.5 um; spots (162.5, 34.5), (109.5, 89.5), (111.5, 103.5)
    centre (61.022, 25.130) um: distance to its edge 25 um: 21.1, 50 um: 18.5, 100 um: 21.5; worst 21.5 um; spots (162.5, 34.5), (109.5, 89.5), (112.5, 103.5)
    centre (62.022, 21.130) um: distance to its edge 25 um: 21.5, 50 um: 17.4, 100 um: 21.3; worst 21.5 um; spots (162.5, 35.5), (109.5, 89.5), (112.5, 103.5)
    centre (62.022, 20.130) um: distance to its edge 25 um: 21.5, 50 um: 17.4, 100 um: 21.6; worst 21.6 um; spots (162.5, 35.5), (109.5, 89.5), (112.5, 103.5)
    0 of 1656 places lie within 20 um at every length

No place passes when the hole moves with it. The best places lie within
2 um of the present one, and their spots are those of the map as it is:
for these five places the hole moves the spots by at most 1 um, because the
spot at 25 um is held by the south band and those at 50 and 100 um by the
power's centre. The
best figure, 21.4 um, agrees with the 21.2 um of the search over the map as
it is on the finer site and row grid.

Decision
--------

The keep-out stays at (62.91, 25.38) um. Over release build 12's engine no
place of one 10 um keep-out in every tile comes within 20 um of the hottest
spot at 25, 50 and 100 um, with or without the hole moved. This is the third
attempt after run 61 (the search's place on an earlier map, 23.3 um at
25 um) and run 63 (the fixed point of the search, over three tile maps,
which passed over release build 11's engine and gave 23.0 um on release
build 12). The miss stays in the open items with its best figure, 21.2 um.
It would pass only with a different power map of the engine, where the
spots at 25 and 100 um lie closer in the tile's frame; the bands and the
tiles' power are set by the design's function, and none of them is changed
for the estimate.

The tile's own drop beside the keep-out
---------------------------------------

Release build 12's tile sign-off gives its worst drop, 0.207% on VDD and
0.246% on VSS (limit 0.5%), at ``clkbuf_leaf_2_clk``, a clock leaf buffer at
(57.29, 27.81) um, 0.6 um west of the keep-out. The rows that the keep-out
touches are cut at its edges, and no via stack from the rails up to the M5
straps stands over the keep-out, since M1 to M4 are blocked there. The
buffer's rails therefore end in a stub fed from the west only: in the tile's
final DEF the nearest stacks stand at 56.143 um (VDD rail) and 55.951 um
(VSS rail), 1.2 and 1.3 um from the buffer, and the next ones east are at
69.619 and 69.427 um, beyond the keep-out, so the current of the buffer and
of its neighbours on the stub comes through one stack. Release build 11's
keep-out stood 4.4 um further west and 5.4 um further south, with a worst
drop of 0.132% and 0.122%; which cells stood at its edges then was not
read.

What was not checked
--------------------

The model keeps the engine's own cells where they are and spreads the
power that a place displaces over the tile by scaling, not by placing the
tile again; a rebuilt tile changes its views, and with them the engine's
layout and power. Places were tried on a 1 um grid, not on every site and
row. The drop figures above are read from release build 12's sign-off
files and DEF; no grid change was tried, since the drop is within its limit.
