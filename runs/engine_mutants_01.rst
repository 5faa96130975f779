Engine mutant survivors
=======================

The engine's mutants check on the frozen RTL (``signoff run
signoff/engine.toml --only mutants -j 2``) caught 29 of 30 mutants over all
modules and 19 of 20 in control logic in 823 s. It passed its bars with two
survivors::

  note: survivor 11 (all): rtl/tap_table.sv:48: u_tap_table.write inverted in 'write && write_entry == TABLE_INDEX_BITS'(e)', in the logic of u_tap_table.g_entry[15].u_hi_gate.enable
  note: survivor 103 (control): rtl/mac_cell.sv:72: u_tile_3_0.g_row[3].g_col[7].u_cell.prod_valid_q stuck at 1

Both now fail the bench. The RTL is unchanged.

Cause
-----

With mutant 11, the upper lane word of entry 15 loads the register block's
held write data whenever the held write address points at that word and no
table write is in progress. After a write to the word, its address and data
stay held, so the word loads the value it was just given. Every table write of
the bench presented its address and data in the same cycle, so the held
address had moved on by the time the data changed, and each read-back and
each pass found the value written. The word goes wrong only when a later write
brings its data ahead of its address, or when a write to the word itself is
refused.

With mutant 103, the partial-sum register of cell (15, 7) loads at every edge.
While the rows move in step, its two inputs (the sum from cell (14, 7) and its
own product) hold through a bubble, so it takes the same sum again. A core
reset breaks the step for one edge. At the tiles' first reset edge E3 both
inputs take the slot in flight, and the stuck register takes their sum at E4,
when the cleared valid bit should keep its clock gated. The change reaches
column 7 of ``psum_data`` at E0 + 17 with ``psum_valid`` low, and the bench
judged ``psum_data`` only with ``psum_valid`` high.

Fix
---

The bench may not reach the tiles' valid bits or clock gate enables (the
design check's ``bench/inside`` rule), so the new rule for mutant 103 stands
at ``psum_data``. The Engine specification gives what it needs. In section MAC
cell, ``psum_q`` is clock-enabled by ``prod_valid_q``, which a reset clears. In
section Data flow, a bubble keeps the clocks of the registers it passes gated,
and the alignment table places column c of ``psum_data`` N − c edges after
``psum_q`` of cell (15, c). A column can therefore change with ``psum_valid``
low only while the sums that a core reset met are draining. The bench fails
column c when it changes with ``psum_valid`` low after edge E0 + 3 + N − c of
the last core reset. A cycle with ``test_mode`` or ``scan_en`` high lifts the
rule until the next core reset. Each run prints one line, for example from
``core_reset``::

  [3276] psum_data held in 42620 column cycles with psum_valid low, 16149 of them just after a core reset's drain

The bound is exact. In a trial build with the bound one edge earlier, the
real RTL failed ``core_reset`` in every column, each at E0 + 3 + N − c.

For mutant 11 the registers run now ends with three table checks from the
Engine interface (sections Register map and AXI4-Lite behaviour), before its
closing core reset:

* a write with one strobe clear to each of the 48 table words, which must
  answer SLVERR and change nothing, with the 15 partial strobe patterns taken
  in turn,
* the whole table written again, the lower lane words with their data two AXI
  cycles behind the address and the upper lane words and masks with their
  data one and two cycles ahead, and read back after each of these two steps,
* a layer of 16 passes of 6 slots with LENGTH 16 and full row masks, so that
  each entry's upper lane word steers rows 8 to 15 of one pass.

The bench already has the twelve runs that the sign-off allows, so the checks
were added to existing runs. They were first seen to fail on a copy of the
RTL outside the repository with each mutant put in by hand, in Verilator and
in the simulator::

  ERROR cycle 18685: TAP_LANES_HI after writes with a strobe clear: 0x1f4 reads 0xfb7dca42, expected 0x73c0533a under 0xffffffff
  ERROR cycle 19325: TAP_LANES_HI after writes with the data ahead of the address or behind it: 0x1f4 reads 0x0000ffff, expected 0x93c5f381 under 0xffffffff
  ERROR cycle 20571: layer 262 pass 15 slot 0 column 0: expected 4924000, seen 4938945
  ERROR cycle 517: psum_data column 7 changed with psum_valid low, 17 edges after E0 of a core reset

The copy of mutant 103 failed ``core_reset`` alone, in three of its six
scenarios, and passed the other eleven runs.

Results
-------

=======  ===================================================  ========  ====================
mutant   change                                               before    after (failing run)
=======  ===================================================  ========  ====================
11       write enable of entry 15's upper lane word inverted  survived  caught (registers)
103      product valid of cell (3, 7) of ``u_tile_3_0``       survived  caught (core_reset)
         stuck at 1
=======  ===================================================  ========  ====================

=====================================  ==========  ==========
figure                                 before      after
=====================================  ==========  ==========
engine mutants, all modules            29 of 30    30 of 30
engine mutants, control logic          19 of 20    20 of 20
tile mutants, all modules              30 of 30    30 of 30
tile mutants, control logic            20 of 20    20 of 20
engine's mutants check                 823 s       852 s
twelve runs without a mutant           20.1 s      16.9 s
registers run                          4.2 s       4.0 s
=====================================  ==========  ==========

The run times come from the unmutated runs inside the two mutants checks, on a
machine busy with layout runs, so they compare only roughly. The registers run
grew from 17 to 19 us of simulated time.

What was run
------------

* ``signoff run signoff/engine.toml --only mutants -j 2``, before the change:
  PASS, 29 of 30 and 19 of 20, in 14 minutes.
* ``signoff run signoff/engine.toml --only design,bench,mutants -j 2`` at
  commit ``641dbb5``: PASS, 14 of 14 design items, the twelve runs, and 30 of
  30 and 20 of 20, in 14 minutes. The survivors' lines now read::

    11,all,caught,test=registers,"rtl/tap_table.sv:48: u_tap_table.write inverted in ..."
    103,control,caught,test=core_reset,rtl/mac_cell.sv:72: u_tile_3_0.g_row[3].g_col[7].u_cell.prod_valid_q stuck at 1

* ``signoff run signoff/tile.toml --only design,bench,mutants -j 2`` at the
  same commit, since the tile's bench is the same testbench: PASS, 30 of 30
  and 20 of 20, in 5 minutes.
* ``signoff run signoff/engine.toml --only design,bench -j 2`` at commit
  ``22900ed``, which only rewords the new progress line: PASS in 2 minutes.
* All twelve runs in the simulator, four-state with seed 1: BENCH PASS.
* Five runs (workload, core_reset, registers, credits and test_mode) in
  Verilator from random starts, seeds 3 and 7: BENCH PASS.

What was not checked
--------------------

* Coverage, gate-level simulation and the rest of the sign-off were not
  rerun. Gate-level simulation needs the synthesized and final netlists,
  which this build folder does not hold, so the new rule has not yet run on
  a netlist.
* The engine's ports show the partial sums of row 15 only. A product valid
  stuck at 1 in rows 0 to 14 of a tile changes no engine port and is left to
  the bench's own tile.
* The rule gives no value to ``psum_data`` while a reset drains, since the
  specification gives none.
* Each table word takes one partial strobe pattern, not all 15.
* A table write dropped by an AXI reset before it takes effect is not
  tested.
* No other seed of the mutants draw was run.
