Engine sign-off
===============

The whole sign-off run of ``conv_engine`` (``signoff run signoff/engine.toml
-j 4 --record``) followed the tile's passing run, on the routed engine of run
11, and took 54 minutes. It ended in ``SIGNOFF FAIL engine: 27 passed;
failed: levels, record; open: goals``. The two failures are pending rows that
the run found with nothing failing under them (``engine:levels:conv_tile`` and
``engine:record:run``): they were written while the tile's run still failed
and were removed from the list while this run was going. A later run of the
levels check alone, with the present list, passes it ("build/signoff/tile/
report.json says PASS"). The three goals stand open in the list with their
figures.

Lines of the report::

  PASS  structure    (axi_bresp[0], axi_rresp[0] and the address bits 1:0
                      listed with their reasons)
  PASS  macros       7 of 7 items passed
  PASS  slack        54 of 54 items passed
  PASS  power        4 of 4 items passed
  PASS  ir           2 of 2 items passed
  PASS  drc          3 of 3 items passed
  PASS  mutants      2 of 2 items passed
  OPEN  goals        2 of 5 items passed
  SIGNOFF FAIL engine (not signed off): 27 passed; failed: levels, record;
  open: goals

=================================  =====================================
figure                             value
=================================  =====================================
setup slack (func, SS)             +13.0 ps, tiles by their views
hold slack (func, FF)              +6.2 ps
clock skew / latency (SS)          69.9 ps / 323 ps
power on the workload (TT)         71.9 mW, of which 49.5 mW in the tiles
static drop of the engine          1.32% (9.2 mV), limit 1.9%
cells of all levels                126,330
DRC markers beyond stock           0 (165,202 stock markers)
=================================  =====================================

With the tiles' current in the engine's drop, ``make instance-drop`` gives
each tile instance's figure at 1.25 times the workload's power: at most 1.36%
(``u_tile_3_0``, VDD) against 3%, every instance and rail listed in the
integration notes. ``make thermal`` places the hottest spot in ``u_tile_2_0``,
20.8 um from its keep-out.

What failed or was not checked
------------------------------

Flat timing of the engine with its eight tiles (``make flat-timing``) fails:
setup -38.5 ps (func, SS) on tile scan outputs to the engine's scan_out ports,
hold -17.5 ps (func, FF) from the engine's scan inputs into the first flops of
``u_tile_0_0``, and 21 of 88 tile budget rows. Sign-off does not judge flat
timing, and it stands open in the list.
