Scan chain length
=================

One chain length serves the tile, the core domain of the top and its AXI
domain, so the length follows the smallest domain. It was chosen from the
first synthesis of each level at ``COLS = 10``, with every register of the RTL
kept:

=========================  ======  ======  ======================
domain                     flops   chains  flops a chain
=========================  ======  ======  ======================
tile (each of eight)       2,681   19      141 or 142
top, ``clk``               9,697   69      140 or 141
top, ``axi_aclk``          134     1       134
=========================  ======  ======  ======================

The AXI domain is a single chain of 134 flops, and splitting the others into
chains of about 140 keeps every chain within 6% of the longest (134 against
142), inside the 10% target. A longer chain would have left the AXI chain more
than 10% short. The counts come from the tile synthesis of run 5 in the runs
table and the engine synthesis with the tile as a black box
(``synth_engine.tcl``, 22,065 cells of its own).

The engine therefore has 222 scan ports each way: 152 for the tiles and 70 for
the top. The floorplan check reads the stitched chains of both levels and held
them to these lengths (``make check-floorplan``), and the scan shift
simulation flushed all 222 chains of the placed engine (``make
check-scan-engine``).

What was not checked
--------------------

No ATPG pattern count or fault coverage was computed; the chains were only
flushed and taken through one shift, capture and shift sequence.
