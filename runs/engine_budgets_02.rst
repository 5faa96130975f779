Registers beside the tile pins
==============================

Flat timing of release build 2 missed 9 of the 88 tile budget rows. Read
path by path, every miss was the top's share of a crossing into or out of a
tile: the north tiles' ``psum_in`` came from bias registers up to 120 um from
their pins (402 and 350 ps against 210 ps), the south tiles' ``scan_out``
crossed about 230 um of wire to the north pins (712 to 722 ps against
700 ps), and ``act_in`` of ``u_tile_0_0`` and ``u_tile_1_0`` came from row
registers whose outputs passed up to 90 ps of buffered wire inside the west
band (212 and 213 ps). The trials below ran the engine's flow on commit
``79c83f8`` with the changes named, the tile unchanged, and were judged after
global routing and its repair, then after detailed routing and flat timing.

Scan stages
-----------

The architecture feeds the tiles' scan pins from registers beside each tile
row. A register stage on each tile chain was added to the RTL
(``g_scan_stage``, 152 or 304 scan flops whose SI pin shares the D pin's net,
so that each passes its input on in shift as in function), and the engine's
stitcher, floorplan check and scan bench were taught the longer chains. The
scan bench and the floorplan check passed on the stitched engine, and each
failed on a planted fault. None of the layouts routed:

=====  ===========================================  ==========  =============================
trial  stage registers, other changes               after       detailed routing
                                                    repair
=====  ===========================================  ==========  =============================
A      in and out, beside the tile rows             -6.3 ps     2,067 violations left
B      as A, the scan outputs' gates with their     +6.2 ps     88 violations left
       registers, bias registers held over pins
C      as B, the scan inputs' hold buffers moved    -82.7 ps    4,201 violations left
       to the stage registers' regions
E      out only, near the north pins, as B          -8.7 ps     200 violations left
G      out only, beside the tile rows, as B         -56.8 ps    failed (count not kept)
=====  ===========================================  ==========  =============================

The violations lay where the scan wires leave the north pins: at the east
edge of the north-west corner (x 20 to 35 um) and at the top of the channel
between the tile columns (x 100 to 120 um), which global routing rated at
131 to 141% of what detailed routing can fill. Three causes showed. The
gates that drive the scan outputs went to the region nearest their pins,
152 more cells in the corner. In the functional mode the input stage is a
port register: the tree clocked it about 90 ps after the register that the
port budgets count from (289 against 200 ps at FF in B), so each scan input
took about five hold buffers, which repair put beside the pins (the corner
80% full after the clock tree). By the same lateness the stage registers
would lie outside the 45.5 ps within which sign-off holds port registers to
their mean arrival (not run). The stage registers were therefore taken out
again, and the RTL is unchanged.

Bias and row registers
----------------------

The engine's global placement now holds two groups of registers in place,
and detailed placement legalizes them afterwards. Each active bias register,
found by following its output through buffers and inverters to the tile pin
that it feeds, stands in the rows of the north band just above that pin,
four to a row with a row free between, with the column's clock gate above
them and the inverter before the pin below them. Each row register of the
west band that drives a west tile's ``act_in`` pin stands at the band's east
edge, level with its pin, with its inverter between it and the pin. Nothing
is fenced, so the band's other cells and routes pass between them.

=====  ===========================================  ==========  ==========  =============
trial  registers held in place                      after       detailed    rows missed
                                                    repair      routing
=====  ===========================================  ==========  ==========  =============
D      bias (active only)                           +0.8 ps     clean       6 of 88
H      bias and west row registers                  +2.6 ps     clean       2 of 88
I      as H, with the inverters before the pins     +17.3 ps    clean       5 of 88
=====  ===========================================  ==========  ==========  =============

In two earlier trials that also had the scan stages of A, the shadow bias
registers were placed over the columns too: the band's lower half filled,
the tap table and the register block moved west, and the table's lane read
to the crossbar's select register missed setup by 44 and 81 ps after repair,
so the shadow registers are left to global placement. A tree without useful
skew (``-useful_skew 0``, trial F on D) came out the same as D. Trial I was
taken back: with the inverter held beside the pin, the one that also drives
a gate 34 um south drove both over a long wire, and ``act_in`` of
``u_tile_1_0`` read 370.3 ps.

Rows of trial D to H, from flat timing (func, SS):

=================================  =========  =========  =========  ======
row                                release 2  D          H          budget
=================================  =========  =========  =========  ======
``u_tile_0_0`` ``psum_in``         402.4      219.6      202.9      210
``u_tile_0_1`` ``psum_in``         350.3      185.5      178.4      210
``u_tile_0_0`` ``act_in``          211.8      243.7      203.6      210
``u_tile_1_0`` ``act_in``          212.7      288.9      313.6      210
``u_tile_2_0`` ``scan_out``        719.8      714.7      --         700
``u_tile_3_0`` ``scan_out``        721.8      724.0      712.9      700
=================================  =========  =========  =========  ======

A dash marks a row met. What is left besides the wires is the clock: the
bias registers and the west band's row registers are clocked 70 to 80 ps
after the mean arrival of the tile they feed in D (the bias registers behind
their column's clock gate), and the tile means spread over 46 ps in D and
28 ps in H, while the budgets assume neighbouring tiles within 35 ps and the
top's registers near them. In H the one ``act_in`` miss (``act_in_valid[3]``
of ``u_tile_1_0``) is the valid mark of array row 7, whose inverter drives
both its pin and the reset gate of row 8's mark register, 34 um south on the
far side of the lane register's region. Placement put the inverter beside
that gate, and repair buffered the way back to the pin (313.6 ps). Holding
the inverter at the pin (trial I) made it drive the long wire as well
(370.3 ps). A copy of the inverter for each of its two loads is the next
step. The remaining ``scan_out`` row (``u_tile_3_0``, 712.9 ps) is the
longest scan wire, which only a register on the chain removes.
