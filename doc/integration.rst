Integration notes
=================

These notes are for you if you place the engine on the chip and connect it to
the buffer partition, the accumulator partition and the register bus. The
engine's ports, registers and behaviour are specified in the Engine interface
page, and its build in the Engine specification. The chip carries 32 engines,
and everything here holds for each of them.

Views
-----

``make views`` builds the hand-off views of the routed engine under
build/flow/engine/views/. None of them is committed.

.. list-table::
   :header-rows: 1

   * - view
     - contents
   * - GDS
     - the engine with its eight tiles merged, standard cells included
   * - LEF
     - the engine's abstract: outline, signal pins on M4 and M5, supply pins on
       M9, and obstructions on M1 to M7 except over the monitor keep-outs on
       M1 to M4
   * - Liberty
     - one file per corner: SS (0.63 V, 100 C), TT (0.7 V, 25 C) and FF
       (0.77 V, 0 C), each written from the func constraints
   * - netlist
     - the final Verilog of the engine and of the tile
   * - SPEF
     - parasitics of the engine and of the tile (ASAP7 has one extraction set,
       so one file per level serves every corner)
   * - SDC
     - the engine's constraints for the modes func, shift and capture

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
