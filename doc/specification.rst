Engine specification
====================

The engine (``conv_engine``) is a weight-stationary systolic array of INT8
multiply-accumulate cells for grouped convolutions, hardened in ASAP7 at
1.1 GHz. It has 16 rows and N = 2·COLS columns. Eight copies of one hardened
tile (``conv_tile``, 4 rows by COLS columns) hold the cells. The engine top
around them holds the input and output stages, the channel-rotation crossbar,
the skew and deskew registers, the weight loader, the bias bank, the sequencer
and the AXI4-Lite register block. The design has no macros and no memories.

What you can see at the engine's ports and registers is specified in the
Engine interface page. This page describes how the engine is built to behave
that way, how it is laid out and clocked, and which budgets each level has to
meet. A figure that no run has given yet is marked as an estimate, and a figure
that a run will give is marked as to be measured.

Levels
------

.. list-table::
   :header-rows: 1

   * - level
     - module
     - instances
     - cells (plan's estimate)
   * - tile
     - ``conv_tile``
     - ``u_tile_R_C``, R = 0 to 3 from the north, C = 0 and 1 from the west
     - 24,000
   * - engine
     - ``conv_engine``
     - one
     - 16,000 in the top, 208,000 in all

Array row r runs from 0 (north) to 15 and array column c from 0 (west) to
N − 1. Tile ``u_tile_R_C`` holds rows 4R to 4R + 3 and columns C·COLS to
C·COLS + COLS − 1, and inside it the local row is i = r − 4R and the local
column j = c − C·COLS. The engine instantiates the tile with no parameter
override, so every size comes from the package ``conv_pkg``.

Column count
------------

COLS is the one sizing parameter. It is set once, after the first synthesis, to
the value between 6 and 10 that brings the tile nearest 24,000 placed cells.
The first tile synthesis (run record "First tile synthesis") found a MAC cell
of about half the planned size, so no allowed value reaches 24,000 cells, and
COLS is 10, the nearest. The array therefore has N = 20 columns.

COLS is set in ``conv_pkg`` only, and every width follows from it. Every figure
that depends on COLS is in the table below, and where this page gives a single
number it is for COLS = 10.

.. list-table:: Figures that depend on COLS
   :header-rows: 1
   :stub-columns: 1

   * - COLS
     - 6
     - 7
     - 8
     - 9
     - 10
   * - columns N = 2·COLS
     - 12
     - 14
     - 16
     - 18
     - 20
   * - ``psum_data`` bits, 24·N
     - 288
     - 336
     - 384
     - 432
     - 480
   * - bias beats B = ⌈24·N / 128⌉
     - 3
     - 3
     - 3
     - 4
     - 4
   * - beats per weight row R = ⌈8·N / 128⌉
     - 1
     - 1
     - 1
     - 2
     - 2
   * - bubble-free pass length L_min = N + B + 16R + 22
     - 53
     - 55
     - 57
     - 76
     - 78
   * - cycles from acceptance to ``psum_valid``, N + 20
     - 32
     - 34
     - 36
     - 38
     - 40
   * - peak MACs per cycle, 32·COLS
     - 192
     - 224
     - 256
     - 288
     - 320
   * - deskew data registers, 24·N(N − 1)/2
     - 1,584
     - 2,184
     - 2,880
     - 3,672
     - 4,560

At COLS = 6 and 7 the peak lies below the 256 MACs per cycle that dense layers
require, so only 8 to 10 can meet the dense target. From COLS = 9 on, a weight
row needs two beats of the 128-bit stream, which lengthens L_min by 19 cycles
or more.

Data flow
---------

Activations enter on the west. Each slot passes the ingress register, the two
registers of the crossbar and the skew registers, and then moves east one cell
per cycle along the 16 rows, crossing from the west tile to the east tile in
one cycle. Partial sums start at the top of each column with the column's bias,
move south one cell per cycle, cross each tile boundary in one cycle, pass the
output deskew and leave on the south. Weights enter on the west, are gathered
into rows by the loader in the north band and shift south through the cells'
shadow registers.

The array never stalls. When the sequencer has no slot to issue, it issues a
bubble, which moves through the array with its valid bit low and keeps the
clocks of the registers it passes gated.

The table follows one slot accepted at edge E, and you can derive every
alignment on this page from it.

.. list-table::
   :header-rows: 1

   * - register
     - takes slot t at edge
   * - ingress register (``act_ingress``)
     - E
   * - lane register (crossbar stage 1)
     - E + 1
   * - row register (crossbar stage 2)
     - E + 2
   * - ``act_q`` of cell (r, c)
     - E + 3 + r + c
   * - ``prod_q`` of cell (r, c)
     - E + 4 + r + c
   * - ``psum_q`` of cell (r, c)
     - E + 5 + r + c
   * - deskew output, every column aligned
     - E + N + 19
   * - ``psum_data`` and ``psum_valid`` registers
     - E + N + 20

The sum from cell (r − 1, c) is therefore in ``psum_q`` at the edge before cell
(r, c) adds its own product to it. Row 0 takes the slot at E + 3, which counts
as four cycles against the limit of five.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - level
     - job
   * - ``mac_cell``
     - tile
     - one weight, one product and one partial sum, in three register stages
   * - ``act_ingress``
     - engine
     - 128-bit register with a two-entry skid buffer, so that ``act_ready`` is
       a register output
   * - ``lane_crossbar``
     - engine
     - row r takes lane ``row_lane[r]``, any lane to any row, in two registers
   * - ``row_skew``
     - engine
     - delays row r by r cycles, with its valid and swap bits
   * - ``weight_loader``
     - engine
     - turns the weight stream into bias beats and array rows, and shifts the
       rows into the columns
   * - ``bias_bank``
     - engine
     - active and shadow 24-bit bias of each column, swapped at the column's
       wavefront
   * - ``column_deskew``
     - engine
     - delays column c by N − 1 − c cycles so that one slot of every column
       leaves together
   * - ``psum_egress``
     - engine
     - output register, ``psum_valid`` and the credit count
   * - ``layer_sequencer``
     - engine
     - layer copies, passes, tap schedule, issue, loads, swap marks and status
   * - ``tap_table``
     - engine
     - the tap schedule table, in the core domain
   * - ``axi_regs``
     - engine
     - AXI4-Lite slave and the AXI-domain registers
   * - ``clock_gate``
     - both
     - wrapper of ``ICGx1_ASAP7_75t_R`` with its test enable on ``scan_en``

MAC cell
~~~~~~~~

The cell has three registers in line. The activation register passes the
activation east, stage 1 registers the signed 8 x 8 product and stage 2 adds it
to the partial sum from the north and registers 24 bits. Only the valid
and swap bits are reset. The data registers have no reset, because every value
they hold is either qualified by a valid bit or replaced by a load before use.

.. list-table::
   :header-rows: 1

   * - register
     - bits
     - takes
     - clock enabled by
     - reset
   * - ``act_q``
     - 8
     - ``act_in``
     - ``act_in_valid``
     - none
   * - ``act_valid_q``
     - 1
     - ``act_in_valid``
     - every edge
     - 0
   * - ``act_swap_q``
     - 1
     - ``act_in_valid & act_in_swap``
     - every edge
     - 0
   * - ``weight_q``
     - 8
     - ``shadow_q``
     - ``act_in_valid & act_in_swap``
     - none
   * - ``prod_q``
     - 16
     - signed ``act_q`` times signed ``weight_q``
     - ``act_valid_q``
     - none
   * - ``prod_valid_q``
     - 1
     - ``act_valid_q``
     - every edge
     - 0
   * - ``psum_q``
     - 24
     - ``psum_in`` plus sign-extended ``prod_q``, wrapping at 24 bits
     - ``prod_valid_q``
     - none
   * - ``shadow_q``
     - 8
     - the shadow register of the row above (row 0 of a tile takes
       ``wgt_in_data``)
     - ``wgt_in_shift``, one gate for each tile column
     - none

``act_out``, ``psum_out`` and the tile's ``wgt_out_data`` are register outputs,
so every tile output is driven by a flop. The active weight changes at the
edge at which the swap slot enters ``act_q``. The product of the last slot of
the old pass is registered at that edge with the old weight, and the first slot
of the new pass meets the new one.

Activation path
~~~~~~~~~~~~~~~

``act_ingress`` takes a slot whenever ``act_valid`` and ``act_ready`` are both
high and offers its head entry to the sequencer. The sequencer issues one slot
a cycle while all of these hold:

* a layer is running,
* the pass's weights are loaded (checked for the pass's first slot, which
  carries the swap mark),
