Clock alignment and the last budget rows
========================================

Release build 3 (commit ``68b7ced``) missed two of the 88 tile budget rows in
flat timing: ``act_in`` of ``u_tile_1_0`` at 313.6 ps and ``scan_out`` of
``u_tile_3_0`` at 712.9 ps, against 210 and 700 ps. The trials below took
the engine from that commit through its flow to GDS and flat timing, the
tile unchanged. Each changed the engine's netlist or constraints a little,
and each moved the clock tree and with it the rows that depend on the
tile's clock against the top's.

The two causes
--------------

The valid mark of array row 7 leaves its register in the west band through
an inverter that also feeds the reset gate of row 8's mark register, 34 um
south. Global placement put the inverter beside that gate, and repair
buffered the way back to the pin::

  u_row_skew.g_tile_row[1].g_row[3].g_mark.valid_q/QN   458.3
  wire46016, load_slew44705, load_slew44200, load_slew40868
  _25344_/Y (INVx4)                                     645.7
  u_tile_1_0/act_in_valid[3]

The longest scan wire runs 229 um from ``u_tile_3_0``'s ``scan_out[18]``
(25.1, 20.8 um) to the engine's ``scan_out[132]`` (23.5, 248.2 um) through
eight repeaters, 202.5 ps at SS. The tile's view gives its real
clock-to-output, 20.5 ps inside its budget on this chain, so the engine's run
saw +34.7 ps on the path, and the last repair sized the repeaters down for
area. Repeated on the placed engine, the same repair with the scan outputs
timed 50 ps tighter brought the wire from 215 to 183 ps by sizing alone.

Trials
------

=====  ===============================================  ==============  ============
trial  change, each on top of the one before            routing         rows missed
=====  ===============================================  ==============  ============
--     release build 3                                  clean           2 of 88
--     inverters copied before global placement          13,360 left     not timed
J      copies after global placement, scan outputs      clean           5 of 88
       timed 60 ps tighter behind the tree
K      the moved inverter joins its register's region,  29 left, then   4 of 88
       tree skew bound 20 ps instead of 40 ps           clean (seed 1)
L      a clock buffer before each tile that the tree    clean           none
       reaches over 15 ps early, scan inputs timed
       40 ps tighter
=====  ===============================================  ==============  ============

Copying the inverters before global placement changed the netlist that
placement starts from, and the whole placement with it. Detailed routing then
failed where the channel between the tile columns meets the north band,
which is crowded with the repairs' buffers (851 of them in 20 by 28 um in
one build). The copies are therefore made after global placement: the copy
takes the inverter's place, region and other loads, and the inverter moves
beside its register. In J the inverter kept its old region, so detailed
placement took it back south, and the row read 334.4 ps. J also showed that
the ECO stage could leave nets without wires. Its second round changed no
cell but removed the wires of 348 nets, which extraction then refused. The
stage now routes whenever a net has no wire. In K the first detailed route
stopped at 29 violations at the same crowded place. The route stage now
calls the router again with another seed while violations remain, and seed
1 left none.

Rows that moved with the clock
------------------------------

The remaining misses in J and K came from the clock, not the wires. With a
skew bound of 40 ps the tree put the top's mean arrival 3 ps (release build
3) and 16 ps (J) after the tiles' mean. With 20 ps the tree's own skew fell
from 63.5 to 45.7 ps, but the tiles still spread over 38 ps, ``u_tile_3_0``
31 ps before the median:

==================  =========  =========  =========  =========
mean arrival (ps)   release 3  J          K          L
==================  =========  =========  =========  =========
top registers       333.8      365.4      394.6      397.7
``u_tile_0_0``      337.9      353.5      392.3      431.1
``u_tile_0_1``      314.4      348.0      382.3      412.7
``u_tile_1_0``      336.1      358.2      415.6      421.0
``u_tile_3_0``      341.0      346.5      378.3      408.3
tiles' spread       28.1       22.0       37.3       22.9
==================  =========  =========  =========  =========

An early tile makes the partial sums that it sends into the column deskew
registers hold too briefly against its 25 ps hold budget, and a late top
register makes its data reach an early tile's pins late. After the tree, L
puts one buffer (BUFx4, about 20 ps at SS) before the clock pin of each tile
whose pin the tree reaches more than 15 ps before the median of the eight,
by the late arrival at the slow corner. The flow's log of L::

  Clock of u_tile_0_1/clk at 228.8 ps, 33.0 ps before the tiles' median
  Clock of u_tile_3_0/clk at 231.6 ps, 30.1 ps before the tiles' median
  Clock of u_tile_0_0/clk at 234.6 ps, 27.1 ps before the tiles' median
  Delayed the clocks of 3 tiles

Rows of flat timing (late at SS, early at the worse corner):

======================================  =========  =========  =========  ======
row                                     J          K          L          budget
======================================  =========  =========  =========  ======
``u_tile_0_0`` ``act_in``               210.1      209.1      169.4      210
``u_tile_0_0`` ``psum_in``              210.6      214.5      169.5      210
``u_tile_1_0`` ``act_in``               334.4      188.9      160.6      210
``u_tile_1_0`` ``scan_in``              597.5      667.2      579.2      660
``u_tile_3_0`` ``scan_in``              646.5      660.7      643.8      660
``u_tile_3_0`` ``scan_out``             668.6      667.2      687.0      700
``u_tile_3_0`` ``psum_out``, hold       −41.8      −36.1      −12.4      −25
``u_tile_3_1`` ``psum_out``, hold       −33.3      −11.7      −11.1      −25
======================================  =========  =========  =========  ======

In L every row is met, the closest by 12.6 ps (``psum_out`` hold of
``u_tile_3_0``) and 13.0 ps (``scan_out`` of ``u_tile_3_0``). Flat setup and hold are met in every mode,
+8.9 and +20.8 ps at SS and +5.0 ps hold at FF. The engine's own timing by
the tile views gave +19.8 ps setup and +5.0 ps hold in the functional mode.
The ECO stage of L started from −39.5 ps setup at SS and −6.6 ps hold at FF
and ended at +31.2 and +5.0 ps, with 30 cells added and 134 resized.

What was not checked
--------------------

The trials ran the engine's flow and flat timing only. Sign-off of L's layout
is the release build of its commit (run record "Release build 4"). Whether
the rows hold in another build with a different netlist was not tried: each
change above moved the tree by 10 to 30 ps, and the delay buffers are chosen
from the tree that is built, not fixed in advance.
