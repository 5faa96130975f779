Tile mutants
============

The tile's mutants check on the frozen RTL (``signoff run signoff/tile.toml
--only mutants -j 3``) caught 27 of 30 mutants over all modules and 18 of 20
in control logic. It passed its bars, but left five survivors in the cells of
``conv_tile``::

  note: survivor 6 (all): rtl/mac_cell.sv:72: g_row[3].g_col[8].u_cell.prod_valid_q stuck at 1
  note: survivor 21 (all): rtl/clock_gate.sv:10: g_row[0].g_col[0].u_cell.u_act_gate.test_enable stuck at 1 at pin SE of g_row[2].g_col[9].u_cell.u_act_gate.u_icg
  note: survivor 22 (all): rtl/mac_cell.sv:72: g_row[2].g_col[4].u_cell.act_valid_q stuck at 1
  note: survivor 106 (control): rtl/mac_cell.sv:73: rst_q stuck at 1 in 'if (rst) begin', in the logic of g_row[3].g_col[7].u_cell.prod_valid_q
  note: survivor 109 (control): rtl/mac_cell.sv:73: rst_q stuck at 1 in 'if (rst) begin', in the logic of g_row[0].g_col[5].u_cell.act_valid_q

Cause
-----

Each of the five changes a tile output, but never in a cycle that the engine
bench judged. The engine feeds a tile's rows in step, so the partial sum from
the north and the product of the cell below it change at the same edge, and a
partial-sum register whose gate is held open takes the same sum again. An
activation register whose gate is held open takes its neighbour's value one
edge after the neighbour, when its own gate would have opened anyway. Only a
reset that meets a slot in flight, or rows out of step, tells these apart, and
then only in data that the engine's outputs carry with ``psum_valid`` low. The
activation valid stuck at 1 in cell (2, 4) only makes the cells east of it
recompute the same values between slots, and the engine reads an east tile's
valid marks only in row 3 of ``u_tile_3_1``.

The bench may not reach inside the design (the sign-off's design check fails
on a ``dut.`` reference), so it can't watch the ports of ``dut.u_tile_0_0``.
The mutants check also flattens the tile, so the cells' own signals don't
exist in the mutated design.

Fix
---

The bench now holds a tile of its own (``lone_tile``) beside the engine. It
runs for about 880 cycles at the start of every run, and each run waits for it
before its verdict. Its rows are driven independently at 25, 50 or 75% valid
slots, with random swap marks, data, partial sums from the north, weights and
shift pulses. Each of 16 stretches ends with eight cycles at 95% valid slots
and a reset of one, two or three edges, so that slots are in every cell when
the reset acts. Six of the resets last one edge.

After every edge, each output is compared with a model of the MAC cell table
in the specification:

* ``act_out_valid`` and ``act_out_swap`` exactly,
* ``act_out_data``, ``psum_out_data`` and ``wgt_out_data`` where the model
  knows the value, and
* the same data held unchanged wherever the register's clock gate was closed
  at that edge.

The tile's reset is the one register stage that the Engine specification
gives in section Resets. The data
registers have no reset, so the model marks each of them unknown until it
loads a known value, and it judges nothing before the first reset. The tile
draws its stimulus from a generator of its own, so the engine's runs see the
same random sequence as before and print the same figures. Every run prints
one line for the tile, for example::

  [883] lone tile: 1942 slots, 16 resets (6 of one edge), 13229 gated outputs held, 0 mismatches

Results
-------

=========  ==========================================  ========  ==========================
mutant     change                                      before    after (first failing run)
=========  ==========================================  ========  ==========================
6          product valid of cell (3, 8) stuck at 1     survived  caught (bias_range)
21         activation gate of cell (2, 9) held open    survived  caught (bias_range)
22         activation valid of cell (2, 4) stuck at 1  survived  caught (bias_range)
106        product valid of cell (3, 7) not reset      survived  caught (bias_range)
109        activation valid of cell (0, 5) not reset   survived  caught (bias_range)
=========  ==========================================  ========  ==========================

=====================================  ==============  ==============
figure                                 before          after
=====================================  ==============  ==============
tile mutants, all modules              27 of 30        30 of 30
tile mutants, control logic            18 of 20        20 of 20
engine mutants, all modules            29 of 30        29 of 30
engine mutants, control logic          19 of 20        19 of 20
twelve runs, tile's bench check        13.2 s          17.5 s
twelve runs, engine's bench check      13.1 s          20.1 s
=====================================  ==============  ==============

The engine's mutants before and both run times before come from the whole
sign-off runs of the two levels (run records "Tile sign-off" and "Engine
sign-off"), on a machine under another load, so the run times compare only
roughly. At the engine level the mutants are drawn over the
flattened engine and the bench's own tile is the unmutated RTL, so it adds
nothing there. The engine keeps its two survivors:

* 11, the write enable of entry 15's upper lane word in ``tap_table``
  inverted, which is outside the tile and was not looked at here.
* 103, the product valid of cell (3, 7) of ``u_tile_3_0`` stuck at 1, the
  change of the tile's mutant 6 in another cell. In the engine it shows only
  after a core reset that meets a slot in flight, in ``psum_data`` while
  ``psum_valid`` is low, where the specification gives no value.

Each check was first seen to fail on the mutants it was written for: a copy of
the RTL outside the repository, with each of the five put in by hand, failed
the bias_range run with the tile's mismatch lines, from a start of zeros and
from all ones.

What was run
------------

* ``signoff run signoff/tile.toml --only mutants -j 3``, before the change:
  PASS, 27 of 30 and 18 of 20, in 6 minutes.
* ``signoff run signoff/tile.toml --only design,bench,mutants -j 3``, after:
  PASS, with the twelve runs, the design rules (``bench/inside`` among them)
  and 30 of 30 and 20 of 20, in 4 minutes.
* ``signoff run signoff/engine.toml --only design,bench,mutants -j 3``, after:
  PASS, with the twelve runs and 29 of 30 and 19 of 20, in 13 minutes.
* ``signoff run signoff/tile.toml --only gatesim -j 3``, after: PASS, 24 of 24
  items in 8 minutes, on the synthesized and final netlists of the tile that
  were then in the build folder. The bench's tile ran as the netlist in all 96
  runs, from random starts and from all ones, with no mismatch.

What the specification leaves open
----------------------------------

* It gives each data register's clock enable, but does not say whether a cell
  reset also closes those gates. The model reads the table as it stands, so a
  data register still loads at a reset edge when the valid bit in front of it
  was set before that edge.
* It says that every gate is open in shift. The bench's tile is never put in
  shift, because the final netlist's scan flops then shift their chains
  instead of loading their data inputs, which the table does not cover.
* It gives no value for ``scan_out`` of a tile, so that output is not judged.

What was not run
----------------

Coverage, the engine's gate-level simulation and the rest of the sign-off
were not rerun with the new bench. The engine's survivors 11 and 103 stand as
described above.
