Deskew under the keep-out
=========================

Release build 12 (run 68) fails the thermal estimate: at 25 um of spreading
the hottest spot lies over ``u_tile_3_1``, 23.0 um from the nearest
keep-out (20 um allowed), and over that build's power map no place of the
keep-out passes (run record "Keep-out against its own hole"). This record
changes the engine's power map through where the engine's own cells stand,
on one new engine layout (run 69), and tries the keep-out at the search's
place on that layout (run 70, not kept).

Cause
-----

The south band was one placement region for ``u_column_deskew`` and
``u_psum_egress``. Placement spread its cells evenly along the band at about
60% fill, and release build 12's sign-off power gives 0.53 to 0.83 mW in
every 10 um strip of it from x = 0 to 220 um. With the tiles' own power even
over their width within 5%, the spot at 25 um fell where these small
differences put it: over the west half of a south tile, at (35.5, 15.1) um in
the tile's frame, while the spots at 50 and 100 um lie near the power's
centre, at (84.4, 18.2) and (87.4, 32.2) um in ``u_tile_2_0``'s frame. No
place lies within 20 um of both (run record "Keep-out against its own
hole").

The deskew holds column c of the bottom tiles for 19 − c cycles, so the
west tile column's ten columns hold 3,480 of its 4,560 registers, and the
deskew gives 8.8 of the band's 14.6 mW. Where that power stands is a choice
of the layout.

Fix
---

The engine's floorplan cuts the south band in three regions along x
(``flow/engine/floorplan.tcl``):

* ``south_middle``, from 40 to 160 um, holds the deskew of columns 0 to 9,
  under ``u_tile_3_0``'s keep-out (x = 82.9 to 93.0 um in the engine);
* ``south_west``, from the core's edge to 39.46 um, holds the egress's
  handshake and credit registers beside ``psum_valid`` and ``psum_credit``;
* ``south``, from 160.54 um to the core's east edge, holds the rest of the
  deskew and of the egress.

Each egress data register then joins the region of the gate that drives its
pin (new procedure ``assign_port_registers`` in ``flow/engine/regions.tcl``,
332 registers moved), so that every ``psum_data`` register stays over its
pin. The bounds 40 and 160 um were chosen on a development model that moved
the deskew's cells in a copy of release build 12's DEF and read the thermal
estimate over it; the model is not in the tree, and its figures are not
quoted here. The tile is unchanged.

Run 69: the engine with the new south band
------------------------------------------

The engine was built with ``make gds-engine THREADS=8`` over release build
12's tile (its final DEF is byte-identical to that tile's in this build).
Fill after the tree stage: ``south_middle`` 77.9% (8,435 cells), ``south``
49.0%, ``south_west`` 3.7%. Detailed routing ended with no violation. Sign-off's
power check alone (``signoff run signoff/engine.toml --only power``) gave
24.76 mW for the engine's own cells, 0.73 to 1.03 mW in every 10 um strip
of the band from 40 to 160 um, 0.00 to 0.18 mW west of it and 0.52 to 0.70 mW
east of it.

The thermal estimate with the options of ``make thermal`` over that power
and the tile power of release build 12::

  length (um)  hottest spot (um)          in  tile frame (um)   W/cm2
           25       (77.5, 30.5)  u_tile_3_0     (52.4, 11.1)   266.1
           50      (107.5, 82.5)  u_tile_2_0     (82.4, 11.2)   210.7
          100     (111.5, 103.5)  u_tile_2_0     (86.4, 32.2)   122.4
    present  keep-out (57.888, 20.250) to (67.932, 30.510) um, ...; distance to its edge 25 um: 10.7, 50 um: 17.1, 100 um: 18.6; worst 18.6 um
    best     keep-out (64.314, 16.740) to (74.358, 27.000) um, ...; distance to its edge 25 um: 13.2, 50 um: 9.8, 100 um: 13.2; worst 13.2 um
  PASS thermal: at each of the 3 spreading lengths the nearest keep-out lies within 20 um of the hottest spot

The spot at 25 um now lies beside ``u_tile_3_0``'s keep-out, west of its
hole and above the band's middle part; the deskew gives 66% of the engine's
own power weighted at that spot. The spots at 50 and 100 um moved by at
most 8 um. ``make flat-timing`` on run 69 passes: setup +21.2 ps (SS), hold
+7.6 ps (FF), every mode, all 88 tile budget rows. Its closest row is the
hold of ``u_tile_3_0``'s ``psum_out`` (-23.4 against -25 ps; -11.5 ps in
release build 12), whose first deskew registers now stand in the dense middle
part. The next are the hold of ``u_tile_3_1``'s ``psum_out`` (-18.6 ps) and
the setup of ``u_tile_3_0``'s ``psum_in`` (194.8 of 210 ps).

Run 70: the keep-out at the search's place (trial, not kept)
------------------------------------------------------------

The search's best place on run 69 leaves 6.8 um more of the tolerance at
its worst length than the present place. The tile was built with its
keep-out centred there, at (69.336, 21.870) um, its views were written, and
the engine was synthesized and laid out again against them with the same
south band. Over the power of that tile (10.89 mW) and engine (24.65 mW)
the estimate passes at 14.1, 11.8 and 13.7 um, and the present place is
within 0.8 um of the search's best there. But ``make flat-timing`` misses
four tile budget rows, while setup (+13.7 ps) and hold (+5.7 ps) are met:

==============  =========  ==========  ======
instance        interface  late (ps)   budget
==============  =========  ==========  ======
``u_tile_0_1``  scan_out   705.0       700
``u_tile_1_1``  scan_out   701.0       700
``u_tile_2_1``  scan_out   707.2       700
``u_tile_1_1``  act_in     217.3       210
==============  =========  ==========  ======

The engine of run 70 is a new layout from synthesis on: flat timing puts
its tiles' registers at 305.0 to 366.6 ps at SS against the top's 315.8 ps
(run 69: 318.2 to 351.3 against 322.9 ps), and the flow's own timing of the
tile scan ends, 40 and 60 ps tighter than the budgets, did not see these
misses. Their cause was not traced further. The keep-out therefore stays at
(62.91, 25.38) um, where run 69 passes every check that ran on it.

What was not checked
--------------------

Runs 69 and 70 ran sign-off's power check alone and the project's flat
timing and thermal estimate; the whole sign-off of run 69's layout is the
release build that follows (run record "Release build 13"). The model that
chose the band's bounds placed cells evenly in boxes and was used only to
pick the bounds. The present keep-out leaves 1.4 um of the tolerance at
100 um and 2.9 um at 50 um on run 69.
