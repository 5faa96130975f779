Integration notes
=================

The engine (``conv_engine``) is a hardened block of 224.2 x 244.1 um that
computes grouped convolutions on an array of 16 x 20 INT8 multiply-accumulate
cells at 1.1 GHz. It takes activations and weights from the buffer partition
on its west edge, gives partial sums to the accumulator partition on its south
edge and is controlled over AXI4-Lite on its north edge. The chip carries 32
engines, and everything here holds for each of them.

These notes give what you need to place the engine and connect it. Its ports,
registers and behaviour are specified in the Engine interface page, and its
build in the Engine specification.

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
       keep-out of each of the eight tiles, and M5 to M7 open there between
       the wires that cross it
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
and add only the chip's own tree. The views of both levels time the inputs
of one cell that carry one signal one by one, as OpenSTA does.

For flat timing of the chip through the engine, link ``conv_engine.v`` over
``conv_tile.v`` and read ``conv_tile_CORNER.spef`` once for each of the eight
tile instances (``read_spef -path``). The kit has a single extraction rule set,
so the three SPEF files of a level are the same extraction, run once in each
corner's session. In release build 13 the three files of each level differ
only in their date line, over the engine's 44,754 nets and the tile's
17,230. (The layout tool's
own extractor, which the flow used before release build 9, did not repeat
itself exactly: up to 1.4% in total resistance on 5 of 45,876 nets.) The
index states the figures of each build.

Each constraint file holds the clocks (``core_clk`` on ``clk`` and ``axi_clk``
on ``axi_aclk`` in func and capture, ``shift_clk`` on both in shift), the
uncertainty, derates, loads and drivers, the case values of ``scan_en`` and
``test_mode``, and every port budget. The engine's own constraints count each
budget from the mean clock arrival at the top's registers, midway between
early and late, and a session with one corner puts that mean into each port
delay as a number (Engine specification, section "Timing budgets"). In these
files the mean of the file's corner is already added to each input budget and
taken from each output budget, so the budgets count from the clock edge at the
engine's clock pins. The build reads every file back in a session of its own
and checks each port against the engine's own constraints: in the run of
``make views-engine`` of run record "Port budgets as numbers", all nine files
timed each of the 1,300 ports the same as the engine's own constraints, none
looser and none tighter by more than 0.05 ps. The engine's run, flat timing
of the engine with its tiles and sign-off read the same budgets; only the
layout tool's repair, which loads both corners at once, counts from the
register nearest the mean instead (run record "Port budgets as numbers").

The timing views were compared with flat timing of the engine, that is the
engine's netlist linked over the tile's with both levels' SPEF, in the run of
``make views-engine`` of the release build (commit 4f75a79, run record
"Release build 13"). Both sessions read the same func constraints without port
drivers, and the table gives the view's slack less the flat slack at each
port, for the ports ``act_*``, ``wgt_*``, ``psum_*``, ``axi_*`` and the scan
ports. A positive figure means that the view is optimistic. At a port the
difference of slacks equals the difference of the view's setup or hold
constraint, or of its clock-to-output arc, from the flat figure. The check
fails where a view is optimistic by more than 1 ps, the reach of the
interpolation in the view's tables, and
build/flow/views/engine/compare/ports.tsv lists every port. The table is the
one that ``flow/views/compare_ports.py`` wrote in that run.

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
     - 0.55 (``scan_in[120]``)
     - 0.17 (``axi_awvalid``)
   * - SS
     - input hold
     - 544
     - 0.00 (``axi_wstrb[3]``)
     - 0.71 (``scan_in[118]``)
   * - SS
     - clock to output, late
     - 744
     - -0.13 (``scan_out[221]``)
     - 1.67 (``scan_out[128]``)
   * - SS
     - clock to output, early
     - 744
     - 0.51 (``scan_out[19]``)
     - 0.44 (``psum_data[104]``)
   * - FF
     - input setup
     - 544
     - 0.42 (``scan_in[118]``)
     - 0.08 (``axi_araddr[11]``)
   * - FF
     - input hold
     - 544
     - 0.01 (``wgt_data[83]``)
     - 0.52 (``scan_in[78]``)
   * - FF
     - clock to output, late
     - 744
     - -0.04 (``scan_out[168]``)
     - 1.33 (``scan_out[125]``)
   * - FF
     - clock to output, early
     - 744
     - 0.34 (``scan_out[125]``)
     - 0.27 (``psum_data[66]``)

