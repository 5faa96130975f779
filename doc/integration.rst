Integration notes
=================

These notes are for you if you place the engine on the chip and connect it to
the buffer partition, the accumulator partition and the register bus. The
engine's ports, registers and behaviour are specified in the Engine interface
page, and its build in the Engine specification. The chip carries 32 engines,
and everything here holds for each of them.

Views
-----

``make views-engine`` builds the hand-off views of the routed engine into
build/flow/views/engine/handoff/. The file index.txt there lists every view
with the make target that writes it alone, which is the view's own path (for
example ``make build/flow/views/engine/handoff/conv_engine.lef``). None of the
views is committed. The same target reads the abstract back, checks each
constraint file against the engine's own constraints and compares the timing
views with flat timing, and it fails when one of these checks fails.

.. list-table::
   :header-rows: 1

   * - view
     - files
     - contents
   * - abstract
     - ``conv_engine.lef``
     - outline, signal pins, VDD and VSS pins on the M8 and M9 straps, and
       obstructions on M1 to M7 that leave M1 to M4 open over the monitor
       keep-out of each of the eight tiles
   * - timing
     - ``conv_engine_SS.lib``, ``conv_engine_TT.lib``, ``conv_engine_FF.lib``
     - one view per corner: SS (0.63 V, 100 C), TT (0.7 V, 25 C) and FF
       (0.77 V, 0 C)
   * - netlists
     - ``conv_engine.v``, ``conv_tile.v``
     - the final netlist of the engine, with the tiles as instances of
       ``conv_tile``, and that of the tile, both without fillers and taps
   * - parasitics
     - ``conv_engine_CORNER.spef``, ``conv_tile_CORNER.spef``
     - the extracted wires of each level, one file per corner
   * - constraints
     - ``conv_engine_MODE_CORNER.sdc``
     - the modes func, shift and capture, each at SS, TT and FF, with every
       port budget as a number
   * - layout
     - ``conv_engine.gds``
     - the engine with its eight tiles merged, standard cells included

The tile's own views (abstract, a timing view and SPEF per corner) are built by
``make views-tile`` into build/flow/views/tile/, from the routed tile.

The abstract places the signal pins as the Engine specification does: ``act_*``
and ``wgt_*`` on the west edge on M4, ``psum_*`` on the south edge on M5, and
the AXI, clock, reset and test pins on the north edge on M5. Each opening is
the tile's keep-out, 10.04 x 10.26 um once snapped to the cell grid, placed
with the tile instance, so you can place the monitor in the chosen one (see
Monitor keep-out). M8 and M9 carry nothing but the supply straps, and every
bump of the grid in the section Power lands on straps of its own rail.

Each timing view is written in a session that has only its corner's libraries
and the tiles' views of that corner loaded, from the func constraints without
port drivers. A driver on the clock ports would otherwise be counted into every
arc. The arcs count from the clock edge at ``clk`` and ``axi_aclk`` and hold
the engine's clock tree, so you time the engine with ideal clocks at its pins
and add only the chip's own tree.

For flat timing of the chip through the engine, link ``conv_engine.v`` over
``conv_tile.v`` and read ``conv_tile_CORNER.spef`` once for each of the eight
tile instances (``read_spef -path``). The kit has a single extraction rule set,
so the three SPEF files of a level are the same extraction, run once in each
corner's session. The extractor does not repeat itself exactly, though. In the
run below, the engine's three files agreed in every net's total capacitance,
and 5 of its 45,876 nets differed in total resistance, by up to 1.4%. The index
states the figures of each build.

Each constraint file holds the clocks (``core_clk`` on ``clk`` and ``axi_clk``
on ``axi_aclk`` in func and capture, ``shift_clk`` on both in shift), the
uncertainty, derates, loads and drivers, the case values of ``scan_en`` and
``test_mode``, and every port budget. The engine's own constraints count each
budget from the clock arrival at a reference register, the top register nearest
the mean arrival of its clock. In these files that arrival, taken at the file's
corner, is added to each input budget and taken from each output budget, so the
budgets count from the clock edge at the engine's clock pins. The header names
each reference register and its arrival. The numbers cannot carry the timer's
credit for the clock path that the reference register shares with the others,
so a file times a port up to 39 ps at SS, 27 ps at TT and 21 ps at FF (47, 22
and 22 ps in shift) tighter than the engine's own constraints, never looser.
The build checks every port of every file for that.