* the ingress holds a slot,
* the credit count is above zero.

Otherwise it issues a bubble. The lane register, placed at mid-height of the
west band, takes the 128-bit slot, its valid and swap bits and the 64-bit
``row_lane`` select of the slot's pass. The row register beside each tile row
then selects lane ``row_lane[r]`` for row r. ``row_skew`` delays row r by r
further registers (row 0 by none), and its last register drives the tile's
west pins.

Weight path and double buffering
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The loader takes the weight stream through a two-entry buffer of its own, so
``wgt_ready`` is a register output. One load writes B bias beats into the bias
bank's shadow registers and then makes 16 row steps, from row 15 down to row 0.
A row whose mask bit is 1 gathers R beats into an N·8-bit row register. A
masked row is all zeros and takes no beat. Each row step ends with a shift
pulse. One register stage beside each tile row carries the pulse to
``wgt_in_shift`` of both tiles of that row, so that all eight tiles shift at
the same edge, and the same stage carries the row into ``wgt_in_data`` of
``u_tile_0_0`` and ``u_tile_0_1``. ``wgt_out_data`` of ``u_tile_R_C`` drives
``wgt_in_data`` of ``u_tile_(R+1)_C``, and the row shifted in first ends in
row 15.

The next pass's weights load into the shadow registers while the current pass
runs. A load may start only after the previous pass's swap mark has left the
last cell (15, N − 1), because a cell that has not yet swapped still needs its
shadow weight. The engine registers ``act_out_valid[3] & act_out_swap[3]`` of
``u_tile_3_1`` for this, and the loader waits for that register. After reset no
swap is outstanding.

The bubble-free pass length L_min (Engine interface, section Loading and double
buffering) follows from this wait. A slot accepted at E issues at E + 1,
reaches the last cell at E + N + 17, and the engine registers its passage one
edge later. The next load starts at E + N + 19 and takes B + 16R beats, the
last at E + N + B + 16R + 19 when the stream keeps up. The next pass's first
slot issues two edges after that beat, N + B + 16R + 20 cycles after the first
slot of the pass before. A masked row takes one cycle and no beat, so at
R = 2 a load with masked rows ends sooner. L_min = N + B + 16R + 22 is the
bound, with two cycles of margin over the design, and the design must not need
more. A pass of S slots therefore takes at most max(S, L_min) cycles. If you
map a layer into passes shorter than L_min, it keeps at least the fraction
S/L_min of its rate.

Loads run ahead of issue by one pass at most. The first pass of a queued layer
loads under the last pass of the running one in the same way.

Bias bank
~~~~~~~~~

Each column has a shadow bias, written from the bias beats, and an active bias,
which drives ``psum_in_data`` of its column in ``u_tile_0_0`` or ``u_tile_0_1``.
The swap mark of row 0 leaves the crossbar's row register at E + 2. The bank
registers it into an N-bit shift register (``sw[0]`` at E + 3, ``sw[c]`` at
E + 3 + c) and copies the shadow bias of column c into the active one at
E + 4 + c. That edge lies exactly between the stage-2 additions of cell (0, c)
for the last slot of the old pass (E + 4 + c) and for the first slot of the new
pass (E + 5 + c).

Partial-sum path
~~~~~~~~~~~~~~~~

``psum_out_data`` of ``u_tile_R_C`` drives ``psum_in_data`` of
``u_tile_(R+1)_C``. The deskew delays column c of the bottom tiles by N − 1 − c
registers, so every column of slot t is aligned at E + N + 19. The slot's valid
bit is ``act_out_valid[3]`` of ``u_tile_3_1`` (cell (15, N − 1), at E + N + 17),
delayed by two registers in the engine. ``psum_egress`` registers the N·24 bits
and ``psum_valid`` at E + N + 20. Under a port hold ``psum_valid`` is 0.

Credits
~~~~~~~

The credit counter starts at CREDITS. It drops by one for each issued slot and
rises by one for each counted ``psum_credit`` pulse, which is registered at its
pin in the egress. A counted credit that meets a full count is dropped and sets
CREDIT_OVERFLOW. The counter lives in the sequencer, which adds a counted
credit before it takes off a slot issued at the same edge. The issue tests a
registered flag that the count is above zero (``credit_ok_q``) rather than the
count itself. How many credits full rate needs is given in the Integration
notes, section Partial sums and credits.

Sequencer and layer copies
~~~~~~~~~~~~~~~~~~~~~~~~~~

The sequencer holds two copies of the layer descriptor (PASSES, SLOTS, BASE
and LENGTH), the current one and the next one. Both live in the core domain
and are reset by ``rst_n`` only, so an AXI reset leaves them and their weight
loads running. A start makes its copy current when no layer is current, and
next otherwise. When the current layer has issued its last slot and a next copy
is held, the next copy becomes current at once, since its pass 0 has loaded
under the last pass.

The tap schedule table (``tap_table``) also lives in the core domain. It has
TABLE_DEPTH entries, each with 16 four-bit row lanes and a 16-bit row mask, and
no reset. Pass i of a layer uses entry (BASE + (i mod LENGTH)) mod 16. The
loader reads the entry's mask when it starts the pass's load, and the crossbar
select is taken when the pass's first slot issues.

