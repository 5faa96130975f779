Hierarchical and flat timing
============================

The engine is signed off with its eight tiles read by their timing views, and
flat timing reads the same layout with both netlists and both SPEF files. On
the layout of run 11 the two disagreed: the engine's run by the views read
+13.0 ps of setup (func, SS) and +6.2 ps of hold (func, FF), flat timing
-38.5 ps and -17.5 ps, and 21 of the 88 tile budget rows failed. This record
gives the causes, what was changed at each, and the state that
``make signoff`` then built.

Causes
------

The tile's views were optimistic. ``flow/views/views.tcl`` wrote each view
from the extractor's own annotation in the session. Timed that way, the
tile's clock root saw 13.7 fF, against 39.8 fF with the same extraction
written to SPEF and read back, and the clock-to-output arc of
``scan_out[15]`` came out at about 257 ps where the tile's own path takes
317 ps (CK to QN 103.5 ps, port buffer 38.2 ps, the rest its clock tree).
The same 50 to 60 ps went missing from every arc that starts in the tile's
tree, and the views' hold constraints were as much too low. The engine's
tree builder balances the tiles by the insertion that their views give, so
it clocked the tiles late as well.

The engine's extraction counted no via resistance. The technology LEF gives
none, and sign-off's extraction sets one per cut. The AXI tree's latency read
269 ps in the flow's SPEF and 307 ps in sign-off's.

Flat timing counted the engine's port budgets from another reference. Read
flat, the mean clock arrival that ``at_mean_arrival`` takes includes the
2,681 registers of each tile, which the engine's run with its tiles by their
views never sees.

Every scan chain end was timed against both clocks. The core chains had also
been timed against the AXI tree, which ends about 100 ps before the core
tree's mean, for a path that no mode has.

The flow's constraints differed from sign-off's modes. ``test_mode`` was left
free and timed as an at-speed input, so the flow reported -537.6 ps on paths
that no mode has. The AXI outputs missed hold by 30 ps in shift at FF, which
the flow never timed. And with ``scan_en`` free, the flow read a partial-sum
adder of the tile 30 ps faster than the functional mode does with
``scan_en`` held at 0 (+2.1 ps against -21.6 ps).

Changes
-------

- ``extract_wires`` (``flow/common/parasitics.tcl``) sets each via layer's
  resistance from the kit's RC settings, writes the SPEF and reads it back.
  The views, the route, ECO and finish stages use it.
- The engine's constraints count port budgets from ``port_reference``,
  which flat timing defines to take the top's registers only, and time each
  chain end against its own chain's tree.
- The flow's constraints time ``test_mode`` against the shift clock, as
  ``scan_en``, and every port against the shift clock too, with the shift
  mode's budgets. The ECO stage repairs with the functional mode's
  constraints, as sign-off reads them.
- The tile's hold budgets carry the skew between instances (inputs -10 ps,
  outputs -25 ps, in every mode), and its reset, shift-pulse and weight
  inputs get 600 ps (Engine specification, section Timing budgets).
- The flow times the engine's scan ends 40 ps beyond their budget, so that
  each tile's wire to the north edge stays within the tile's own budget.
- A scripted ECO stage runs after routing at each level.
- The top's scan ends moved over the west tile column and the east tiles'
  just east of the clock, where the engine's routing had started to overflow.

Two placements of the north band were tried and dropped. As fences of 16
rows over each tile column, and as cells moved into the rows right above
the pins after global placement (also with eight rows left free), the bias
and weight registers left the router with up to 80,000 violations where the
tiles' 320 north pins leave them, and the router stopped with thousands of
shorts. The registers stay where the placer puts them in the north band.

Listed paths, before and after
------------------------------

``make view-agreement`` times twelve paths across the level boundary in every
mode at SS and FF with the tiles by their views and with the tiles read flat.
Before, on the layout of run 11, the worst setup path of flat timing ran from
a flop of ``u_tile_3_0`` to ``scan_out[129]``:

============================  ================  ============
path (func, SS)               engine run,        flat timing
                              tiles by views
============================  ================  ============
u_tile_3_0 to scan_out[129]   +71.4 ps          -21.6 ps
worst setup, whole engine     +13.0 ps          -38.5 ps
worst hold (func, FF)         +6.2 ps           -17.5 ps
============================  ================  ============

