Design review
=============

The plan was reviewed before design work began by reviewers who had no part in
it. They worked concrete cases through it and recomputed its budgets, and each
fault they could show is listed below with its failing case. A second review
of the fixed plan worked four more cases, listed as S1 to S4. Severity S marks a
fault that breaks function, a target or sign-off, and M a lesser one.

.. list-table::
   :header-rows: 1
   :widths: 5 35 5 30 25

   * - id
     - failing case
     - sev
     - fix
     - covered by
   * - R1
     - A MAC cell smaller than planned makes the sizing rule pick COLS = 10,
       which widens the partial-sum port to 480 bits instead of the 384 that
       the hand-off names.
     - S
     - Every width follows COLS, the port is 48·COLS bits within the range the
       hand-off accepts, and the integration notes state the width.
     - first synthesis record in runs/ with the cell count and the COLS
       decision
   * - R2
     - In a grouped 3 x 3 layer the lanes of one slot belong to different
       output pixels, so an accumulator that adds lane k into channel k of one
       pixel corrupts every grouped and depthwise result.
     - S
     - The lane map (Engine interface, section Lane map) gives each column's
       output channel and pixel offset, and the bench's reference accumulator
       applies it.
     - bench runs ``grouped_g4``, ``grouped_g8``, ``depthwise`` and
       ``group_sizes``
   * - R3
     - A depthwise layout of 8 input lines against 6 output lines gives more
       useful cells than the plan's bound of nine per channel pair allowed,
       and the g = 8 figure was an area bound only.
     - S
     - The bound rests on at most three useful cells per input line and output
       line of a channel pair, the specification derives it, and the mapper
       uses the best schedule that a search finds.
     - bench FIGUREs of ``grouped_g4``, ``grouped_g8`` and ``depthwise``,
       the goals check, and the schedule search's record
   * - R4
     - A bias near the top of the 24-bit range plus sixteen products of
       (−128)·(−128) wraps to a negative partial sum.
     - M
     - The wrap is stated, the legal bias range is given, and the model wraps
       exactly as the RTL does.
     - bench run ``bias_range``
   * - R5
     - The pass length that avoids bubbles left out the bias beats, three
       cycles at COLS = 8 and more at larger COLS.
     - M
     - L_min = N + B + 16R + 22 is stated for every COLS.
     - bench run ``back_to_back``, with passes of L_min slots and fewer
   * - L1
     - A beat offered while ``rst_n`` falls completes at the next edge,
       because ``act_ready`` is still 1 while the ingress is being reset.
     - S
     - ``rst_n`` is registered at its pin, and the handshake outputs are held
       low from the first edge that samples a reset until the last reset stage
       has released, for both resets.
     - bench runs ``core_reset`` and ``axi_reset``
   * - L2
     - The next layer's weights must load under the running layer, but its
       configuration was captured only at its start, so the loader either waits
       or reads live registers that software may change.
     - S
     - A start written while a layer runs takes a one-deep next copy, which
       the loader uses at once, and a further start returns SLVERR.
     - bench runs ``back_to_back`` and ``registers``
   * - L3
     - Status kept in the AXI domain reads idle during a layer after an AXI
       reset, and a start pulse one AXI cycle long is seen on two core edges.
     - S
     - Status lives in the core domain, reset by ``rst_n`` only and read live.
       A start becomes exactly one core pulse by edge detection, and a start
       during a core reset returns SLVERR.
     - bench runs ``core_reset``, ``axi_reset`` and ``registers``
   * - L4
     - ``scan_out`` had no output delay in func and capture, and the data
       ports had no budget in shift, so every mode had unconstrained
       endpoints.
     - S
     - Every port has a budget in every mode, and each mode's SDC constrains
       every port against that mode's clocks.
     - ``signoff run --early`` on both levels in CI, and the sign-off checks
       sdc and constrained
   * - L5
     - ``rst_n`` went from the engine pin straight to the tiles, whose input
       budget it missed in every instance.
     - S
     - ``rst_n`` is registered at the pin, beside each tile row and inside the
       tile, and the tile's ``rst_n`` and scan pins have budgets of their own.
     - flat timing with each instance's budgets
   * - L6
     - The keep-out was defined by cells that do not exist at COLS = 6 and lie
       far from the array's centre at COLS = 10.
     - M
     - The keep-out is centred on the corner of local columns COLS − 2 and
       COLS − 1 and rows 2 and 3.
     - floorplan check in CI
   * - L7
     - ``test_mode`` drove nothing, an unread input at both levels.
     - M
     - ``test_mode`` holds the engine's handshake outputs low, and the tile has
       no ``test_mode`` pin.
     - sign-off structure check, bench run ``test_mode``
   * - L8
     - A credit stands for a free slot in the accumulator partition, so
       credits sized from the round trip alone lose partial sums when that
       partition has fewer slots.
     - M
     - CREDITS is the accumulator's slot count, an integration parameter, and
       the round trip only sets the minimum for full rate.
     - bench run ``credits``
   * - B1
     - A scan flop's clock-to-output at SS plus the port buffer already
       exceeded the tile's input budget of 150 ps.
     - S
     - Tile budgets are 210 ps in and 715 ps out, which leaves the stage-2
       adder about 630 ps.
     - tile sign-off timing, flat timing
   * - B2
     - ``rst_n`` arriving at 409 ps and fanning out to every flop of the far
       tiles used nearly the whole cycle.
     - S
     - The reset pipeline of L5, with only the valid, swap and control bits of
       the array reset.
     - flat timing, bench run ``core_reset``
   * - B3
     - One chain length fixed in advance gave an AXI domain chain far outside
       10% of the others.
     - M
     - One chain length for every level and both domains, chosen from the
       first synthesis before the tile is hardened.
     - scan balance in the floorplan and scan check in CI
   * - B4
     - A tile share of 1.0% and an engine share of 1.4% did not match where
       the drop arises, since a rail's bumps lie 85 um apart.
     - M
     - The split is 0.5% in the tile and 1.9% in the engine, with M8 and M9
       nearly covered by straps.
     - sign-off ir on both levels, per-instance IR drop
   * - B5
     - A 50 um tile with a 10 um channel repeats the 60 um bump pitch, so
       several tile rows sit at one offset to the bumps.
     - M
     - The row pitch is chosen so that every row has its own offset, and the
       floorplan script checks it.
     - floorplan check in CI, per-instance IR drop
   * - B6
     - The latency to row 0 was counted as three cycles, but the crossbar has
       two registers.
     - M
     - Corrected to four cycles, within the limit of five.
     - bench run ``workload`` (``act_latency_cycles``) and the goals check
   * - S1
     - A queued layer kept in the AXI domain survives a core reset and blocks
       every later start, and an AXI reset destroys it in the middle of its
       weight load.
     - S
     - Both layer copies live in the core domain and are reset by ``rst_n``
       only. An AXI reset leaves them and their load running.
     - bench runs ``core_reset`` and ``axi_reset`` (reset in the middle of a
       queued layer's load)
   * - S2
     - A done flag cleared on read loses the completion of a second layer that
       ends while the clear crosses to the core.
     - S
     - DONE_COUNT is a wrapping count that reads do not change, and
       CREDIT_OVERFLOW is write-1-to-clear with a new event winning over a
       clear.
     - bench runs ``back_to_back``, ``registers`` and ``credits``
   * - S3
     - With a registered ``scan_en`` the tiles shift once more at the capture
       edge and capture at the first shift edge, one step out of line with
       the top.
     - S
     - ``scan_en`` reaches the tiles through buffers only.
     - shift-capture-shift simulation of the netlist, built with the first
       full pass
   * - S4
     - The lane map had no output line, so the columns of a layout with
       several output lines all added into one line.
     - S
     - The lane map has the output line offset dy(c), and the bench's
       reference accumulator applies it.
     - bench runs ``grouped_g4``, ``grouped_g8`` and ``depthwise``