The completion count follows each layer's last slot. Its issue enters a delay
line of N + 19 stages, whose end is reached at the edge at which that slot's
``psum_valid`` rises, and that edge increments DONE_COUNT (8 bits, wrapping).
BUSY is the OR of the current copy, the next copy and every mark in the delay
line. QUEUED is the next copy's valid bit. CREDIT_OVERFLOW is set by its event
and cleared by a clear request from the AXI domain, and an event in the same
core cycle as the clear wins.

Register block
~~~~~~~~~~~~~~

``axi_regs`` runs on ``axi_aclk``. It holds PASSES, SLOTS and SCHEDULE, reset by
the AXI reset, and separate write-address and write-data buffers. Every
handshake output is a register. The clocks are synchronous, so the paths between
the domains are timed and there is no synchronizer. The crossings work as
follows:

* An accepted start raises a request for exactly one AXI cycle, which is two
  core cycles. The core detects its rising edge, so it sees exactly one start,
  and copies PASSES, SLOTS, BASE and LENGTH at that edge. Two requests are
  never adjacent, because every write waits for its response.
* A STATUS clear uses the same one-cycle request and rising-edge detection.
* A table write holds its entry, word and data for one AXI cycle, and the core
  writes the table at both core edges that see it, which is harmless.
* Reads of core-domain registers (status, credit count, table entries) go
  straight over the timed path into the AXI read data register.

Mapping of grouped convolutions
-------------------------------

A column's partial sum adds all 16 rows, so a product belongs in a column only
if its row carries an input channel of the column's group. Each group therefore
takes its own rows and columns, laid out block-diagonally, and the blocks
outside them hold zero weights. Further kernel taps of the same group fill the
space inside a group's block in two ways:

* Vertical taps. The buffer partition sends one channel from several input
  lines on separate lanes, and the crossbar puts them on separate rows. A
  column of output line dy then takes kernel row ky = iy − dy from the row of
  input line iy.
* Horizontal taps. Columns of one output channel that hold kernel columns 0, 1
  and 2 each add their own tap to a different output pixel of the same slot.

The engine never combines columns. The accumulator partition adds each column
into the output location that the pass's lane map gives (Engine interface,
section Lane map), and the bench's reference accumulator does the same. The
reference model's schedule search chooses the rows, columns and lane map of
each pass for a given group size, and the bench runs the schedules it finds.

Throughput bound
~~~~~~~~~~~~~~~~

A cell is useful when its product is a term of the layer that no other cell
computes for the same output location. By the lane map, row r carries input
channel i on input line offset iy at pixel offset ix, and column c collects
output channel o at line offset dy and pixel offset dx. The product of cell
(r, c) is then the term of kernel tap (ky, kx) = (iy − dy, ix − dx), so the
cell is useful only if i and o lie in one group and both ky and kx lie in 0
to 2 (for a 3 x 3 kernel).

A pass sweeps the pixels of its lines once, slot t at pixel t. A column of
dx = −1 reaches every output pixel of the line, but a column of dx = 0 or −2
misses the pixel at one end, and the product it would owe there reads padding
only if the row has ix = 0. Such a column therefore takes kernel column
kx = −dx from rows at pixel offset 0 and nothing else, and the bias of every
output location goes in a column of dx = −1.

Three limits follow, and the bound is the smallest of them:

* Columns. The useful rows of a column carry the g input channels of its
  group at the nine offsets of one 3 x 3 window, so at most min(16, 9g) of its
  16 cells are useful.
* Rows. A row is useful in the columns of its group's g output channels whose
  offsets lie in one 3 x 3 window, so in at most min(N, 9g) columns.
* Coverage. Each output location needs 9g terms, each computed once, and a
  column gives at most 16 of them in one pass, so the terms of one location
  take ⌈9g/16⌉ column-passes, of whose cells at most 9g are useful.

.. math::

   U(g) \le \min\Big(N \min(16, 9g),\ 16 \min(N, 9g),\ \frac{9g \cdot N}{\lceil 9g/16 \rceil}\Big)

useful MACs per slot. For a 1 x 1 kernel, g takes the place of 9g. Passes
shorter than L_min lower the figure to no less than S/L_min of it, and fill
and drain do not count (a rate is measured from a layer's first to its last
partial-sum slot).

A layout is a round of P passes that covers S output lines and repeats one
round lower. The round makes all 144·g·S terms of its lines, so the layout runs
at 144·g·S/P MACs per cycle, and P is at most 16, the depth of the tap schedule
table. The schedule search (``model/schedule.py``) takes the best of three
kinds of layout and checks every term of the round to be made exactly once
and every bias to be given once in a column of dx = −1. Its packed search cuts
the taps into blocks of channels times rectangles of kernel rows and columns.
The other two kinds follow.

Depthwise layers
^^^^^^^^^^^^^^^^

For g = 1 a column adds products of its own channel only, so a pass falls
apart into channels. The products of one channel at output line dy depend only
on its rows at input lines dy to dy + 2. The search counts every choice of rows
and columns of one channel line by line, with the rows of the last two lines
as state, for every number of rows and columns, and then splits the 16 rows
and N columns over the channels in the best way (``depthwise_slot_bound``). No
pass makes more than 75 distinct products a slot, so 75 is the depthwise
bound. A row at pixel offset 0 is useful in nine columns only if the columns
of all three output lines around it are present, and 16 rows leave too few
columns for that. The largest S/P with P ≤ 16 and 144·S/P ≤ 75 is 1/2, so 72
MACs per cycle is the most that any depthwise layout can give on this engine.

The line layout gives 72. Each pass holds one channel over S = 8 output
lines, so a round takes 16 passes. Input lines 0 to 9 each have a row at pixel
offset 0, and lines 1 to 6 a second row at −1. An output line whose three input
lines all have both rows takes two columns (dx = −1 for kernel columns 0 and 1,
dx = −2 for kernel column 2), and every other output line takes three, one for
each kernel column. A pass then holds 16 rows and 20 columns.

Groups of 8
^^^^^^^^^^^

The coverage limit asks 5 columns of each output location for g = 8 (72 terms
in columns of at most 16), so a layout at the bound of 288 fills four of them
and half of the fifth. The layout search (``model/layout_search.py``) gives
every channel of a group the same two positions (iy, ix) in a pass, so that a
column adds the same one or two taps for all eight channels. For fixed pass
rows an integer program picks, for each output line, how many of its output
channels take each plan, a plan being a set of columns that covers the nine
taps. A local search changes the rows of one pass at a time until every pass
fits in N columns. It finds 7 passes a group for S = 3, which gives a round of
14 passes and 246.9 MACs per cycle. The search writes the rows and plans to
``model/layouts.txt``, and the schedule search reads them from there.

