Engine interface
================

The engine (``conv_engine``) is one grouped-convolution systolic array of 16
rows and N = 2·COLS columns of INT8 multiply-accumulate cells. This page
gives everything that can be seen at its ports and registers, so that you can
verify the engine and integrate it from this page alone. COLS and the other
build constants live in the package ``conv_pkg``; the figures below are given
for COLS = 10 (N = 20) where a number is needed.

.. list-table:: Build constants (``conv_pkg``)
   :header-rows: 1

   * - name
     - value
     - meaning
   * - COLS
     - 10
     - columns in one tile; the array has N = 2·COLS columns
   * - CREDITS
     - 64
     - partial-sum credits after reset (the accumulator partition's slot count)
   * - TABLE_DEPTH
     - 16
     - entries in the tap schedule table
   * - SCAN_CHAINS
     - see ``conv_pkg``
     - scan chains of the engine, tiles included

Clocks and resets
-----------------

``clk`` runs the core at 1.1 GHz. ``axi_aclk`` runs the register block at
550 MHz. It is divided from ``clk`` outside the engine, and each rising edge of
``axi_aclk`` coincides with every second rising edge of ``clk``. Paths between
the two clocks are timed; there is no synchronizer.

Both resets are synchronous and active low. ``rst_n`` resets the core domain
and ``axi_aresetn`` the AXI domain. Either may be asserted alone.

Ports
-----

Every port except the clocks is sampled or driven on the rising edge of the
clock given in the table.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - clk
     - in
     - 1
     -
     - core clock
   * - rst_n
     - in
     - 1
     - clk
     - core reset, active low
   * - act_data
     - in
     - 128
     - clk
     - one activation slot: lane l (0 to 15) in bits [8l+7:8l], signed
   * - act_valid
     - in
     - 1
     - clk
     - act_data holds a slot
   * - act_ready
     - out
     - 1
     - clk
     - the engine takes the slot; a register output, gated only by
       ``test_mode``
   * - wgt_data
     - in
     - 128
     - clk
     - one beat of the weight stream
   * - wgt_valid
     - in
     - 1
     - clk
     - wgt_data holds a beat
   * - wgt_ready
     - out
     - 1
     - clk
     - the engine takes the beat; a register output, gated only by
       ``test_mode``
   * - psum_data
     - out
     - 24·N
     - clk
     - one partial-sum slot: column c in bits [24c+23:24c], signed
   * - psum_valid
     - out
     - 1
     - clk
     - psum_data holds a slot; for one cycle, never stalled
   * - psum_credit
     - in
     - 1
     - clk
     - one credit returned for each cycle in which it is high
   * - axi_aclk
     - in
     - 1
     -
     - register block clock
   * - axi_aresetn
     - in
     - 1
     - axi_aclk
     - register block reset, active low
   * - axi_awaddr, axi_awvalid, axi_awready
     - in, in, out
     - 12, 1, 1
     - axi_aclk
     - AXI4-Lite write address
   * - axi_wdata, axi_wstrb, axi_wvalid, axi_wready
     - in, in, in, out
     - 32, 4, 1, 1
     - axi_aclk
     - AXI4-Lite write data
   * - axi_bresp, axi_bvalid, axi_bready
     - out, out, in
     - 2, 1, 1
     - axi_aclk
     - AXI4-Lite write response
   * - axi_araddr, axi_arvalid, axi_arready
     - in, in, out
     - 12, 1, 1
     - axi_aclk
     - AXI4-Lite read address
   * - axi_rdata, axi_rresp, axi_rvalid, axi_rready
     - out, out, out, in
     - 32, 2, 1, 1
     - axi_aclk
     - AXI4-Lite read data
   * - scan_en
     - in
     - 1
     -
     - scan shift enable; also the clock gates' test enable
   * - test_mode
     - in
     - 1
     -
     - holds every handshake output low
   * - scan_in, scan_out
     - in, out
     - SCAN_CHAINS
     -
     - scan chain ends; ``scan_out`` is 0 in the RTL and driven once the
       chains are stitched

A transfer on a valid/ready port happens at a rising edge of ``clk`` at which
both are high. ``act_data`` and ``wgt_data`` must hold while valid is high and
ready is low. ``act_valid`` and ``wgt_valid`` may fall without a transfer. The
engine never withdraws ``act_ready`` or ``wgt_ready`` once raised unless a
reset or ``test_mode`` intervenes. ``act_ready`` is high while the two-entry
ingress has room, whether or not a layer runs, and slots taken while no layer
runs become the first slots of the layer started next.

Data flow
---------

A layer runs as a sequence of passes. Each pass first loads the weights and
biases of the whole array from the weight stream, then takes SLOTS activation
slots, and gives one partial-sum slot for each. The array never stalls: a
cycle without a slot to issue sends a bubble through the array, which gives no
partial-sum slot. A slot issues at the edge at which it leaves the ingress for
the array.

For one slot of a pass, with the pass's row lanes ``row_lane[r]``, weights
``W[r][c]`` and biases ``bias[c]``:

.. math::

   \mathrm{psum}[c] = \mathrm{wrap}_{24}\Big(\mathrm{bias}[c] + \sum_{r=0}^{15} W[r][c] \cdot a[\mathrm{row\_lane}[r]]\Big)

where ``a[l]`` is lane l of the slot, all values are signed, and wrap24 keeps
the low 24 bits in two's complement. Without bias the sum lies within
±262,144, so a bias within −8,126,464 to 8,126,463 never wraps. Partial-sum
slots leave in the order in which their activation slots were taken.

The crossbar may send one lane to several rows. A row whose bit in the pass's
row mask is 0 holds zero weights, so its lane does not matter.

Weight stream
-------------

The weight stream is the concatenation, for every pass of every layer in the
order in which they run, of:

1. B = ceil(24·N / 128) bias beats (4 at N = 20). Concatenated with beat 0 in
   the low bits, bias c lies in bits [24c+23:24c]. Unused high bits are
   ignored.
2. For each row r from 15 down to 0 whose row mask bit is 1, R = ceil(8·N /
   128) beats (2 at N = 20). Concatenated with the first beat in the low bits,
   W[r][c] lies in bits [8c+7:8c]. Rows whose mask bit is 0 take no beat and
   are loaded with zeros.

A pass therefore takes B + R·popcount(row mask) beats. The engine takes the
stream only while it loads; ``wgt_ready`` is low otherwise.

Loading and double buffering
----------------------------

Each cell holds an active weight and a shadow weight, and each column an
active and a shadow bias. A load writes the shadow copies. The first slot of a
pass carries a swap mark, and each cell and column bias takes its shadow copy
into its active copy as that slot reaches it, so the slots of two passes
follow one another with no gap. The next load starts only after the swap mark
has passed the last cell.

The first pass of the next layer (when one is queued) loads under the last
pass of the running layer in the same way, so consecutive layers also follow
one another without a gap.

A pass that follows a pass of at least L_min slots starts without a bubble
when the weight stream and the activations keep up and credits are free, with

.. math::

   L_{min} = N + B + 16 R + 22

which is 78 slots at N = 20. After a shorter pass, at most L_min − S bubbles
come between the last slot of a pass of S slots and the first slot of the next
pass.

A layer started from idle (BUSY = 0) issues its first slot at most
B + 16R + 4 cycles after the edge at which its START takes effect (40 at
N = 20), when the weight stream keeps up and a slot and a credit are there.

Latency
-------

A slot taken at edge E (the edge at which ``act_valid`` and ``act_ready`` are
both high) with weights loaded, the layer running and a credit free, issues
at E + 1 and is registered by row 0 of the array at edge E + 3, which counts
as four cycles (the ingress register, two crossbar registers and the row-0
cell). Its partial sums leave with ``psum_valid`` high in the cycle after edge
E + 3 + N + 17, that is 40 cycles after E at N = 20. The latency from input
to row 0 (act_latency_cycles) is therefore the measured latency to
``psum_valid`` less N + 16 cycles.

Credits
-------

After reset the engine holds CREDITS credits. It spends one when it issues a
slot into the array and gets one back for each edge at which it samples
``psum_credit`` high. No slot is issued while the count is zero, so at most
CREDITS partial-sum slots are unanswered at any time. A credit returned while
the count already equals CREDITS is dropped and sets the CREDIT_OVERFLOW error.
The round trip from issue to the credit's return must be covered by CREDITS
for full rate (about 40 cycles plus the accumulator's own delay at N = 20).

``psum_credit`` sampled high at edge C is counted at edge C + 1, and a slot
can spend it from edge C + 2. A credit counted at the edge that issues a slot
is added before that slot is taken off, so it still overflows a full count.
CREDIT_COUNT drops by one at each edge that issues a slot and rises by one at
each edge that counts a credit.

Lane map
--------

The engine does not combine columns. The accumulator partition adds column c
of each partial-sum slot into an output location given by the pass's lane map,
which software writes into the accumulator partition alongside the engine's
tap schedule:

.. list-table::
   :header-rows: 1

   * - field
     - meaning
   * - used(c)
     - column c carries a result; an unused column is dropped
   * - o(c)
     - output channel
   * - dy(c)
     - output line offset from the pass's base line
   * - dx(c)
     - output pixel offset from the slot's pixel index

Slot t of a pass (counted from 0 within the pass) adds column c into output
channel o(c), line y0 + dy(c), pixel t + dx(c), where y0 is the pass's base
output line. The buffer partition arranges the activation stream to match:
lane l of slot t carries input channel i(l), input line y0 + iy(l) and pixel
t + ix(l). A cell whose row carries offsets (iy, ix) and whose weight is
kernel tap (ky, kx) adds into output line y0 + iy − ky and pixel
t + ix − kx, so every cell of column c that holds a nonzero weight must give
dy(c) = iy − ky and dx(c) = ix − kx. The bias of an output location must be
given in exactly one column of exactly one pass.

Register map
------------

Every register is 32 bits at a byte address a multiple of 4; address bits 1:0
are ignored. A write must have all four strobes set; one with any strobe clear
returns SLVERR and changes nothing. An address outside the map returns SLVERR,
and a read of it returns 0. Bits not listed read 0 and are ignored on write. A
write to a read-only register (CREDIT_COUNT, PARAMS) returns OKAY and changes
nothing.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - CTRL
     - W
     -
     - bit 0 START: writing 1 starts the layer in PASSES, SLOTS and SCHEDULE;
       reads 0
   * - 0x004
     - STATUS
     - R, W1C
     - 0
     - bit 0 BUSY, bit 1 QUEUED, bit 2 RESETTING, bits 15:8 DONE_COUNT,
       bit 16 CREDIT_OVERFLOW (write 1 to clear)
   * - 0x008
     - PASSES
     - RW
     - 0
     - bits 15:0 passes in the layer, 1 to 65,535
   * - 0x00C
     - SLOTS
     - RW
     - 0
     - bits 15:0 slots in each pass, 1 to 65,535
   * - 0x010
     - SCHEDULE
     - RW
     - 0
     - bits 3:0 BASE (first table entry), bits 12:8 LENGTH (entries, 1 to
       16), bits 20:16 GROUP (group size, 1 to 16). GROUP is checked at a
       start and otherwise not used by the engine.
   * - 0x014
     - CREDIT_COUNT
     - R
     - CREDITS
     - bits 7:0 credits held now
   * - 0x018
     - PARAMS
     - R
     -
     - bits 7:0 COLS, bits 15:8 CREDITS, bits 20:16 TABLE_DEPTH
   * - 0x100 + 16e
     - TAP_LANES_LO[e]
     - RW
     - none
     - row_lane of rows 0 to 7 of entry e, 4 bits each, row r in bits
       [4r+3:4r]
   * - 0x104 + 16e
     - TAP_LANES_HI[e]
     - RW
     - none
     - row_lane of rows 8 to 15, row r in bits [4(r−8)+3:4(r−8)]
   * - 0x108 + 16e
     - TAP_MASK[e]
     - RW
     - none
     - bits 15:0 row mask of entry e
   * - 0x10C + 16e
     -
     -
     -
     - reserved: reads 0, writes are ignored with OKAY

e runs from 0 to 15. Pass i of a layer (from 0) uses table entry
(BASE + (i mod LENGTH)) mod 16. PASSES, SLOTS and SCHEDULE sit in the AXI
domain. The tap schedule table sits in the core domain; neither reset changes
it, and it holds no defined value until written.

Status
------

BUSY is 1 from the core edge that takes a start until the last partial-sum
slot of every started layer has left. QUEUED is 1 while a next layer is held.
RESETTING is 1 while the core is in reset (see Resets). DONE_COUNT counts
layers whose last partial-sum slot has left, wrapping at 256; a read never
changes it, so software counts completions by difference. BUSY, QUEUED,
DONE_COUNT and CREDIT_OVERFLOW live in the core domain, are cleared by
``rst_n`` only, and are read live.

QUEUED falls at the edge that issues the running layer's last slot. A start
that the core takes at that same edge is held as the next layer for one cycle
and then runs. DONE_COUNT counts a layer at the edge after which
``psum_valid`` is high for the layer's last slot, and BUSY falls at that edge
when no later layer has been started.

CREDIT_OVERFLOW is cleared by writing STATUS with bit 16 set. A clear takes
effect in the core within one core cycle of the write. An overflowing credit
sampled at or after the edge at which the clear's write takes effect leaves
the bit set, and one sampled earlier is cleared.

Starting a layer
----------------

A write of 1 to CTRL.START is accepted (OKAY) when all of these hold at the
edge at which the write takes effect:

* the core is not in reset (RESETTING = 0),
* no next layer is queued (QUEUED = 0),
* PASSES ≥ 1, SLOTS ≥ 1, 1 ≤ LENGTH ≤ 16 and 1 ≤ GROUP ≤ 16.

Otherwise it returns SLVERR and nothing starts. An accepted start copies
PASSES, SLOTS and SCHEDULE into the core within one core cycle and becomes
exactly one start in the core. When no layer is running, the copy becomes the
running layer at once. Otherwise it becomes the queued next layer, whose
weights load under the running layer's last pass, and which runs as soon as
the running layer has issued its last slot. A later write of PASSES, SLOTS or
SCHEDULE changes neither copy.

Writing CTRL with bit 0 clear does nothing and returns OKAY.

AXI4-Lite behaviour
-------------------

The block handles one write and one read at a time, each on its own.
``axi_awready`` and ``axi_wready`` are register outputs, high while that
channel's buffer is empty; a write takes effect at the first edge at which
both its address and its data are held (one AXI edge after the later of its
two handshakes), and ``axi_bvalid`` rises after that edge. Both buffers empty
at the edge at which the response is taken.
``axi_arready`` is high while no read is pending; the read data are sampled
at the edge that accepts the address, and ``axi_rvalid`` rises after it.
A response waits for the manager: ``axi_bvalid`` with ``axi_bresp``, and
``axi_rvalid`` with ``axi_rdata`` and ``axi_rresp``, stay unchanged until the
edge at which ``axi_bready`` or ``axi_rready`` is high, and the channel takes
no new address or data meanwhile.

A read and a write that meet on one register: a read accepted at the same edge
at which the write takes effect, or earlier, returns the value from before the
write; a read accepted after that edge returns the new value. A write to a
table entry takes effect in the core within one core cycle of that edge, so a
read accepted after the write's response returns the new value.

Resets
------

At power-up, assert both resets, and release ``rst_n`` no earlier than
``axi_aresetn``. Before its first reset the register block holds no defined
state and can raise a start, which only a core still in reset drops.

**Core reset alone.** Let ``rst_n`` be sampled low at edges E0 to Ek and high
from E(k+1). ``rst_n`` is registered at its pin, again beside each tile row,
and once more inside each tile:

.. list-table::
   :header-rows: 1

   * - edges
     - what happens
   * - E0
     - ``act_ready``, ``wgt_ready`` and ``psum_valid`` go low; a transfer at
       E0 still completes, and its slot or beat is lost to the reset;
       ``psum_credit`` is ignored from E0
   * - E1 to E(k+1)
     - the engine's own logic is reset: ingress, crossbar and skew valids,
       loader, bias bank control, sequencer (both layer copies), credits to
       CREDITS, BUSY, QUEUED, DONE_COUNT and CREDIT_OVERFLOW
   * - E3 to E(k+3)
     - the tiles' valid, swap and control bits, and the egress's copies of
       the last cell's valid and swap bits, are reset
   * - E(k+4)
     - ``act_ready`` and ``wgt_ready`` may rise again; ``psum_credit`` is
       counted again from this edge

A start whose write takes effect at an AXI edge that still reads RESETTING = 0
is accepted, and the reset then drops the layer with the rest of the core
state.

RESETTING is a core register that is 1 in the core cycles that follow edges
E0 to E(k+2). An AXI edge samples it like any core register, so AXI edges from
the first after E0 up to one that coincides with E(k+3) read 1. A start
written while RESETTING is 1 returns SLVERR. The shadow and
active weights, the biases, the data registers and the tap schedule table keep
their contents but no longer matter, since every layer loads its own. The
accumulator partition is reset with the same ``rst_n``, so credits stay
consistent.

**AXI reset alone.** Let ``axi_aresetn`` be sampled low at AXI edges A0 to Ak.
From A0 the AXI handshake outputs (``axi_awready``, ``axi_wready``,
``axi_bvalid``, ``axi_arready``, ``axi_rvalid``) are low, and a transaction in
flight is dropped without a response. A handshake at A0 itself completes on
the bus, since the outputs were high before it, and its transaction is dropped
in the same way. PASSES, SLOTS and SCHEDULE return to 0.
The handshake outputs may rise again from edge A(k+2). The core domain is not
touched: a running layer and a queued layer go on, with their weight loads,
and BUSY, QUEUED, DONE_COUNT and CREDIT_OVERFLOW keep their values.

**test_mode.** While ``test_mode`` is 1, ``act_ready``, ``wgt_ready``,
``psum_valid`` and the AXI handshake outputs are held low in the same cycle,
after their registers, so neighbouring partitions see no transfer even while
the registers shift scan data. ``test_mode`` is meant for scan; the engine's
state after a functional run in ``test_mode`` is not defined.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - start while a layer runs and none is queued
     - OKAY; the layer is queued
   * - start while a layer is queued
     - SLVERR; nothing changes
   * - start while the core is in reset
     - SLVERR; nothing changes
   * - start with an invalid PASSES, SLOTS or SCHEDULE
     - SLVERR; nothing changes
   * - AXI write and read of one register at one edge
     - the read returns the old value
   * - STATUS clear and an overflowing credit sampled at the edge at which
       the clear's write takes effect
     - the overflow wins; CREDIT_OVERFLOW stays 1
   * - credit pulse while the count equals CREDITS
     - dropped; CREDIT_OVERFLOW set
   * - credit pulse during a core reset
     - ignored
   * - table write to an entry used by a running or queued layer
     - takes effect for loads and passes that start after it; the order
       against a load in progress is free. The row mask of an entry that a
       running or queued layer has yet to load must not change, because the
       weight stream must match the mask that the load reads.
   * - AXI reset during a load of a queued layer
     - the load goes on; the queued layer runs as started
