Tile sign-off
=============

The whole sign-off run of ``conv_tile`` (``signoff run signoff/tile.toml -j 4
--record``) on the routed tile of run 7 and the frozen RTL ended in
``SIGNOFF PASS tile: 26 passed``, in 22 minutes. An earlier whole run of the
same layout had failed every check that runs the bench, because the bench was
still being written against the RTL then; the layout, timing and deck checks
passed in both.

Lines of the report::

  PASS  lvs          7 of 7 items passed
  PASS  routing      6 of 6 items passed
  PASS  slack        45 of 45 items passed
  PASS  clocks       15 of 15 items passed
  PASS  power        3 of 3 items passed
  PASS  ir           2 of 2 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  drc          3 of 3 items passed
  PASS  mutants      2 of 2 items passed
  SIGNOFF PASS tile: 26 passed; not applicable: frozen, macros, antenna,
  rebuilt, levels, goals, faults, record

=============================  ===========================
figure                         value
=============================  ===========================
setup slack (func, SS)         +15.5 ps
hold slack (func, FF)          +6.5 ps
clock skew / latency (SS)      12.3 ps / 184 ps
power on the workload (TT)     6.19 mW
static drop                    0.13% (0.92 mV), limit 0.5%
placed cells / utilization     15,079 / 63.7%
DRC markers beyond stock       0 (18,839 stock markers)
=============================  ===========================

The drop is fed over the tile's eight M6 pin shapes of each rail with ideal
supplies, so it is the tile's own share of the drop only. The mutants check
left five survivors, all valid bits and clock-gate enables whose change never
reaches a port (a stuck product or activation valid, a lost reset of a valid
bit, and a clock gate held open); no port-level test can observe them.