After the changes to the views, the reference and the scan ends, the same
comparison on the engine built from commit ``69284d0`` (``make gds-engine``,
8 threads, then ``make flat-timing view-agreement``) agreed within 1.9 ps on
every listed path in every mode at both corners, against a tolerance of 5 ps.
Excerpt of ``make view-agreement`` (func)::

  path                  mode  corner setup views   flat  diff hold views   flat  diff
  scan_out_ports        func  SS            -5.6   -4.8  +0.8      144.6  144.6  +0.0
  psum_in_u_tile_0_0    func  SS            45.4   45.4  -0.1      118.5  118.7  +0.2
  psum_out_u_tile_3_1   func  SS           112.7  114.6  +1.9       67.7   67.3  -0.4
  scan_in_u_tile_0_0    func  FF           290.2  289.9  -0.3       15.4   15.7  +0.3
  act_3_0_to_3_1        func  FF           693.3  693.4  +0.1       85.5   85.8  +0.3
  largest difference 1.9 ps, tolerance 5.0 ps
  PASS view_agreement: view-based and flat timing agree on every listed path

================================  =============  =============
engine, func                      before         after
                                  (run 11)       (69284d0)
================================  =============  =============
listed path, largest difference   93 ps          1.9 ps
flat setup, SS                    -38.5 ps       -4.8 ps
flat hold, FF                     -17.5 ps       +8.3 ps
flat hold, shift FF               -15.6 ps       +6.0 ps
tile budget rows missed           21 of 88       16 of 88
================================  =============  =============

The views now agree with flat timing. What flat timing still finds, the
engine's own run finds too: -5.6 ps on a tile's scan output at SS.

The engine of the release build, after its ECO stage (run record "Release
build"), gave the same picture: the listed paths agreed within 1.2 ps, and
flat timing read -1.1 ps of setup at SS on one path from a bias register
into ``u_tile_0_0``, +5.3 ps of hold in func at FF, and -8.8 ps of hold in
shift at FF on ``scan_out[221]``, the end of the AXI domain's chain. The flow
times the AXI outputs against the shift clock but not that chain end, whose
register sits on the early AXI tree. 11 of the 88 budget rows missed.

What stays open
---------------

On the engine of commit ``69284d0`` the budget rows that still missed fell
into three groups, all on the engine's side of the boundary. On the release
build 11 rows miss: the north tiles' ``psum_in`` (508 and 310 ps against
210), the scan ends of five tiles (``scan_out`` up to 743 ps against 700,
``scan_in`` up to 678 ps against 660) and ``u_tile_1_0``'s ``act_in``
(218 ps).

- The engine's tree clocks ``u_tile_0_0`` 40 to 50 ps later than the other
  tiles (373 ps at SS against 311 to 331 ps), and the rows around it follow:
  its ``psum_out`` and ``act_in``, and the ``act_in`` of ``u_tile_0_1``.
- The bias registers of the north tiles stand where the placer puts them in
  the north band, and their ``psum_in`` arrives up to 288 ps (``u_tile_0_0``)
  and 322 ps (``u_tile_0_1``) after the tile's mean arrival, against 210 ps.
  Both ways of moving them tried here overflowed the router.
- The east tiles' scan outputs reach the north edge with 8 to 40 ps more than
  the 218 ps of wire that their budget leaves. The 40 ps flow margin tried on
  the scan ends did not bring them within it (708 ps against 700 ps) and made
  the routing worse.

The layouts of this closure also ran close to the router's limit where the
channel between the tile columns meets the north band: global routing after
repair overflowed there by 169 to 3,000 track crossings, and runs differing
only in constraints either routed clean in 3 minutes or left the router with
thousands of violations. Moving the scan ends, a soft placement blockage at
the channel's mouth and fences for the north band's registers were tried;
none of them removed it.

The ECO stage
-------------

The stage reads the routed database, extracts it, and repairs only where a
corner misses (the tile: setup, or hold under 4 ps). It then places the new
and resized cells with every other cell locked, routes their nets again and
extracts once more. On the tile of commit ``a7d933b`` it turned -5.0 ps of
setup at SS into +0.3 ps with 157 hold buffers and 91 resized cells, and on
the engine of commit ``6c15bd6`` -2.5 ps of setup into +2.4 ps and -6.6 ps of
hold into +5.5 ps with 32 new and 120 resized cells, with no router marker
either time. Its summary, ``build/flow/LEVEL/reports/eco.summary.rpt``, lists
the slack of each corner before and after, the cells added and resized and
the nets routed again.