No view is optimistic by more than 1 ps, but the views are optimistic at the
scan ports: the scan inputs by up to 0.55 ps in setup, and the scan outputs by
up to 0.51 ps in their early clock-to-output arc, which their hold checks use.
Elsewhere no port is optimistic by more than 0.01 ps. Keep 1 ps of margin on
the scan ports when you time them by the views.

``make views-engine-faults`` plants one fault in each check: the abstract with
one opening closed on M2, the func constraints at SS with the setup budget of
``act_ready`` loosened, and a view slack table with ``psum_data[0]`` made 5 ps
faster. It passes only when each check finds its fault.

Ports and budgets
-----------------

Every port except the clocks is sampled or driven at the rising edge of its
clock. A budget is the part of the clock period that belongs to the chip
outside the engine. An input may reach the engine's pin up to its input budget
after the clock edge, and an output leaves the chip its output budget from the
pin to its own register, setup included. The budgets count from the mean clock
arrival at the top's own registers, not from the clock pins, and flat timing
of the engine with its tiles counts them from the same registers. The
constraint files among the views restate them from the clock pins (see Views).

.. list-table:: Port budgets in func and capture
   :header-rows: 1

   * - interface
     - ports
     - clock
     - input
     - output
   * - activation stream
     - ``act_data`` (128), ``act_valid`` in, ``act_ready`` out
     - ``clk``
     - 409 ps
     - 409 ps
   * - weight stream
     - ``wgt_data`` (128), ``wgt_valid`` in, ``wgt_ready`` out
     - ``clk``
     - 409 ps
     - 409 ps
   * - partial sums
     - ``psum_data`` (480), ``psum_valid`` out, ``psum_credit`` in
     - ``clk``
     - 455 ps
     - 455 ps
   * - core reset
     - ``rst_n`` in
     - ``clk``
     - 409 ps
     -
   * - register bus
     - ``axi_aresetn`` and the AXI4-Lite ports
     - ``axi_aclk``
     - 727 ps
     - 727 ps
   * - scan chain ends
     - ``scan_in`` (222) in, ``scan_out`` (222) out
     - the chain's clock (see Scan)
     - 409 ps
     - 455 ps
   * - test controls
     - ``scan_en``, ``test_mode`` in
     - held constant in each mode
     - 409 ps
     -

In shift every port has 4.0 ns, 40% of the 10 ns shift period, in each
direction. The hold budget is 0 ps at every port in every mode. An input may
change from the clock edge on, and the engine holds every output until that
edge, so the chip's path from the pin to its register must cover that
register's hold time and any skew between its clock and the engine's.

The engine was timed with every input driven by ``BUFx4_ASAP7_75t_R`` and
every output loaded with 5 fF, at SS (0.63 V, 100 C) and FF (0.77 V, 0 C),
with 5% derates and 27 ps of setup and 8 ps of hold uncertainty. If a
neighbour's driver is weaker or its load larger, time the engine again by its
views. Every input goes to a register near its pin and every output comes
from one, except the scan chain ends, which run by wire between the north pins
and the chains in the tiles.

