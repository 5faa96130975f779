Engine against the tile budgets
===============================

Flat timing of the release build missed 11 of the 88 tile budget rows, while
the engine's own run, with the tiles by their real views, met every path.
The real views give each tile's actual internal timing, which is faster than
its budgets, so the engine's flow never sees a wire that takes more than its
share. Two trials with the weight loader's entries in the north-west corner
looked for the causes, the first on commit 1950277, the second on 9cd35eb.

Budget views
------------

The first trial timed the engine's layout stages against views of the tile
whose data arcs were set from its budgets and its mean clock arrival M
(163.8 ps at SS, 95.9 ps at FF, from its clock pin): setup of an input
909 - 27 - M - budget, hold M - 10 - 8, clock to output M + 909 - 27 -
budget at SS and M + 25 + 8 at FF, set at a 30 ps clock slew and 5 fF. The
clock pin and its tree arcs were kept. After detailed routing the worst
paths at SS were::

  u_bias_bank.g_col[5].active_q[3]  ->  u_tile_0_0 (psum_in)    -65.4 ps
  u_tile_3_0 (scan_out)              ->  scan_out[132]           -53.6 ps
  u_bias_bank.g_col[1].active_q[21] ->  u_tile_0_0 (psum_in)    -47.7 ps
  scan_in[115]                       ->  u_tile_3_0 (scan_in)    -47.1 ps

with 346 failing ends (before the ECO stage, which was not run), where the
same floorplan with the real views reached +10.2 ps after its ECO stage. Repair could not close these, because each is
a wire. The scan ends of the south tiles run about 230 um between the north
pins and the tile, which takes about 237 ps at SS with the best buffering
found, while the scan_out budget leaves the wire 218 ps. The bias registers
of the north tiles' columns stand up to 120 um from their pins. The trial
also put more cells in the corner region (84% against 65%). The budget views
were therefore not taken into the flow.

Bias strips
-----------

The second trial put each column's bias registers into a strip of 4.32 um
along the top edge of the tile that they feed, one fenced region per tile,
with the north band's region around them. Placement filled the strips to
30%, and global routing had no overflow, but detailed routing began with
52,025 violations and had 99,126 after its second pass, against 10,412 and
7,645 without the strips. The run was stopped. A third trial, on 92f2e35,
kept the row above the pins free and fenced each north tile's active and
shadow bias registers in a block 5.4 um tall over that tile, 4.3 um above
its pins (48% and 51% full). Global routing passed after the tree, but the
repairs before detailed routing left an overflow of 3,217 and -224.6 ps, and
detailed routing began with 62,537 violations and had 143,923 after its
second pass. That run was stopped too. Two fenced blocks across the north
band cut the band's routes between the tap table, the register block and the
corner, where the sequencer's 64-bit select already crosses.

What is left
------------

The architecture feeds the tile's scan pins from registers beside each tile
row. The present RTL runs the scan ends by wire between the north pins and
the tiles, and the five scan_out rows that flat timing misses belong to the
south and east tiles, whose wires are longest. A register stage beside each
tile row on every tile chain, and bias registers that are closer to their
pins without a row of registers over the pin edge, are the remaining fixes.
Neither is made yet.
