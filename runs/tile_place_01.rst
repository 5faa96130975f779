Tile placement timing
=====================

The first placed tile (``COLS = 10``, four chains) missed setup at SS by
112 ps with the functional SDC, ideal clocks and the placement estimate of the
wires. Synthesis had called the same netlist met with 3 ps to spare. Every
failing endpoint was a product or partial-sum register of a MAC cell:

=============  =========
endpoints      count
=============  =========
``prod_q``     78
``psum_q``     56
=============  =========

Cause
-----

The worst path runs from ``act_q`` through the 8 x 8 signed multiplier to
``prod_q[14]`` inside one cell, 22 cells deep, most of them ``FAx1`` with
output slews of 60 to 100 ps. The partial-sum paths run from ``psum_in_data``
(210 ps input budget) through the 24-bit adder, which synthesis had built as a
ripple of full adders because its estimate showed time to spare. Three things
ate that time after synthesis:

- The swap to ``SDFH`` scan flops after the floorplan. Their setup at SS is
  42 to 49 ps and their clock to QN 47 to 74 ps, which synthesis, building
  plain ``DFFHQN`` flops, does not see.
- Placement wires, which load the full-adder chains more than synthesis's
  estimate did.
- Placement's own repair, which moved SLVT cells of these chains to RVT
  (1,520 SLVT cells before global placement, 944 after). Leaving the netlist
  alone in global placement (``-keep_resize_below_overflow 0``) was worse,
  -69 ps against -33 ps.

Lines of the first report::

  3    2.0   37.0   63.5   63.5 v g_row[0].g_col[9].u_cell.act_q[2]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
  ...
  1    0.6   54.8   68.0  945.1 ^ _22540_/SN (FAx1_ASAP7_75t_R)
              54.8    0.0  945.2 ^ g_row[0].g_col[9].u_cell.prod_q[14]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
                    -48.9  833.2   library setup time
                          -112.0   slack (VIOLATED)

Fix
---

Synthesis now aims at 85% of the period for the tile (the setting is in
``tools/``), which leaves about 135 ps for the scan flops and the wires, and
the detailed placement stage builds the scan enable into a fanout tree before
it legalizes. Each change was judged by the placed WNS of the functional SDC;
the placement seed moved that figure by up to 20 ps, so the chosen setting
was run with four seeds.

====================================  ====  =========  =========  ==========
Synthesis and placement               Seed  WNS (ps)   TNS (ps)   Area (um2)
====================================  ====  =========  =========  ==========
full period (first run)               1     -112.0     -3,267     2,132.6
92% of the period                     1     -32.6      -190       2,154.6
92% of the period                     2     -32.8      -199       2,216.2
92% of the period                     3     -51.8      -531       2,154.7
92%, full adders barred               1     -42.8      -1,460     2,453.0
92%, high synthesis effort            1     -93.5      -1,942     2,120.3
92%, timing repair after placement    3     -22.5      -357       2,228.8
90% of the period                     1     -37.6      -290       2,223.3
88% of the period                     1     -47.1      -573       2,156.4
85% of the period                     1     -17.2      -24        2,229.7
85% of the period                     2     -33.7      -211       2,216.2
85% of the period                     3     -29.2      -71        2,224.8
85% of the period                     4     -31.9      -246       2,216.7
80% of the period                     1     -24.6      -67        2,252.9
80% of the period                     3     -31.8      -158       2,262.8
====================================  ====  =========  =========  ==========

Timing repair after placement was left out. It gained 6 to 29 ps, but with
the flow SDC it spends itself on the scan enable (below): one run removed 484
buffers and inserted 1,432.

After the package moved to 19 chains a tile and the grid to four M5 pairs a
column, the tile places at -27.1 ps WNS and -330 ps TNS (35 endpoints), all
of them ``prod_q[14]`` or ``prod_q[15]``.

Scan enable in the flow SDC
---------------------------

``tile_flow.sdc`` leaves ``scan_en`` free and gives it a 660 ps input delay,
so its paths to the 2,681 ``SE`` pins and 170 clock-gate ``SE`` pins are timed
at 1.1 GHz. The ``SDFH`` setup from ``SE`` is 82 ps at SS, which leaves about
140 ps for a tree of 2,851 sinks, not the 220 ps the budget assumes. After
the fanout tree the flow SDC still misses by 67 ps on these paths. They are
not timed in any sign-off mode, since ``scan_en`` is a constant in func,
capture and shift, but every repair with the flow SDC works on them first.

Multiplier path
---------------

The multiplier is the one path that stays close: ``act_q[*]`` or
``weight_q[*]`` to ``prod_q[14]`` and ``prod_q[15]`` of the same cell, about 22
cells (the partial-product selection, then a carry-save tree and the final
16-bit carry chain), -15 to -34 ps placed across seeds. It needs no RTL change
to meet the placed target. If clock tree and routing lose more, a
weight-side precomputation (the weight's recoded digits registered when the
weight is loaded, which happens once a pass) would take the recoding out of
the path without a new pipeline stage.

What was not checked
--------------------

Clocks are ideal at this stage, so the figures hold no skew between the
clock-gate branches of ``act_q`` and ``prod_q``. Hold (-10.6 ps on 132
endpoints, shift-register paths between neighbouring cells) is left to the
clock tree stage. The wires are placement estimates; the global route of the
same layout read -28.8 ps.
