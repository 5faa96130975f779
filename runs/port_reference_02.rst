Port budgets as numbers
=======================

Run record "Tile port timing in the flow and in sign-off" found why the
tile's final timing in the layout tool read -3.3 ps where sign-off read
+6.0 ps: the port budgets counted from a reference register
(``-reference_pin``), and the two timers read that register's clock arrival
in opposite ways. This run removes the cause. Behind the built tree, every
session that loads one corner now puts the mean clock arrival of the level's
registers, midway between early and late, into each port delay as a number
(``constraints/budgets.sdc``). A number has no clock path, so every timer
reads it alike. The layout tool's repair loads both corners at once, where one
number cannot be right at both, and keeps counting from the register nearest
the mean there. Flat timing of the engine with its tiles takes the mean of the
top's own registers as a number too (``top_clock_mean`` in
``checks/flat_timing.tcl``).

Layouts
-------

Sessions with both corners read the budgets as before, and before the tree
both forms count from the clock edge, so the layouts did not change. Both
levels were rebuilt from synthesis with the new constraints (``make
modes-tile``, ``make modes-engine``, 8 threads): the synthesis netlist, the
final netlist and the final DEF of the tile, the tile's timing views, and the
engine's final DEF are identical byte for byte to those of release build 7
(commit ``1022471``).

Final figures
-------------

The flow's final timing of each mode (``make modes-tile``, ``make
modes-engine``, the layout tool with the flow's extracted parasitics) against
sign-off (``signoff run --only timing,clocks,sdc`` of the same layouts, run
into folders of their own). Setup at SS and hold at FF in the functional
mode, ps; capture reads the same at the tile. Before is release build 7.

==================  ===============  ===============  ===============
figure              before           after            sign-off after
==================  ===============  ===============  ===============
tile setup, SS      -3.3 (flow)      +2.6 (flow)      +3.7
                    +6.0 (sign-off)
tile hold, FF       +4.2 (flow)      +8.8 (flow)      +8.7
                    +8.7 (sign-off)
engine setup, SS    +19.0 (flow)     +31.1 (flow)     +44.8
                    +25.7 (sign-off)
engine hold, FF     +5.0 (flow)      +5.0 (flow)      +4.0
                    +4.0 (sign-off)
==================  ===============  ===============  ===============

Both sign-off runs passed all 8 checks that they ran (parasitics, electrical,
slack, corners, exceptions, constrained, clocks and sdc), the budget audit
among them (``input_delay`` and ``output_delay`` hold in every mode at three
corners). The tile's flow and sign-off now agree within 1.1 ps for setup and
0.1 ps for hold.

At the engine the worst setup path is now inside the top
(``u_weight_loader.add_rows_q`` to ``u_weight_loader.ready_q``), which the
flow reads at +31.1 ps and sign-off at +44.8 ps. The budgets play no part in
it. The data path reads 816.1 ps in the flow against 801.6 ps in sign-off,
with every cell a few per cent slower at a load a few per cent higher, and the
launching clock 5.7 ps earlier. The two extractions differ: the layout tool's
extractor gives the engine's nets 76.20 pF in all and sign-off's 69.99 pF
(8.9% less), and the tile's 7.78 against 6.90 pF. Extracting the engine again
in the layout tool from the DEF alone, or with the process corner named, gave
the same 76.20 pF. The flow's reading is the tighter one on this path.

Port groups by both readings
----------------------------

The layout tool timed each level's final layout in one corner's session with
sign-off's extracted parasitics of that corner, once with the constraints of
release build 7 (every budget from the reference register) and once with the
new ones (the mean as a number). Worst slack of each port group in ps, the
functional mode; a positive difference means that the reference register
read tighter than the number. For the tile, sign-off's runs give the same
worst slack as the second reading: +3.7 ps setup (``wgt_out_data``) and
+8.7 ps hold.

Tile:

==============  ==========  ==========  ==========  ==========
ports           setup SS    hold SS     setup FF    hold FF
                ref / num   ref / num   ref / num   ref / num
