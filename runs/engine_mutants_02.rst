Held AXI responses and one-beat weight rows
===========================================

Two one-line changes to the RTL passed every step of CI at commit
``b719897``:

* ``rtl/axi_regs.sv``, the read response's next valid, ``&&`` for ``||``::

    assign rvalid_next = ar_take || (rvalid_q && !(axi_rvalid || axi_rready));

* ``rtl/weight_loader.sv``, the last part of a weight row that takes one beat
  of the stream::

    assign part_last = 1'b0;

The RTL is unchanged. Each now fails a test that CI runs.

Cause
-----

With the first change a read response falls one AXI edge after it rises,
whether the manager took it or not. The bench's manager held ``axi_rready``
(and ``axi_bready``) high in every run, so each response was taken at its
first edge, where the two expressions agree.

The second change lies in the weight loader's ``g_one_part`` branch, which
elaboration builds only where a weight row fits one beat of the 128-bit
stream: COLS = 6 to 8 (Engine specification, section Column count). The
repository builds COLS = 10, where each row takes two beats and the branch
``g_parts`` stands instead, so no run of the bench or the sign-off command
ever compiled the changed line.

Tests
-----

The Engine interface page, section AXI4-Lite behaviour, now states what
AXI4-Lite asks of a subordinate, which the bench had not tested: a response
keeps its valid and payload until the manager's ready is high, and the
channel takes no new address or data meanwhile. The bench's manager can now
hold ``axi_rready`` or ``axi_bready`` low for a chosen number of AXI edges,
and a monitor, active in every run, fails a run when

* a held read response drops ``axi_rvalid`` or changes ``axi_rdata`` or
  ``axi_rresp``,
* a held write response drops ``axi_bvalid`` or changes ``axi_bresp``,
* ``axi_arready`` is high while ``axi_rvalid`` is, or ``axi_awready`` or
  ``axi_wready`` while ``axi_bvalid`` is.

The registers run holds responses for 1, 2, 3, 5 and 9 edges: OKAY and
SLVERR writes, reads of a table word, SLOTS and PARAMS, and reads of
unmapped addresses; then a read of SLOTS held 9 edges while a write to SLOTS
takes effect, which must return the value from before the write, and a write
held 9 edges while a read of PASSES goes through. The bench still has twelve
runs.

For the one-beat rows, CI now runs the bench on a copy of the RTL with
COLS = 6 in conv_pkg (``make check-bench-cols6``, four-state, in the
simulator): the seven runs that need no case file, workload, back_to_back,
core_reset, axi_reset, credits, registers and test_mode. All seven pass.
``make check-bench-cols6-fault`` runs workload at COLS = 6 with the second
change as a test fault, and ``make check-bench-fault`` runs registers at
COLS = 10 with the first; each passes only when the bench fails. Both faults
are patches in ``tests/cases/bench/``.

Seen to fail
------------

In Verilator (``tb/run_bench.sh`` on a copy of the RTL with the change put
in by hand), the registers run failed on the first change and the other
eleven runs passed::

  ERROR cycle 1314: axi_rvalid fell with axi_rready low
  ERROR cycle 5310: read 0x1e4: no response

The same run in the simulator, ``make check-bench-fault``, failed with the
same first line, and the check reports "fault found as expected". Each of
the other monitor rules was seen to fail on a copy of the RTL with a fault
put in by hand, in Verilator:

==========================================================  ===========================================================================
fault                                                       first failure
==========================================================  ===========================================================================
write response falls after one edge                         ``axi_bvalid fell with axi_bready low`` (registers)
(``bvalid_q && 1'b0``)
``axi_arready`` no longer low while a response is pending   ``axi_arready high with a read response pending`` (all twelve runs)
write buffers emptied at the write's effect, not at the     ``axi_awready 1 axi_wready 0 with a write response pending`` (all twelve runs)
response
read data sampled at every edge, not at acceptance          ``read response changed with axi_rready low: 0x0000a976 00, then
                                                            0x00000cd3 00`` (registers)
==========================================================  ===========================================================================

At COLS = 6 the second change failed all twelve runs in Verilator: the seven
size-independent runs on their watchdogs or missing partial sums, the five
case runs on their case files (made for 20 columns). In the simulator,
``make check-bench-cols6-fault``::

  workload          3 s  BENCH FAIL
      ERROR cycle 400001: watchdog: run workload passed 400000 cycles
  fault found as expected

``tests/variants/run_variant.sh`` exits 2, not 0 or 1, when the simulator
gives no verdict, when the patch is missing or does not apply, or when COLS
is not a number; each of these was tried once.

What was run
------------

* ``signoff run signoff/engine.toml --only lock,design,bench,mutants,coverage
  -j 8`` at commit ``53d04b7``: PASS. Twelve runs BENCH PASS (47 s with the
  build); lines 373 of 373 and branches 149 of 149; mutants 30 of 30 and
  20 of 20 (one set aside by rule).
* The same at the tile level: PASS; lines 21 of 21, branches 2 of 2;
  mutants 30 of 30 and 20 of 20.
* ``signoff run --only gatesim -j 6`` at both levels, on the synthesized
  and final netlists of a flow build made this session from the same RTL
  (``make gds-tile views-tile gds-engine``): PASS, 24 of 24 items at each
  level, so the new monitor also holds on the netlists.
* All twelve runs in the simulator at COLS = 10, four-state with seed 1:
  BENCH PASS.
* ``make check-bench-cols6``, ``make check-bench-cols6-fault`` and
  ``make check-bench-fault``: passed.

What was not checked
--------------------

* The five case runs (grouped_g4, grouped_g8, depthwise, group_sizes,
  bias_range) do not run at COLS = 6: their case files are made for 20
  columns, and the bench refuses them at another width. A change that shows
  only in those runs at COLS = 6 to 8 would pass.
* COLS = 7, 8 and 9 are not simulated. The one-beat branch is the same at
  6, 7 and 8.
* The COLS = 6 runs use the simulator only; the sign-off command's bench,
  coverage and mutants checks run COLS = 10 alone.
* The monitor does not judge a response across an AXI reset or a rise of
  ``test_mode``, both of which drop a pending response by design.