The timing views were compared with flat timing of the engine, that is the
engine's netlist linked over the tile's with both levels' SPEF, in the run of
``make views-engine`` at commit 69284d0, on the routed engine and tile then in
the build. Both sessions read the same func constraints without port drivers,
and the table gives the view's slack less the flat slack at each port, for the
ports ``act_*``, ``wgt_*``, ``psum_*``, ``axi_*`` and the scan ports. A
positive figure means that the view is optimistic. At a port the difference of
slacks equals the difference of the view's setup or hold constraint, or of its
clock-to-output arc, from the flat figure. The check fails where a view is
optimistic by more than 1 ps, the reach of the interpolation in the view's
tables, and build/flow/views/engine/compare/ports.tsv lists every port.

.. list-table:: View minus flat slack at the ports, in ps
   :header-rows: 1

   * - corner
     - check
     - ports
     - most optimistic
     - most pessimistic
   * - SS
     - input setup
     - 544
     - 0.63 (``scan_in[104]``)
     - 0.01 (``axi_wdata[13]``)
   * - SS
     - input hold
     - 544
     - 0.01 (``scan_in[153]``)
     - 0.85 (``scan_in[107]``)
   * - SS
     - clock to output, late
     - 744
     - -0.06 (``axi_rvalid``)
     - 1.97 (``scan_out[32]``)
   * - SS
     - clock to output, early
     - 744
     - 0.77 (``scan_out[15]``)
     - 0.44 (``axi_awready``)
   * - FF
     - input setup
     - 544
     - 0.67 (``scan_in[107]``)
     - 0.01 (``axi_araddr[7]``)
   * - FF
     - input hold
     - 544
     - 0.01 (``wgt_data[109]``)
     - 0.83 (``scan_in[113]``)
   * - FF
     - clock to output, late
     - 744
     - -0.04 (``scan_out[191]``)
     - 1.57 (``scan_out[112]``)
   * - FF
     - clock to output, early
     - 744
     - 0.53 (``scan_out[99]``)
     - 0.29 (``psum_data[165]``)

No view is optimistic by more than 1 ps, but the views are optimistic at the
scan ports. 152 scan inputs at each corner are optimistic by up to 0.67 ps in
setup, and 70 scan outputs at SS and 106 at FF by up to 0.77 ps in their early
clock-to-output arc, which their hold checks use. Elsewhere no port is
optimistic by more than 0.01 ps. Keep 1 ps of margin on the scan ports when you
time them by the views.

``make views-engine-faults`` plants one fault in each check: the abstract with
one opening closed on M2, the func constraints at SS with the setup budget of
``act_ready`` loosened, and a view slack table with ``psum_data[0]`` made 5 ps
faster. It passes only when each check finds its fault.

Partial sums and credits
------------------------

``psum_data`` is 24·N = 48·COLS bits wide, column c in bits [24c+23:24c]. The
first synthesis set COLS to 10, so the array has 20 columns and the port is
480 bits wide, not the 384 bits of the hand-off sheet. PARAMS.COLS reads the
value from the engine.

CREDITS is an integration parameter in ``conv_pkg`` (64 today). It must equal
the number of partial-sum slots that the accumulator partition can hold,
because the engine never stalls a slot once issued. A credit returned by the
accumulator becomes usable by the engine at most N + 23 + D cycles after the
edge that issued its slot, where D is the number of cycles from the edge at
which the accumulator first samples ``psum_valid`` high to the edge at which
the engine samples the matching ``psum_credit`` high (1 for an accumulator that
registers its credit). Full rate needs

.. math::

   \mathrm{CREDITS} \ge N + 23 + D

which is 43 + D at COLS = 10, so the present 64 credits cover an accumulator
with D up to 21. With fewer credits the rate drops to CREDITS / (N + 23 + D) of
full. ``rst_n`` must reset the accumulator partition together with the engine,
so that both sides restart from a full count.

Lane map and weight stream
--------------------------

The accumulator partition adds column c of each slot into output channel o(c),
line y0 + dy(c) and pixel t + dx(c), and drops columns whose used(c) is 0, as
the Engine interface defines in its section Lane map. Its implementation must
include the line offset dy, which every grouped or depthwise schedule with
more than one output line needs. Software writes the lane map into the
accumulator partition alongside the engine's tap schedule, and it must give
each output location's bias in exactly one column of one pass.

The buffer partition sends the weight stream in the layout of the Engine
interface, section Weight stream: for each pass in run order, B bias beats and
then R beats for each unmasked row from row 15 down to row 0. ``wgt_ready`` is
low outside a load. For passes without bubbles the buffer partition must offer
a beat in every cycle of a load, and the Engine specification, section Column
count, gives B, R and L_min for each COLS.

Clocks
------