With these budgets and the tiles timed by their views, the engine's sign-off
in release build 13 (run record "Release build 13") gave +43.1 ps of setup
slack (func, SS) and +7.6 ps of hold slack (func, FF). In the same run the
flow's final latency report gives the core clock 278 to 379 ps after the
clock pin at SS, the latest at ``u_tile_2_0``'s clock pin, and the port
registers lay within 28.0 ps of the mean, inside the 45.5 ps that the clock
check allows. Flat timing of the same layout meets setup and hold in every
mode at SS and FF (+21.2 ps and +7.6 ps) and every tile budget row, the
closest (the hold of ``u_tile_3_0``'s ``psum_out``) with 1.6 ps to spare.

Clocks
------

.. list-table::
   :header-rows: 1

   * - pin
     - func and capture
     - shift
   * - ``clk``
     - 1.1 GHz (909.09 ps)
     - 100 MHz shift clock
   * - ``axi_aclk``
     - 550 MHz (1,818.18 ps), divided from ``clk``
     - the same 100 MHz shift clock

``axi_aclk`` is divided from ``clk`` outside the engine, and at the engine's
pins each of its rising edges must coincide with every second rising edge of
``clk``. The engine has no synchronizer. Its constraints take the two clocks
as aligned at its pins and time the paths between the domains as synchronous
paths, with a window of one core period in each direction. Any offset that
the divider and the chip's clock network leave between the two pins shortens
those paths by the same amount, so it must stay within the clock uncertainty
that the chip assigns. Capture runs both clocks at speed with the same phase.
In shift both pins receive one shift clock, in phase, because the AXI domain's
chain shifts on ``axi_aclk`` and the others on ``clk``.

Resets
------

``rst_n`` (core) and ``axi_aresetn`` (register block) are synchronous and
active low, and the engine has no reset synchronizer. Drive each from a
register on its own clock. Either may be asserted alone.

.. list-table::
   :header-rows: 1

   * - reset alone
     - ports while it is low
     - clears
     - keeps
   * - ``rst_n``
     - ``act_ready``, ``wgt_ready`` and ``psum_valid`` low from the first edge
       that samples it low, and ``psum_credit`` ignored, until 4 edges after
       the last low sample
     - the valid, swap and control bits of the array, the skew valid bits,
       the loader, the bias bank's control, the egress's copies of the last
       cell's valid and swap bits, both layer copies, the credit count, BUSY,
       QUEUED, DONE_COUNT and CREDIT_OVERFLOW
     - the weights, the biases, the data registers and the tap schedule table,
       which every layer loads afresh
   * - ``axi_aresetn``
     - the AXI handshake outputs low from the first edge that samples it low
       until 2 AXI edges after the last, and a transaction in flight dropped
       without a response
     - PASSES, SLOTS and SCHEDULE
     - the whole core domain, so a running and a queued layer go on with their
       loads

The Engine interface, section Resets, gives each edge and the order of the
two resets at power-up. A transfer at the first low edge still completes, and
its slot or beat is lost. ``rst_n`` must reset the accumulator partition
together with the engine, so that both sides restart from a full credit
count.

Partial sums and credits
------------------------

``psum_data`` is 24·N = 48·COLS bits wide, column c in bits [24c+23:24c]. The
first synthesis set COLS to 10, so the array has 20 columns and the port is
480 bits wide, not the 384 bits of the hand-off sheet. PARAMS.COLS reads the
value from the engine. ``psum_valid`` is high for one cycle for each slot, and
the engine never stalls a slot once issued.

CREDITS is an integration parameter in ``conv_pkg`` (64 today). It must equal
the number of partial-sum slots that the accumulator partition can hold. A
credit returned by the accumulator becomes usable by the engine at most
N + 22 + D cycles after the edge that issued its slot, where D is the number of
cycles from the edge at which the accumulator first samples ``psum_valid``
high to the edge at which the engine samples the matching ``psum_credit`` high
(1 for an accumulator that registers its credit). Full rate needs

.. math::

   \mathrm{CREDITS} \ge N + 22 + D

which is 42 + D at COLS = 10, so the present 64 credits cover an accumulator
with D up to 22. With fewer credits the rate drops to CREDITS / (N + 22 + D) of
full.

Lane map and weight stream
--------------------------

The engine never combines columns. The accumulator partition adds column c of
each slot into output channel o(c), line y0 + dy(c) and pixel t + dx(c), and
drops columns whose used(c) is 0, as the Engine interface defines in its
section Lane map. Its implementation must include the line offset dy, which
every grouped or depthwise schedule with more than one output line needs.
Software writes the lane map into the accumulator partition alongside the
engine's tap schedule, and it must give each output location's bias in exactly
one column of one pass.

The buffer partition sends the activations in the order that the lane map
gives, lane l of slot t carrying input channel i(l), line y0 + iy(l) and pixel
t + ix(l). It sends the weight stream in the layout of the Engine interface,
section Weight stream. For each pass in run order that is B = 4 bias beats and
then R = 2 beats for each unmasked row, from row 15 down to row 0.
``wgt_ready`` is low outside a load. For passes without bubbles the buffer
partition must offer a beat in every cycle of a load.

Schedules and rates
-------------------

The schedule search of the reference model lays each layer out as a round of
passes for its group size. For every pass it gives the tap schedule entry (row
lanes and row mask), which software writes into the engine's table, and the
lane map for the accumulator partition. The bench runs these schedules on the
RTL and prints whole MACs per cycle, counted from a layer's first to its last
partial-sum slot.

.. list-table:: MACs per cycle at N = 20
   :header-rows: 1

   * - layer
     - schedule
     - required
     - bound
     - measured
   * - dense 1 x 1, g = 16
     - all 16 input and 20 output channels in every pass, every cell busy
     - 256
     - 320
     - 320 (bench run workload)
   * - grouped 3 x 3, g = 8
     - 14 passes over 3 output lines, 7 for each group (246.9 in the search)
     - 256
     - 288
     - 246 (bench run grouped_g8)
   * - grouped 3 x 3, g = 4
     - 13 passes over 5 output lines, 3 for each group and one shared by all
       four (221.5 in the search)
     - 256
     - 240, out of reach
     - 221 (bench run grouped_g4)
   * - depthwise 3 x 3, g = 1
     - 16 passes over 8 output lines, one channel a pass
     - 144
     - 75, and 72 with at most 16 passes
     - 72 (bench run depthwise)

Each bound is the most that an array with one weight per cell, one
activation per row and one partial sum per column can give at that group size
(Engine specification, section Throughput bound). The depthwise bound of 75
comes from an exhaustive count of the distinct products that a pass can make
in one slot, and since a round holds at most 16 passes (the depth of the tap
schedule table), no depthwise layout gives more than 72 (run record Depthwise
layout and bound). For g = 8, a count of the rows that each channel
needs shows that no round of at most 16 passes gives more than 246.9, so the
required 256 is out of reach. For g = 4, the same count and an exact program
show that no layout reaches the bound of 240; the best layout gives 221.5, and
230.4 (6 lines in 15 passes) is undecided (run records Group-of-8 rounds above
246.9 and Group-of-4 layouts with rows named per channel). The g = 4, g = 8 and depthwise rates miss the required figures and
stand open (see Open items).

The bench's layers have lines of 80 pixels, so each pass has 80 slots. A pass
of at least L_min = 78 slots is followed by the next without bubbles, because
the next pass's weights load only after the previous swap has left the array.
L_min holds two slots of margin, since the engine needs 76 with every row
unmasked and fewer with masked rows. A layer whose passes have S < 76 slots
runs at about S / 76 of the rate in the table with every row unmasked, faster
with masked rows, and at no less than S / 78 in any case. The rates also
assume that the activations and weights keep up and that credits are free.

Scan
----

.. list-table::
   :header-rows: 1

   * - mode
     - ``scan_en``
     - ``test_mode``
     - clocks
   * - func
     - 0
     - 0
     - ``clk`` and ``axi_aclk``
   * - shift
     - 1
     - 1
     - 100 MHz shift clock on both
   * - capture
     - 0
     - 1
     - ``clk`` and ``axi_aclk`` at speed

While ``test_mode`` is 1 the engine holds ``act_ready``, ``wgt_ready``,
``psum_valid`` and the AXI handshake outputs low, so the neighbouring
partitions see no transfer. ``scan_en`` also opens every clock gate in shift,
so every flop shifts, and it reaches the tiles through buffers only, so the
top and the tiles capture at the same edge. ``scan_en`` and ``test_mode``
must change only between shift and capture. Sign-off holds each constant
within a mode, and the layout times both against the shift clock with the
shift mode's 4.0 ns.

The engine has 222 chains. Their ends are the pins of ``scan_in`` and
``scan_out``, on the north edge on M5 with the clock, reset and test pins and
the register bus:

.. list-table::
   :header-rows: 1

   * - ports
     - chains
     - clock
     - flops a chain
   * - 0 to 151
     - 19 in each tile, chain j of ``u_tile_R_C`` on port 19k + j with
       k = 2R + C
     - ``clk``
     - 141 or 142
   * - 152 to 220
     - 69 in the top's core domain
     - ``clk``
     - 140 or 141
   * - 221
     - 1 in the top's AXI domain
     - ``axi_aclk``
     - 134

The lengths come from the run record Scan chain length, and the floorplan
check holds the stitched chains to them. The longest chain is 6% longer than
the shortest. Every flop inverts the data, because the ASAP7 scan flop has a
QN output. Take the length and order of each chain from the stitched netlist
(``conv_engine.v`` over ``conv_tile.v``). The chains have been flushed and
taken through one shift, capture and shift sequence in simulation, and no
pattern count or fault coverage has been computed.

Monitor keep-out
----------------

Every tile has a 10 x 10 um keep-out for the chip's thermal and process
monitor, at the same place in each tile. It holds no cells and no wiring on M1
to M4, and the tile's M5 and M6 straps cross it. It is snapped outwards to
sites and rows, from (57.888, 20.250) to (67.932, 30.510) um in the tile's
frame, with its centre at (62.91, 25.38) um. It lies 12.7 um from the tile's
north edge and covers no pin. In the engine's abstract each of the eight
keep-outs is an opening on M1 to M4, placed with its tile instance, and open
on M5 to M7 between the wires that cross it.

The place comes from the project's thermal estimate (``make thermal``), which
spreads the workload's power map of both levels, bands included, at three
spreading lengths, because the spreading length in the die is not known well.
The hottest spot moves by up to 40 um in the tile's frame with the length, so
the keep-out sits where its worst distance to the spot over the three lengths
is small. Read on release build 13 over the workload's sustained dense
layer (run record "Release build 13"), the estimate gives:

.. list-table:: Hottest spot of the workload's power map
   :header-rows: 1

   * - spreading length
     - hottest spot in the engine
     - nearest keep-out
     - from its edge
   * - 25 um
     - (77.5, 30.5) um
     - ``u_tile_3_0``
     - 10.7 um
   * - 50 um
     - (107.5, 82.5) um
     - ``u_tile_2_0``
     - 17.1 um
   * - 100 um
     - (111.5, 103.5) um
     - ``u_tile_2_0``
     - 18.6 um

The monitor goes in the keep-out of ``u_tile_2_0``, the nearest at 50 and
100 um, and the other seven keep-outs stay empty. The estimate places the
peak, not a temperature. Outside the keep-out the tile's power is even over
its width within 5%, so at 25 um the engine's own cells place the spot: the
middle part of the south band, from 40 to 160 um, holds the deskew of the
west tile column under ``u_tile_3_0``'s keep-out and holds the spot beside
it. At 50 and 100 um the spot lies near the power's centre. The thermal
check holds every layout to a nearest keep-out within 20 um of the spot at
each length; release build 13 leaves 2.9 um of that at 50 um and 1.4 um at
100 um. When you rebuild the engine, or move cells in its south band, run
``make thermal`` again.

The monitor's wires leave the keep-out upwards. Over each keep-out the
abstract obstructs M5 to M7 only where a wire, via or strap of the engine or
of the tile lies, grown by the layer's minimum spacing (0.024 um on M5,
0.032 um on M6 and M7); M1 to M4 are open, and M8 and M9 carry nothing but
the supply straps, which run across the whole engine and over the keep-outs
lie 1.6 um wide on a 3 um pitch, with 1.4 um between them.
A via stack can therefore rise from M4 in the keep-out through free tracks of
M5 to M7 to M8 between two straps, and run on M8 or M9 between the straps to
the engine's edge or to the monitor's controller. In the abstract of the
layouts of run record "Port budgets as numbers" (``make views-engine``), M5
to M7 are left 69%, 77% and 80% free over the keep-outs, and the read-back
check finds room for a 0.1 um square via stack over 11.2 to 12.7 um2 of each
keep-out. The free tracks are those that this layout leaves; no track is
reserved, so each release's abstract states its own and the read-back check
fails where a keep-out has none.

