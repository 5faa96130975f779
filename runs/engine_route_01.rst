Engine clock tree and routing
=============================

The engine was taken from detailed placement to a routed GDS on the routed
tile's views. The tile's abstract from its final database is the same as the
placed tile's, so only its timing views changed. Each change below was judged
on the global route of the placed engine before any detailed routing.

Congestion at the north-west corner
-----------------------------------

The placed engine's global route asked for more tracks than there are over
10% of the die, up to three times the capacity just west of the top-left
corner of ``u_tile_0_0``, and missed setup by 73.8 ps there. The global
router's warning put the demand at up to 322% of the capacity near (27.4,
222.3) um, with 46,346 tracks over 115% and 5,258 gcell edges short of free
tracks.

The map showed horizontal overflow in the north band from the corner to about
x = 60 um and down the west edge of ``u_tile_0_0``, where the tiles leave only
M7, which runs vertically. Tracing the nets through those gcells gave one
cause. The tap table's lane read, a 16-way AND-OR of 1,024 register bits
selected by the one-hot pass entry, had been put beside the lane register at
mid-height of the west band, because the region assignment follows a cell's
loads. All 1,024 table bits therefore ran west along the north band and down
the west band (1,027 nets from the north region to ``west_middle``). The band
widths, the tile's north pins, the bias bank and the M7 straps were not the
cause: once the read moved, the same floorplan routed without overflow.

The floorplan now puts the fan-in of ``u_lane_crossbar.select_q`` into the
north region beside the table, so only the 64-bit select crosses to the lane
register. The top's buffers fell from 13,395 to 4,718. A second change came
with the RTL that gates the handshake outputs with ``test_mode``: those gates
had followed the ``test_mode`` net into the north-west corner, 150 um from the
AXI pins. Each gate that drives an output port now goes to the region at its
pin.

================================  =========  =========  ==========  ========
Placed engine, global route       WNS (ps)   TNS (ps)   Overflow    Buffers
================================  =========  =========  ==========  ========
lane read at mid-height           -73.8      -322.9     10% of die  13,395
lane read beside the table        +45.4      0          0           4,718
================================  =========  =========  ==========  ========

Clock trees
-----------

Both trees are built from LVT buffers with clock wires estimated as M5 and
routed on M4 to M7. The tiles' clock pins are sinks, and the tree counts the
insertion delay of the tile's view (about 130 ps at SS and 75 ps at FF), so
that each tile pin is clocked that much before the top's registers. The tree
builder's skew is bounded at 40 ps. Built without a wait, the AXI tree ended
about 190 ps before the core tree, which cost the scan outputs timed against
``axi_clk`` 118 ps and needed 3,000 hold buffers. The builder's wait for a
later tree (up to 300 ps) lets it end 158 ps later, within 31 ps of the core
tree's mean.

The constraints are read again after the tree, with the clock tree marked as
built, and setup and hold are repaired at SS and FF with a hold margin of
5 ps, after the tree and again after global routing.

Results
-------

The routed engine has 42,600 cells of its own (6,300 um2, 9.5% SLVT), 20,637
of them buffers, and 524,000 fillers. Global routing ends with no overflow
(the tightest gcells at 117%) and detailed routing with no marker. The layout
tool reads these figures at SS and FF from the flow SDC, whose ``test_mode``
is free:

========================  ========  =========  ========  =========
Stage                     WNS SS    TNS SS     Hold SS   Hold FF
========================  ========  =========  ========  =========
clock tree, repaired      -549.3    -3,219     +25.4     +5.3
global route, repaired    -550.0    -3,316     +22.4     +5.9
detailed route            -537.6    -3,219     +19.1     +6.4
========================  ========  =========  ========  =========

Every failing path starts at ``test_mode`` and ends at a handshake output or
one of the 16 registers behind ``axi_wready``. Those paths cannot meet by
their budgets (409 ps in and 727 ps out against one core cycle), and they do
not exist in any sign-off mode, where ``test_mode`` is held constant. All
other paths meet. Before the ``test_mode`` gating, the same flow ended at
+41.2 ps (SS) and +8.1 ps hold (FF).

On 8 threads the stages from synthesis to detailed placement take under a
minute, the clock tree about 45 s, routing 2.5 minutes (detailed routing 40 s
of it), the final views and the GDS half a minute, and the engine's own
timing views 20 s for the three corners.

Sign-off
--------

Sign-off's timing groups (slack, electrical, clocks, parasitics, corners)
pass on the final layout: setup slack 13.0 ps (func, SS, from ``wgt_valid``),
hold slack 6.2 ps (func, FF), port registers within 36 ps of the mean and a
clock slew of 32 ps. The whole run fails on three checks that the layout
does not decide, and leaves the goals open:

============  ==========================================================
Check         Finding
============  ==========================================================
structure     ``axi_bresp[0]`` and ``axi_rresp[0]`` are constant, and
              ``axi_araddr[1:0]`` and ``axi_awaddr[1:0]`` unread; the
              configuration allows them since this run
levels        the tile's whole run failed (its bench) and predates the RTL
              that gates the handshake outputs with ``test_mode``
record        no row for the engine in ``runs/signoff.csv``
============  ==========================================================

Every other check passes: drc (0 markers beyond the 13 rules that stock
blocks break, on 115 of 575 windows), lvs, routing (0 violations, 0 opens),
rtl and equiv, the bench and the gate-level simulation, power (22.3 mW) and
ir (1.11% on VSS, 0.66% on VDD, against 1.9%).

What was not checked
--------------------

Sign-off's power and drop leave the tiles' power out, because the tile's own
run has no power figure; the flow's estimate with 20 mW a tile put the worst
drop at a tile pin at 1.56% (VSS at ``u_tile_3_0``). The tiles are timed by
their views, not flat. The GDS holds the kit's cells
once and the tile's layout once: the tile's copy of the kit's cells and of the
vias that the engine's DEF also defines is emptied before the merge, after a
check that those vias are equal. No metal fill was added, since the kit gives
no density rules.