No layout of groups of 8 gives more than 246.9. A row makes at most one term
in each of the 20 columns of its pass, and a channel has 24, 48 or 72 terms
with their input on a line that meets one, two or three output lines of the
round. It therefore needs 2, 3 or 4 rows there, 4S + 2 rows for S lines, and
the 16 channels fit in P passes of 16 rows only for P ≥ 4S + 2. Within 16
passes S/P is at most 3/14, which is 246.9 (run record "Group-of-8 rounds
above 246.9"). The count holds for any rows, so no layout on this array meets
the target of 256 for groups of 8.

Groups of 4
^^^^^^^^^^^

For g = 4 the packed search keeps 8 passes over 3 lines (216 MACs per cycle).
A round runs at 576·S/P, and within 16 passes the figures above 216 are 221.5
(S = 5 in 13 passes), 230.4 (S/P = 2/5) and the bound of 240 (S = 5 in 12).

The layout search also solves one group with rows named per channel, in an
exact program over the rows, the columns and the column that makes each term.
It lays five lines of a group out in three passes of its own and a quarter of
a pass (4 rows, 5 columns) that all four groups share. The round takes 13
passes and runs at 221.5 MACs per cycle. The program happens to put every
channel of the group at the same positions: pixel offset 0 on input lines 0
to 3, 1 to 4 and 3 to 6, and in the shared pass line 5 at offset −1, whose four
columns add the last kernel row of kernel column 0 for line offset 3. The
layout search writes it to ``model/layouts.txt``, and the schedule search
reads it from there.

No round reaches 240, and 230.4 is out of reach for S = 2 and 4. A row makes
at most one term in each of the 20 columns of its pass, and a channel has 12,
24 or 36 terms with their input on a line, so it needs 2S + 2 rows for S
lines. S = 2 in 5 passes has too few rows. S = 4 in 10 passes and S = 5 in 12
have exactly enough, so each row of an inner line makes at least 16 terms
and its pass holds at least 16 columns of its group. A count of the passes
that these rows and the rows of the edge lines need rules out S = 4, and an
exact program over one group with its rows on each line fixed rules out
S = 5 (run record "Group-of-4 layouts with rows named per channel"). S = 6 in
15 passes has 16 rows to spare and stays undecided. Over layouts whose
channels share their positions, a program with counting sums rules out a
group with three passes of its own whose share of the three shared passes is
1 + 1 + 1 positions with 5 columns each, 2 + 1 with 10 and 5, or 3 in one pass
with 12 columns; 3 in one pass with 15 columns, other splits, and channels of
a group at different positions stay undecided (run records "Group-of-4 rounds
of 6 lines in 15 passes" and "Group-of-4 shares ruled out by counting").

.. list-table:: MACs per cycle at N = 20
   :header-rows: 1

   * - layer
     - required
     - bound
     - schedule search and bench
   * - dense 1 x 1, g = 16
     - 256
     - 320
     - 320 (bench run workload)
   * - grouped 3 x 3, g = 8
     - 256
     - 288 (246.9 with 16 passes)
     - 246.9, bench 246 (bench run grouped_g8)
   * - grouped 3 x 3, g = 4
     - 256
     - 240, out of reach
     - 221.5, bench 221 (bench run grouped_g4)
   * - depthwise 3 x 3, g = 1
     - 144
     - 75 (72 with 16 passes)
     - 72 (bench run depthwise)

The schedule search prints the bound and the figure it reaches for every group
size from 1 to 16, and the bench measures the g = 4, g = 8 and depthwise
figures on the RTL (it prints whole MACs per cycle). The dense 1 x 1 workload
has 16 input and 20 output channels, so every cell is busy, and a dense 3 x 3
layer of 16 channels reaches 288 in the search. The g = 4 and depthwise
targets lie above their bounds, so an array with one weight per cell, one
activation per row and one partial sum per column cannot meet them. The g = 8
target lies below its bound but above every layout of at most 16 passes. The locked goals keep
the required figures, and each miss stands in signoff/pending with its measured
figure and bound as the reason.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - port
     - SDC clock in func and capture
     - period
     - in shift
   * - ``clk``
     - ``core_clk``
     - 0.90909 ns (1.1 GHz)
     - ``shift_clk``, 10 ns
   * - ``axi_aclk``
     - ``axi_clk``
     - 1.81818 ns, divided from ``clk`` outside the engine
     - ``shift_clk``, 10 ns

Every rising edge of ``axi_clk`` falls on a rising edge of ``core_clk``, every
second one. The paths between the two clocks are timed as synchronous paths,
with a window of one core period in each direction. The tile has ``clk`` only.

The port budgets count from the mean clock arrival at the level's registers,
so every register on a port path must be clocked within 45 ps (5% of the
core period) of that mean at every corner. A register group behind one clock
gate gets that only if it is placed as one cluster. For this reason the
weight loader's input entries stand beside the weight pins rather than along
the north band.

.. list-table::
   :header-rows: 1

   * - mode
     - ``scan_en``
     - ``test_mode``
     - clocks
   * - func
     - 0
     - 0
     - ``core_clk``, ``axi_clk``
   * - shift
     - 1
     - 1
     - ``shift_clk`` on ``clk`` and ``axi_aclk``
   * - capture
     - 0
     - 1
     - ``core_clk``, ``axi_clk`` at speed

``test_mode`` holds ``act_ready``, ``wgt_ready``, ``psum_valid`` and the AXI
handshake outputs low, so that the neighbouring partitions see no transfer
while the engine is under test. It does nothing else, and the tile has no
``test_mode`` pin.

Resets
------

Both resets are synchronous and active low, because the ASAP7 scan flops have
no asynchronous reset. ``rst_n`` resets the core domain through a pipeline of
registers, so that the reset reaches the far tiles without a long path and each
stage enters and leaves reset a fixed number of edges after the pin:

.. list-table::
   :header-rows: 1

   * - register
     - placed
     - takes
     - resets or drives
   * - ``rst_q1``
     - at the ``rst_n`` pin
     - ``rst_n``
     - the engine's own logic, while it is 0
   * - ``rst_q2[R]``
     - beside tile row R
     - ``rst_q1``
     - ``rst_n`` of ``u_tile_R_0`` and ``u_tile_R_1``
   * - ``rst_q`` (tile)
     - inside each tile
     - tile ``rst_n``
     - the cells' valid and swap bits, while it is 0
   * - ``rst_q3``
     - engine
     - ``rst_q2``
     - the egress's copies of the last cell's valid and swap bits, while it
       is 0, and the end of the port hold
   * - ``axi_rst_q1``
     - at the ``axi_aresetn`` pin
     - ``axi_aresetn``
     - the AXI logic, while it is 0

``rst_q1`` may be duplicated per unit where its fan-out asks for it. The core
port hold is ``~rst_n | ~rst_q1 | ~rst_q2 | ~rst_q3 | test_mode``. While it is
1, the ``act_ready``, ``wgt_ready`` and ``psum_valid`` registers take 0 and
``psum_credit`` is not counted. STATUS.RESETTING is a core register that takes
``~rst_n | ~rst_q1 | ~rst_q2``. It leaves ``rst_q3`` out, so it falls one edge
before the ports reopen. The AXI hold is
``~axi_aresetn | ~axi_rst_q1 | test_mode`` and forces every AXI handshake output
register to 0.

Each stage adds one edge. The ports close at the first edge that samples
``rst_n`` low, the engine's own logic resets one edge later, the tiles three
edges later, and the ports reopen one edge after the tiles have left reset. The
Engine interface page, section Resets, gives the edges. The bench tests them
in its runs ``core_reset`` and ``axi_reset``, with an access in the first cycle
after each reset ends.

A core reset alone clears the valid, swap and control bits of the array, the
skew valid bits, the loader, the bias bank's control, the egress's copies of
the last cell's valid and swap bits, both layer copies, the credit count,
BUSY, QUEUED, DONE_COUNT and CREDIT_OVERFLOW. It leaves the weights, the biases, the data registers and the
tap table as they are, since every layer loads its own. An AXI reset alone
returns PASSES, SLOTS and SCHEDULE to 0 and drops a transaction in flight. It
does not touch the core domain, so a running layer and a queued one go on with
their loads.

Scan and clock gating
---------------------

Every flop becomes a scan flop. Synthesis maps the registers to ``DFFHQN``
flops and never picks a scan flop or a clock gate itself (the clock gates come
from the wrapper in the RTL). The layout swaps each flop for its ``SDFH`` twin
after the floorplan and stitches the chains by location after the first global
placement. The ``SDFH`` flop has a
QN output, so the data inverts at every flop of a chain. No chain mixes the
``clk`` and ``axi_aclk`` trees.

Chains k·TILE_SCAN_CHAINS + j (k = 2R + C) connect straight to ``scan_in[j]``
and ``scan_out[j]`` of ``u_tile_R_C``. The top's core-domain chains follow, and
then its AXI-domain chains. In the RTL the top's ``scan_out`` bits are tied to 0
and its ``scan_in`` bits are unread until the layout stitches them.

``scan_en`` reaches the tiles through buffers only, with no register. A
registered copy would still be 1 at the capture edge, so the tiles would shift
once more while the top captures, and the 10 ns shift period leaves ample time
for a buffer tree.

Every clock gate is the ``clock_gate`` wrapper around ``ICGx1_ASAP7_75t_R``,
whose SE pin takes ``scan_en``. In shift every gate is open, so every flop
shifts. In capture the gates follow their functional enables. The gates hold
the activation, product and partial-sum registers of a bubble, the shadow
weights outside a load and the active weights outside a swap.

At the engine, the clock tree stage moves a gate whose own registers the
tree reaches more than 30 ps after the mean arrival of the top's core
registers onto the clock net of the nearest gate of its group (gates whose
names differ only in their indices) that brings them within 30 ps, so that
the port registers stay within the 45.5 ps that sign-off's clock check
allows.

Chain length
~~~~~~~~~~~~

One chain length L serves every chain of both levels and both clock domains.
A domain with F flops gets k = F/L chains rounded to the nearest integer, each
holding ⌊F/k⌋ or ⌈F/k⌉ flops, and the longest chain of the engine may be at most
10% longer than the shortest. The tile's chains are fixed once the tile is
hardened, so L was chosen from the first synthesis of the tile and of the top,
before the tile's layout was frozen. With L of about 140, ``conv_pkg`` sets
TILE_SCAN_CHAINS to 19, CORE_SCAN_CHAINS to 69 and AXI_SCAN_CHAINS to 1, which
gives 222 chains (run record "Scan chain length"):

.. list-table::
   :header-rows: 1

   * - domain
     - flops
     - chains
     - flops per chain
   * - one tile
     - 2,681
     - 19
     - 141 or 142
   * - top, core domain
     - 9,697
     - 69
     - 140 or 141
   * - top, AXI domain
     - 134
     - 1
     - 134

The longest chain is 6% longer than the shortest.

Floorplan
---------

Coordinates are in micrometres from the south-west corner of the level, with x
to the east and y to the north.

Tile
~~~~

The tile is a rectangle about twice as wide as it is tall at 58% utilization.
Its core area is the synthesized cell area, with every flop counted as its scan
twin, divided by 0.58. The plan's 100 x 50 um holds 24,000 cells of 0.12 um² on
average and is an estimate. The first synthesis gives a much smaller tile, and
the floorplan script takes the outline from the synthesized netlist. The height
is then adjusted for the bumps (see Engine below), and the width is fitted to
the area.

The cells lie in their 4 x COLS grid, each MAC cell in a region of W/COLS by
H/4 of the core. Each column then runs straight from its north pins to its
south pins, and each row from its west pins to its east pins.

The keep-out for the thermal and process monitor is 10 x 10 um. It is a hard
placement blockage with routing blockages on M1 to M4, at the same place in
every tile. Its centre is at (62.91, 25.38) um in the tile's frame, and it is
snapped outwards to sites and rows, which makes it 186 sites by 38 rows from
(57.888, 20.250) to (67.932, 30.510) um. The rows that touch it are cut at its
edges, so that rails and taps stop there.

The place comes from the project's thermal estimate (``make thermal``). The
estimate spreads the sign-off power of every cell of both levels, the bands
included, with a 2-D Gaussian. The spreading length in the die is not known
well, so the estimate is made at 25, 50 and 100 um, and the hottest spot moves
with it:

.. list-table:: Hottest spot of the workload's power map
   :header-rows: 1

   * - spreading length
     - hottest spot in the engine
     - instance
     - in the tile's frame
   * - 25 um
     - (77.5, 30.5) um
     - ``u_tile_3_0``
     - (52.4, 11.1) um
   * - 50 um
     - (107.5, 82.5) um
     - ``u_tile_2_0``
     - (82.4, 11.2) um
   * - 100 um
     - (111.5, 103.5) um
     - ``u_tile_2_0``
     - (86.4, 32.2) um

The spots are those of release build 13 (run record "Release build 13"). No
10 um keep-out can hold all three spots, because those at 25 and 100 um lie
40.0 um apart in the tile's frame. The place is the one with the smallest
worst distance over the three lengths from the spot to the edge of the
nearest keep-out, among all places on the site and row grid at least 5 um
inside the tile's edges, that the search gave over the tile routed with it
and the engine of release build 11 (run record "Keep-out over the sustained
layer"). Over release build 13 the search's best place would lie 6.4 um
east and 3.5 um south of it; a tile with the keep-out there changed the
engine's layout and missed four tile budget rows in flat timing, so the
keep-out stays (run record "Deskew under the keep-out").

The keep-out lies 12.7 um from the tile's north edge and farther from the
others, so it covers no pin or pin access, and the channel crossings, which
end at the tile's edges, pass clear of it. The M5 and M6 straps cross it
unchanged. It lies inside the core only, so the outline and its 58% stay as
they are.

The thermal check holds every layout to this rule: at each of the three
lengths, the nearest keep-out must contain the hottest spot or its edge must
lie within 20 um of it. The tolerance stands for the estimate's own
uncertainty. The estimate reads sign-off's power over the workload's
sustained dense layer (section IR drop). The tile's power is even over its
width within 5% outside the keep-out, so at 25 um the engine's own cells
place the peak. The middle part of the south band holds the deskew of the
west tile column under ``u_tile_3_0``'s keep-out (section Engine), which
holds the spot at 25 um beside that keep-out. In release build 13 the
nearest keep-out lies 10.7, 17.1 and 18.6 um from the spot at 25, 50 and
100 um.

.. figure:: engine_heat_map.png

   Estimated heat map of the engine at spreading lengths of 25, 50 and 100 um
   (left to right), each drawn in steps of 2% of its own peak, with the tile
   outlines in grey, the eight keep-outs in white and the hottest spot in
   green. Drawn by ``make doc/engine_heat_map.png`` from the layouts of release
   build 13 (run 71 of the table of runs).

.. figure:: tile_layout_keepout.png

   The routed tile (92.0 x 43.2 um) with its keep-out outlined in white. Drawn
   by ``make doc/tile_layout_keepout.png`` from the tile of release build 13
   (run 71 of the table of runs).

.. list-table:: Tile pins
   :header-rows: 1

   * - pins
     - edge
     - layer
     - position
   * - ``act_in_data``, ``act_in_valid``, ``act_in_swap``
     - west
     - M4
     - within the band of their row
   * - ``act_out_data``, ``act_out_valid``, ``act_out_swap``
     - east
     - M4
     - at the same y as the west twin
   * - ``clk``, ``rst_n``, ``scan_en``
     - west
     - M4
     - mid-height, where the tile's clock tree starts
   * - ``scan_in[k]``, ``scan_out[k]``
     - west
     - M4
     - in the band of rows of chain k, which runs out and back
   * - ``psum_in_data``, ``wgt_in_data``
     - north
     - M5
     - over their column
   * - ``wgt_in_shift``
     - north
     - M5
     - west end, from where it reaches every column's clock gate
   * - ``psum_out_data``, ``wgt_out_data``
     - south
     - M5
     - at the same x as the north twin
   * - ``VDD``, ``VSS``
     - over the tile
     - M6
     - along the straps

Neighbouring signal pins keep one free track between them.

Engine
~~~~~~

The tiles stand in 4 rows by 2 columns. Three bands around them hold the top's
logic near the pins and the array edges it serves:

.. list-table::
   :header-rows: 1

   * - region
     - size
     - holds
   * - west band
     - about 20 um wide
     - ``act_ingress``, the lane register at mid-height, and beside each tile
       row its row registers, its ``row_skew`` chain and the reset and shift
       registers of that row
   * - north band
     - about 20 um tall
     - ``weight_loader``, ``bias_bank`` with each column's bias above its
       column, ``tap_table`` and ``axi_regs``
   * - north-west corner
     - the west band's width, the north band's height
     - ``layer_sequencer``, the reset pipeline's pin registers, and the weight
       loader's two input entries beside the weight pins
   * - south band
     - about 20 um tall
     - ``column_deskew`` and ``psum_egress`` in three parts along x: from 40
       to 160 um the deskew of columns 0 to 9, which holds most of the band's
       power under ``u_tile_3_0``'s keep-out; west of it the egress's
       handshake and credit registers beside their pins; east of it the rest
       of the deskew and the egress. Each egress data register stands in the
       part over its pin
   * - vertical channel
     - at most 10 um (9.936 um, 23 sites of 0.432 um)
     - the activation crossing from ``u_tile_R_0`` to ``u_tile_R_1``
   * - horizontal channels
     - at most 10 um (8.64 um, four row steps of 2.16 um)
     - the partial-sum and weight crossings, and the control nets of each tile
       row
   * - east strip
     - 5 um
     - the last column's valid and swap bits from ``u_tile_3_1`` to the south
       band

Each band is a placement region that holds its units' cells. Each register
of the top that drives a tile's input pin directly is placed before global
placement beside that pin: each active bias register in the rows of the north
band just above the pin it feeds, with the column's clock gate above them,
and each row register of the west band that drives an activation pin of a
west tile at the band's east edge, level with its pin. Global placement then
spreads the other cells around them. Left to global placement, the bias
registers stood up to 120 um from their pins, and fenced regions over the
pins did not route. After global placement, an inverter or buffer between a
row register and its pin that also feeds other cells is copied: the copy
takes its place and its other loads, and the original moves beside its
register, so that it drives the pin alone. The valid mark of array row 7
otherwise reached its pin 313.6 ps after the tile's mean clock arrival
(budget 210 ps), because its inverter stood beside the reset gate of row 8's
mark register, 34 um away.

The outline is (2W + 35) by (4H + 70) um, which is about 235 x 270 um at the
plan's tile size. The first synthesis makes it smaller, and the figure is an
estimate until the tile is sized.

The engine's pins follow the data flow. ``act_*`` and ``wgt_*`` are on the west
edge on M4, the activations at mid-height beside the lane register and the
weights near the north band. ``psum_*`` are on the south edge on M5, each
column's bits under its column. AXI4-Lite, ``clk``, ``rst_n`` and the test pins
are on the north edge on M5. Tile signals use M1 to M6, engine signals go up
to M7, and M8 and M9 carry power only.

The tile's size sets the instances' offsets to the bumps. VDD and VSS bumps
alternate on a 60 um pitch, so two instances whose positions differ by a
multiple of 60 um in both directions see the same bumps, with the rails
possibly exchanged. Offsets are therefore compared modulo 60 um. The four rows
of a column lie H plus the horizontal channel apart and the two columns W plus
the vertical channel. The floorplan requires the four row offsets and the two
column offsets to lie at least 6 um apart modulo 60 um, so that rounding to
the placement grid cannot bring two instances onto one offset. A 50 um tile
fails with 10 um channels, since its rows lie exactly 60 um apart.

The tile's floorplan script therefore starts from the height of a 2:1
rectangle of the right area and moves it in steps of 2.16 um (eight rows and
45 M4 tracks) until the rule holds with 10 um channels. It then fits the width
to the area in steps of 0.432 um (eight sites and nine M5 tracks), widens it
further if the column offsets need it, and reports the offsets of every row
and column.

The engine's floorplan script takes each channel as the widest on its grid
(2.16 um in y, 0.432 um in x) that is at most 10 um, at least 8 um and keeps
the offsets apart. With the 43.2 um tile that gives 8.64 um between the rows,
whose offsets then lie at least 8.16 um apart, and 9.936 um between the
columns. The floorplan check measures the ten channels between the placed
tiles and fails on any wider than 10 um.

Power grid
----------

The tile has followpins on M1 and M2 along the rows. Its straps follow the
cell grid, with a vertical M5 pair on every column edge and mid-column and a
horizontal M6 pair on every row edge and mid-row, at the kit's stock widths.
The tile's supply pins are its M6 straps. The engine has vertical M7 straps over the tiles and the bands,
joined to the tiles' M6 straps, and wide horizontal M8 and vertical M9 straps
that carry nothing but power, so they can cover nearly all of those layers.

VDD and VSS bumps alternate on a 60 um grid over the engine. The first bump
centre lies 30 um from the engine's south-west corner in each direction, a
bump is VDD where the sum of its column and row indices is even, and each bump
feeds the M9 straps under a 20 um footprint. These are assumptions of this
plan, which the chip team confirms (Integration notes, section Power). The
bumps of one rail lie 85 um apart on the diagonal of the checkerboard.

IR drop
~~~~~~~

The limit is 3% per rail in every tile instance at 1.25 times the workload's
power. The workload's power is taken over its sustained dense layer alone,
while every cell is busy: from the layer's first partial sum to the transfer
of its last slot, which bench run workload prints as ``sustained_from_ns``
and ``sustained_to_ns`` (762 to 1814 ns). The probe layer, the lone slots,
the idle cycles and the drain before and after it are left out. Both levels'
sign-off configurations take power over that window, and the thermal
estimate and the per-instance drop use the same power. Static drop is linear
in current, so the limit is 3% / 1.25 = 2.4% at the workload's power, which
is what the sign-off's ir check analyses. Tile and engine drops add, and the
2.4% is split between them:

.. list-table::
   :header-rows: 1

   * - level
     - share at the workload's power
     - at 1.25 times
     - why
   * - tile
     - 0.5%
     - 0.625%
     - from its M6 pins to the cells, about twice what a stock grid of this
       density drops (an estimate)
   * - engine
     - 1.9%
     - 2.375%
     - from the bumps to the tile pins, with a rail's bumps 85 um apart and the
       bands denser in power than the tiles
   * - sum
     - 2.4%
     - 3.0%
     -

The sign-off checks each level against its own share. The tile's run gives its
own worst drop per rail, fed at its pins. The engine's run feeds the grid at the
bumps and draws each tile's current at its pins. For instance k and each rail,
the project's script then computes

.. math::

   D_k = 1.25 \cdot (e_k + t)

where e_k is the engine's worst drop at the M6 pins of instance k and t is the
tile's own worst drop, and requires D_k ≤ 3% for all eight instances. The
hand-off takes these 16 figures (Integration notes, section Power).

Timing budgets
--------------

Setup is checked at SS (0.63 V, 100 C) and FF (0.77 V, 0 C), and hold at both,
with 5% derates, 27 ps of setup and 8 ps of hold uncertainty. A budget counts
from the mean clock arrival at the level's own registers, midway between their
early and late arrival: at the engine the top's registers, since the tiles are
read by their views, and at the tile its registers. Flat timing of the engine
with its tiles counts the engine's budgets from the mean of the same top
registers. Behind the built tree, every session that loads one corner puts
that mean into each port delay as a number, added to an input's budget and
taken from an output's: sign-off, the flow's final timing of each mode, flat
timing and the hand-off constraints. Every timer then reads the same budgets.
The layout tool's repair loads the slow and the fast corner together, where no
one number is right, and counts the budgets from the register nearest the
mean instead. The layout tool reads that register's clock at its early
arrival for an output's setup and at its late one for its hold, and the other
way round for an input, less the credit for the clock path that it shares
with the register at the other end. At the tile this reads every port group
3 to 17 ps tighter than the number. At the engine it reads the port groups 3 to
29 ps tighter, except those whose registers share most of their clock path
with the reference register: the AXI read outputs read up to 17 ps looser and
``scan_out`` 0.6 ps looser for hold at FF, each with 28 ps or more of slack
left (run record "Port budgets as numbers"). Every input is driven by
``BUFx4_ASAP7_75t_R`` and every output drives 5 fF. The engine's ports have a
hold budget of 0 ps in each direction. The tile's hold budgets are given
below.

Engine ports
~~~~~~~~~~~~

The locked limits give every engine port a budget in every mode. The time left
inside the engine is the period less the setup uncertainty and the budget.

.. list-table::
   :header-rows: 1

   * - ports
     - modes
     - input
     - output
     - left inside
   * - ``act_*``, ``wgt_*``
     - func, capture
     - 409 ps
     - 409 ps
     - 473 ps to the ingress and loader registers, and from the ready
       registers
   * - ``psum_*``
     - func, capture
     - 455 ps
     - 455 ps
     - 427 ps from the egress registers, and to the credit register
   * - ``axi_*``
     - func, capture
     - 727 ps
     - 727 ps
     - 1,064 ps of the 1,818 ps AXI period
   * - ``rst_n``, ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - func, capture
     - 409 ps
     - 455 ps
     - 473 ps in, 427 ps out
   * - every port
     - shift
     - 40% (4.0 ns)
     - 40% (4.0 ns)
     - 5.97 ns

``scan_en`` and ``test_mode`` take their mode's values by case analysis in the
sign-off modes. The flow's own constraints leave both free and time them
against the shift clock with 40% of its period, so that the shift paths get
hold repair, the clock gates are timed whatever their enables, and no
at-speed path starts at either. Every other input goes to a register near its
pin and every output comes from one. The paths that cross the engine within a
port budget are the scan ends, which run by wire between the north pins and
the tiles. Each chain end is timed against the clock of its own chain: the
last AXI_SCAN_CHAINS chains against ``axi_clk``, all others against
``core_clk``. The flow's constraints also time the AXI outputs against the
shift clock, so that repair sees their hold in shift.

Tile ports
~~~~~~~~~~

The tile's budgets belong to the project. They count from the tile's mean
clock arrival. The hold budget of every input is -10 ps (data may change
10 ps before the tile's mean arrival) and that of every output -25 ps (data
holds until 25 ps after it) in every mode:

.. list-table::
   :header-rows: 1

   * - tile pins
     - func, capture
     - shift
   * - ``act_in_*``, ``psum_in_data``
     - input 210 ps
     - input 4.5 ns
   * - ``act_out_*``, ``psum_out_data``, ``wgt_out_data``
     - output 715 ps
     - output 4.5 ns
   * - ``wgt_in_data``, ``wgt_in_shift``, ``rst_n``
     - input 600 ps
     - input 4.5 ns
   * - ``scan_en``, ``scan_in``
     - input 660 ps
     - input 4.5 ns
   * - ``scan_out``
     - output 700 ps
     - output 4.5 ns

The data budgets are derived from a crossing between neighbouring tiles. A
scan flop's clock-to-output at SS is about 105 ps and the port buffer about
40 ps (run record "Hierarchical and flat timing"), so an output budget of
715 ps leaves the sending tile 909 − 27 − 715 = 167 ps for those two. An input
budget of 210 ps covers the same 145 ps, the channel wire and the skew between the two tiles.
The two budgets together must cover the period less the uncertainty plus
whatever the crossing adds outside both tiles. They give 210 + 715 = 925 ps
against 882 ps, which leaves 43 ps for the skew and the channel wire.

The hold budgets carry the skew between instances in the other direction.
All eight instances are one layout, so each tile must accept data from a
neighbour that is clocked earlier than itself. An output that holds 25 ps
past its tile's mean arrival meets an input that accepts data 10 ps before
its own, as long as the engine's tree keeps neighbouring tiles within 35 ps.
The engine's tree has no skew on purpose, and its root stands beside the
clock pin. The tree builder balances each tile's clock pin with the insertion
delay of the tile's view, which still leaves a tile 10 to 20 ps off the
top's registers around it. After the tree, every tile whose registers lie
more than 5 ps from the mean arrival of the top's registers that launch into
its data inputs or capture its data outputs is fed through one delay buffer
from the nearest net of the tree that brings it closest. The two middle
tiles, whose data pins meet only other tiles, are held to the mean of the
top's core registers. In release build 13 the tiles' mean arrivals lie
within 33.1 ps of each other at SS (318.2 to 351.3 ps, flat timing), around
the top's core mean of 322.9 ps, and every budget row is met, the closest
(the hold of ``u_tile_3_0``'s ``psum_out``) with 1.6 ps to spare.
The tile repairs hold with 6 ps beyond these budgets, and its ECO stage runs
whenever less than 4 ps is left, because flat timing reads hold inside a tile
a few ps worse than the tile alone. The engine's ECO stage repairs setup to
30 ps. The margin was set when sign-off counted the port budgets from another
register near the mean than this stage, up to 12 ps apart; sign-off now
counts from the mean as a number, while the stage, which loads both corners,
counts from the register nearest the mean (section "Timing budgets"). The
margin stays, so that the layout does not change.

The receiving side has 909 − 27 − 210 = 672 ps from the ``psum_in_data`` pin to
the ``psum_q`` data input. After the input buffer, about 630 ps remain for the
24-bit adder of stage 2 and the flop's setup. Inside the tile the same
addition has the whole period less a clock-to-output. The activation crossing
is register to register with only wire between, so its risk is hold at FF
under the inter-tile skew, which the hold budgets cover.

``wgt_in_shift`` and ``rst_n`` come from a register beside the tile row in the
west band and reach the east tile around the west one. Flat timing of the
routed engine found up to 520 ps from the east tile's mean arrival to their
first cell. Inside, each feeds only clock gates or one register, so their
600 ps budget leaves the tile a sufficient 282 ps. ``wgt_in_data`` feeds the
top row's shadow registers directly and gets the same budget, since the
north tiles' weights come from the loader's single stage in the north band,
which flat timing found up to 540 ps from their pins.

The scan ends run by wire between the engine's north pins and the tiles. The
budgets add up within the period in every mode:

.. list-table::
   :header-rows: 1

   * - path
     - mode
     - engine budget
     - top wire
     - tile
     - total
   * - ``scan_in`` to the first flop
     - func, capture
     - 409 ps
     - up to 251 ps
     - 222 ps (budget 660 ps)
     - 882 ps + 27 ps uncertainty
   * - last flop to ``scan_out``
     - func, capture
     - 455 ps
     - up to 218 ps
     - 182 ps (budget 700 ps)
     - 855 ps + 27 ps uncertainty, and 27 ps for skew
   * - either end
     - shift
     - 4.0 ns
     - up to 500 ps
     - 5.5 ns (budget 4.5 ns)
     - 10 ns

The tile's scan_out budget of 700 ps covers the top wire, the engine's 455 ps
and the 27 ps of uncertainty, so the wire may take 218 ps, less the time by
which the tile's mean clock arrival trails the top's. The tile's timing view
gives its real clock-to-output, up to 20 ps inside this budget, so the
engine's own timing sees more slack on these wires than the budget leaves.
Behind the clock tree, the engine's flow therefore times the tiles' scan
outputs against 515 ps instead of 455 ps and their scan inputs against
449 ps instead of 409 ps. Without that, repair had sized the repeaters of
these wires for area, and flat timing read the longest (``u_tile_3_0``,
about 230 um) at 712.9 ps against 700 ps. In func and capture the scan inputs'
only loads are scan flops, whose checks on SI the library makes only while SE
is 1, so the ``scan_in`` row bounds an arrival that no register checks in
those modes.

Paths inside the engine
~~~~~~~~~~~~~~~~~~~~~~~

The crossbar's lane register sits at mid-height of the west band and drives the
128-bit lane bus up and down to the row registers in one cycle. The plan
estimates about 370 ps at SS for that reach, well inside the period. The reset
pipeline keeps every reset path to one register stage across the engine. SLVT
cells make up at most 32% of the cells at each level.

Flat timing of the engine with all eight tiles checks every crossing and every
instance's budgets, which the per-level sign-off cannot do.

Checks
------

The ``signoff`` command checks each level (function, logic, layout, timing,
the decks and the goals). The project's own scripts cover what it does not
judge, flat timing across the levels among them. The table lists every check
and where it runs.

.. list-table::
   :header-rows: 1

   * - check
     - covers
     - runs
   * - ``signoff run --only lock,design,bench``
     - locked limits, the design description and every bench run on the RTL
     - CI
   * - ``signoff run --early``, each level
     - constraints against the limits, unconstrained endpoints, exceptions and
       taps
     - CI
   * - flow of the tile to global placement, then an equivalence proof of its
       netlist against the RTL
     - unconstrained endpoints, constraints that match nothing, unconnected
       supplies
     - CI
   * - floorplan and scan check
     - utilization, keep-outs, pin sides and layers, routing layers, row
       offsets to the bumps, chain count and balance within 10%
     - CI
   * - whole ``signoff`` run of each level
     - every sign-off check, goals included
     - ``make signoff``
   * - flat timing
     - every tile crossing and each instance's tile budgets
     - ``make signoff``
   * - view agreement
     - the engine's timing with its tiles by their views against flat timing,
       on twelve listed paths in every mode at SS and FF, within 5 ps
     - ``make signoff``; its bad input in CI
   * - final timing of each mode
     - the flow's own setup and hold figures of every sign-off mode and
       corner, to compare with sign-off's
     - ``make signoff``
   * - per-instance IR drop
     - D_k ≤ 3% per rail for all eight instances
     - ``make signoff``
   * - scan shift simulation
     - data through every chain of the final netlist
     - ``make signoff``
   * - shift-capture-shift simulation
     - the top and the tiles capture at the same edge and shift in step
     - ``make signoff``, built with the first full pass
   * - four-state reset simulation
     - no control output is unknown after reset
     - ``make signoff``
   * - bench at COLS = 6
     - the seven bench runs that need no case file (workload, back_to_back,
       core_reset, axi_reset, credits, registers, test_mode) on the RTL with
       COLS = 6, where a weight row takes one beat of the stream; the five
       case runs are not run there, since their case files are made for 20
       columns, and COLS = 7 to 9 are not simulated
     - CI, with its bad input
   * - bench on a test fault
     - the registers run fails on a read response that falls before
       ``axi_rready`` rises
     - CI
   * - SLVT share
     - at most 32% of the cells at each level
     - ``make signoff``
   * - thermal estimate
     - the keep-out at the hottest spot, at three spreading lengths
     - ``make signoff``
   * - schedule search
     - the best pass layout for each group size, for the mapping table
     - with the reference model, outside CI

The bench prints the rates of the mapping table and ``act_latency_cycles``, and
the sign-off's goals check holds them to the locked goals. Bench run workload
also prints the window of its sustained dense layer, over which sign-off
takes power (section IR drop). You find in runs/
which of these checks have run and what they gave.