==============  ==========  ==========  ==========  ==========
wgt_out_data    -6.7/+3.7   39.1/49.5   80.6/83.4   3.6/9.0
psum_out_data   -3.2/+7.2   42.1/52.5   80.7/83.6   4.4/9.8
act_out         -2.4/+8.0   39.9/50.3   77.1/79.9   9.0/11.8
scan_out        7.2/13.2    60.5/66.6   93.2/98.6   9.3/14.7
act_in          437.8/454.5 55.8/72.5   558.5/566.9 17.4/25.8
psum_in_data    10.5/27.2   45.4/62.1   294.5/302.9 12.6/21.0
wgt_in_data     43.9/60.7   54.5/71.2   170.8/179.3 13.8/22.3
wgt_in_shift    53.2/69.9   86.2/103.0  161.2/169.6 38.6/47.0
rst_n           59.9/76.7   91.0/107.7  177.1/185.6 29.2/37.7
scan_in         6.3/23.0    56.0/72.8   118.2/126.7 14.8/23.3
==============  ==========  ==========  ==========  ==========

Every tile port group reads 2.8 to 16.8 ps tighter by the reference
register. The mean clock arrival of the tile's registers is 186.3 ps at SS and
104.9 ps at FF.

Engine, with the tiles by their views:

==============  ===========  ===========  ===========  ===========
ports           setup SS     hold SS      setup FF     hold FF
                ref / num    ref / num    ref / num    ref / num
==============  ===========  ===========  ===========  ===========
act_ready       200.1/218.3  134.8/153.0  325.8/335.8  70.4/80.4
wgt_ready       171.2/179.3  181.5/189.6  325.5/329.7  82.4/86.7
psum_data       103.3/121.6  66.6/84.8    266.3/276.3  22.8/32.8
psum_valid      199.6/217.9  100.1/118.3  314.4/324.4  38.0/48.0
axi_rdata       475.3/458.7  181.2/171.0  775.1/769.6  86.6/77.9
axi_rvalid      650.3/640.2  324.2/314.0  863.6/858.1  155.9/150.5
scan_out        48.1/66.4    98.3/101.6   216.7/226.7  29.5/28.9
act_data        139.3/168.3  65.3/94.3    321.3/337.3  11.9/27.9
act_valid       37.2/66.2    153.9/182.9  257.9/273.9  54.4/70.4
wgt_data        27.8/56.8    148.4/177.5  260.0/276.1  67.6/83.6
wgt_valid       25.9/54.9    154.3/183.4  232.3/248.3  74.9/90.9
psum_credit     153.9/182.9  103.5/132.5  290.1/306.1  35.8/51.9
rst_n           25.6/54.6    87.8/116.8   228.1/244.1  26.0/42.1
axi_araddr      132.1/152.5  147.2/167.6  509.8/521.3  75.7/87.1
axi_wdata       720.4/740.9  26.5/46.9    898.1/909.5  4.3/15.8
scan_in         45.1/74.1    27.2/56.3    242.9/259.0  9.5/20.9
==============  ===========  ===========  ===========  ===========

Most engine port groups read 3.3 to 29.1 ps tighter by the reference
register. The AXI read outputs read 5.4 to 16.6 ps looser, and ``scan_out``
0.6 ps looser for hold at FF: their registers share most of their clock path
with the reference register, so the layout tool's credit for the shared path
outweighs the half of the early to late spread that the reference adds. Each
of them keeps 28.9 ps or more of slack. The layout tool's repair, which reads
the reference register, therefore errs to the safe side at every tile port
and at most engine ports, and not at these; the flow's final timing and
sign-off read the numbers.

Checks on the new constraints
-----------------------------

- ``make flat-timing``: every session met setup and hold (func and capture
  +8.9 ps setup at SS, +5.0 ps hold at FF) and every instance its 88 tile
  budget rows, as before. The engine's budgets count from 397.7 ps
  (``core_clk``) and 299.3 ps (``axi_clk``) at SS, the means of 9,697 and 134
  top registers.
- ``make view-agreement``: view-based and flat timing agree on every listed
  path within 1.9 ps (tolerance 5.0 ps), as before.
- ``make views-engine``: the hand-off constraints of all nine mode and corner
  pairs time every one of the 1,300 ports as the engine's constraints do,
  none looser and none tighter by more than 0.05 ps (before, up to 39 ps
  tighter at SS and 47 ps in shift, since the numbers lost the credit for the
  clock path that the reference register shared with the others). The
  views agree with flat timing within 0.78 ps.

What this leaves
----------------

- The engine's flow reads its worst setup path 13.7 ps tighter than sign-off,
  from the two extractors, not from the budgets.
- The engine's ECO stage still repairs setup to a 30 ps margin. Its reason,
  sign-off counting the budgets from another register than the flow, is gone,
  but a smaller margin would change the layout; the margin stays until the
  next change of the engine's layout.
- The layout tool's repair still counts from the reference register, with the
  differences of the tables above.