.. figure:: engine_keepout_access.png

   The abstract over the keep-out of ``u_tile_2_0`` (outlined in black) and
   1 um around it: obstructions on M5 (blue), M6 (green) and M7 (orange), and
   the supply straps on M8 (red) and M9 (violet). Outside the keep-out M5 to
   M7 are obstructed in full. A via stack can rise wherever M5 to M7 are free
   and M8 carries no strap: the white areas and those in violet alone. Drawn
   by ``make doc/engine_keepout_access.png`` from the abstract of release
   build 13 (run record "Release build 13").

Power
-----

The engine's grid assumes VDD and VSS bumps alternating on a 60 um grid, with
the first bump centre 30 um from the engine's south-west corner in each
direction, VDD where the sum of the column and row indices is even, and a
20 um footprint on M9. Over the 224.2 x 244.1 um engine that gives 16 bumps.
``signoff/engine_bumps.py`` writes the bump map with its feed points from the
routed engine:

.. list-table:: Bumps, centres in um from the engine's south-west corner
   :header-rows: 1
   :stub-columns: 1

   * - y
     - x = 30
     - x = 90
     - x = 150
     - x = 210
   * - 210
     - VSS
     - VDD
     - VSS
     - VDD
   * - 150
     - VDD
     - VSS
     - VDD
     - VSS
   * - 90
     - VSS
     - VDD
     - VSS
     - VDD
   * - 30
     - VDD
     - VSS
     - VDD
     - VSS