``clk`` runs at 1.1 GHz. ``axi_aclk`` runs at 550 MHz and is divided from
``clk`` outside the engine, with each rising edge on every second rising edge
of ``clk``. The engine's constraints take the two clocks as aligned at its
pins, and its paths between them are timed with that phase. Any offset that
the divider and the chip's clock network leave between the two pins shortens
those paths by the same amount, so it must stay within the clock uncertainty
that the chip assigns. In shift, both pins receive the 100 MHz shift clock.

Resets
------

``rst_n`` (core) and ``axi_aresetn`` (register block) are active low and
synchronous, and the engine has no reset synchronizer. Drive each from a
register on its own clock. ``rst_n`` is timed like the other inputs (409 ps)
and ``axi_aresetn`` like the AXI ports (727 ps). Either may be asserted alone.
While one is low and for a few cycles after, the ports behind it accept no
transfer, as the Engine interface, section Resets, states edge by edge.

Test
----

``test_mode`` is 0 in functional operation and 1 in scan shift and capture.
While it is 1 the engine holds ``act_ready``, ``wgt_ready``, ``psum_valid`` and
the AXI handshake outputs low, so the neighbouring partitions see no transfer.
``scan_en`` is 1 in shift and 0 otherwise, and also opens every clock gate in
shift. The engine has SCAN_CHAINS chains on ``scan_in`` and ``scan_out``, the
first ones in the tiles and the last ones in the top. Every flop inverts the
data, because the ASAP7 scan flop has a QN output, and the length and order of
each chain come from the stitched netlist. Every port has a budget of 40% of
the shift period each way in shift.

Monitor keep-out
----------------

Every tile has a 10 x 10 um keep-out for the chip's thermal and process
monitor, at the same place in each tile. It holds no cells and no wiring on M1
to M4, and M5 and above may cross it. Its centre is the corner shared by the
tile's last two columns and its rows 2 and 3, one cell in from the tile's
south-east corner, which puts it at (107.0, 84.8) um in the engine for
``u_tile_2_0``.

The keep-out of ``u_tile_2_0`` takes the monitor. The project's thermal
estimate (``make thermal``) spreads the workload's power map of both levels,
bands included, with a lateral spreading length of 50 um, and places the
hottest spot at (89.5, 73.5) um in ``u_tile_2_0``, 20.8 um from that keep-out's
centre. The next keep-outs lie 46 um (``u_tile_3_0``) and 68 um
(``u_tile_1_0``) away. It is an estimate of where the peak lies, not a
temperature, and it depends on the spreading length, a chosen setting that
was checked only at 50 um on the final layouts. The other seven keep-outs stay
empty. How the monitor's own
wires leave the keep-out is still to be agreed with the chip team.

Power
-----

The engine's grid assumes VDD and VSS bumps alternating on a 60 um grid, with
the first bump centre 30 um from the engine's south-west corner in each
direction, VDD where the sum of the column and row indices is even, and a
20 um footprint on M9. If the chip places the engine at another offset to its
bump array, every instance's drop changes and the figures below must be
computed again at that offset.

The limit is a static drop of 3% per rail in every tile instance at 1.25 times
the workload's power. Each figure below is 1.25 times the sum of the engine's
worst drop at the instance's pins and the tile's own worst drop (Engine
specification, section IR drop).

The table comes from ``make instance-drop`` on the engine's whole sign-off
run after the tile's run had passed (the tiles' workload power, 6.19 mW each,
counted in the engine's drop) and the tile's own drop of 0.126% (VDD) and
0.132% (VSS). The worst is 1.36% (``u_tile_3_0``, VDD).

.. list-table:: Worst drop per rail at 1.25 times the workload's power
   :header-rows: 1

   * - instance
     - VDD
     - VSS
   * - ``u_tile_0_0``
     - 1.01%
     - 1.13%
   * - ``u_tile_0_1``
     - 1.15%
     - 1.01%
   * - ``u_tile_1_0``
     - 1.21%
     - 0.96%
   * - ``u_tile_1_1``
     - 1.05%
     - 1.13%
   * - ``u_tile_2_0``
     - 1.04%
     - 1.15%
   * - ``u_tile_2_1``
     - 1.20%
     - 1.05%
   * - ``u_tile_3_0``
     - 1.36%
     - 1.09%
   * - ``u_tile_3_1``
     - 1.16%
     - 1.29%

Tile pin order
--------------

``doc/conv_tile_pin_order.txt`` lists every signal pin of ``conv_tile`` with
its edge, index, layer and position, each edge in clockwise order from the
south-west corner. ``make doc/conv_tile_pin_order.txt`` writes it from the
routed tile's DEF, and the committed copy comes from the routed tile of the
commit that changed it last.