M8 (horizontal) and M9 (vertical) carry nothing but pairs of 1.6 um VDD and
VSS straps on a 6 um pitch, placed so that every bump's footprint covers at
least three straps of its own rail. The engine's abstract has these straps as
its supply pins. Below them, M7 straps on the same pitch run over the tiles and
bands and join the tiles' M6 straps, and the tiles have M5 and M6 straps and
followpins on M1 and M2. If the chip places the engine at another offset to
its bump array, every instance's drop changes and the figures below must be
computed again at that offset.

Over the workload's sustained dense layer (bench run workload, from 762 to
1814 ns, TT) the engine draws 112.7 mW (engine sign-off in release build 13,
run record "Release build 13"). In the same run the engine's own static
drop, from the bumps to the tiles' pins, was 1.67% (11.7 mV) against its
share of 1.9%.

The limit is a static drop of 3% per rail in every tile instance at 1.25 times
the workload's power. Each figure below is 1.25 times the sum of the engine's
worst drop at the instance's pins and the tile's own worst drop (Engine
specification, section IR drop).

The table comes from ``make instance-drop`` on the engine's sign-off in
release build 13 (run record "Release build 13", the tiles' power over the
same window counted in the engine's drop) and the tile's own drop of 0.207%
(VDD) and 0.246% (VSS) from the tile's sign-off in the same build, 11.0 mW
a tile. The worst is 2.349% (``u_tile_3_0``, VDD).

.. list-table:: Worst drop per rail at 1.25 times the workload's power
   :header-rows: 1

   * - instance
     - VDD
     - VSS
   * - ``u_tile_0_0``
     - 1.782%
     - 1.879%
   * - ``u_tile_0_1``
     - 1.963%
     - 1.799%
   * - ``u_tile_1_0``
     - 2.136%
     - 1.669%
   * - ``u_tile_1_1``
     - 1.878%
     - 2.012%
   * - ``u_tile_2_0``
     - 1.803%
     - 2.016%
   * - ``u_tile_2_1``
     - 2.111%
     - 1.890%
   * - ``u_tile_3_0``
     - 2.349%
     - 1.817%
   * - ``u_tile_3_1``
     - 1.978%
     - 2.242%

Tile pin order
--------------

``doc/conv_tile_pin_order.txt`` lists every signal pin of ``conv_tile`` with
its edge, index, layer and position, each edge in clockwise order from the
south-west corner. ``make doc/conv_tile_pin_order.txt`` writes it from the
routed tile's DEF, and the committed copy comes from the routed tile of the
commit that changed it last.

Open items
----------

The engine is not signed off. Its sign-off in release build 13 gave
SIGNOFF OPEN, with every check passed and three throughput goals open. These
items stand open in the project's list of open items, each with its figure:

.. list-table::
   :header-rows: 1

   * - item
     - measured
     - required
     - reason
   * - grouped 3 x 3, g = 4
     - 221 MACs per cycle (bench run grouped_g4)
     - 256
     - the bound is 240 and no layout reaches it; the best layout gives 221.5
   * - grouped 3 x 3, g = 8
     - 246 MACs per cycle (bench run grouped_g8)
     - 256
     - no round of at most 16 passes gives more than 246.9, which the layout
       gives
   * - depthwise 3 x 3
     - 72 MACs per cycle (bench run depthwise)
     - 144
     - no depthwise layout can give more than 72

Flat timing of release build 13 meets every one of the 88 tile budget rows,
and the engine's timing by the tile views agrees with it within 1.2 ps. If
you rebuild the engine, run both again.

The route for the monitor's wires (see Monitor keep-out) is open as well.
