Shared clock tree, routing and finish steps
===========================================

The clock tree, routing and finish stages of the tile and the engine had been
written twice, and most of each pair was the same. The repeated work now lives
in procedures under ``flow/common``, and each stage script still reads as the
sequence of commands that the stage runs. The commands, their options and
their order are unchanged, and both levels rebuild to the same layout.

What moved
----------

=============================  ======================  ==================================
Procedure or step              File                    Work
=============================  ======================  ==================================
two-corner library reading     ``setup.tcl``           slow and fast libraries when a
                                                       stage sets ``fast_libs``
``build_clock_tree``           ``late_stages.tcl``     LVT buffer list, root buffer and
                                                       the level's tree options
``route_globally``             ``late_stages.tcl``     global route, overflow read and
                                                       stop
``check_antenna_rules``        ``late_stages.tcl``     antenna check that must find
                                                       nothing
``filler_cells``               ``late_stages.tcl``     fillers of every threshold
``count_router_markers``       ``late_stages.tcl``     markers in the router's report
``check_supplies``             ``supply.tcl``          supply report and stop on a fault
``report_corner_paths``        ``report.tcl``          setup and hold paths of a corner
``append_corner_slack``        ``report.tcl``          slack of each corner in a summary
``append_clock_pin_slew``      ``report.tcl``          worst clock slew at a register
``append_summary``             ``report.tcl``          further summary lines
=============================  ======================  ==================================

The level's own steps stay in its scripts: the routing layers (M6 for the
tile, M7 for the engine), the engine's region assignment after each
legalization, its pin-swap setting and hold margin, its region report, its
early setup report on the global route and its latency reports with the
tiles' internal latency. Extraction stays as three plain commands in each
script.

One argument was corrected on the way. The global route used to run through
``tee`` with its command in braces, so the congestion report path reached the
router as the literal text ``$reports/route.congestion.rpt``. The procedure
now passes the real path in ``reports``. The router writes that report only
when congestion is left, and it wrote none in either run, so the layout and
every report are the same.

The variable ``clock_tree_built``, which each late stage sets before it reads
the constraints again, is read by the sign-off command's budget procedures
(``at_mean_arrival``), which count the port budgets from the built tree's mean
arrival once it is set. It was kept as it was.

Comparison
----------

Both levels were built from synthesis through the engine's finish stage with
``make THREADS=4 finish-engine``, once from the previous commit and once with
the shared procedures, each in a build folder of its own. The figures below
are from each level's ``finish.summary.rpt`` (flow SDC, extracted wires),
``finish.skew.rpt`` and ``route.summary.rpt``.

===========================  ============  ============  ============  ============
Figure                       tile before   tile after    engine before engine after
===========================  ============  ============  ============  ============
setup WNS, SS (ps)           +9.8          +9.8          -537.6        -537.6
setup TNS, SS (ps)           0             0             -3,218.8      -3,218.8
hold WNS, SS (ps)            +20.5         +20.5         +19.1         +19.1
setup WNS, FF (ps)           +87.7         +87.7         -430.5        -430.5
hold WNS, FF (ps)            +6.5          +6.5          +6.4          +6.4
setup skew (ps)              107.69        107.69        41.15         41.15
clock pin slew (ps)          34.4          34.4          42.3          42.3
cells, with fillers          59,313        59,313        572,228       572,228
buffers                      1,932         1,932         20,637        20,637
fillers                      44,234        44,234        529,627       529,627
router markers               0             0             0             0
global route overflow        0             0             0             0
final DEF, SHA-256           f9066449217e  f9066449217e  773416c0c638  773416c0c638
===========================  ============  ============  ============  ============

Every file that the two builds wrote is identical byte for byte, from the
netlists through each stage's database and DEF, the tile's views and every
report, except three kinds: the input stamps, which hash the changed scripts,
the CPU time line of each synthesis report, and the logs. The logs of the
clock tree, routing and finish stages differ only in their paths, run
times and memory figures. The engine's setup
miss is the known one on paths from ``test_mode`` to the handshake outputs,
which the flow SDC times and sign-off holds constant.

The repeated-code scan of ``flow`` found 33 pairs before the change, the
longest 56 lines of the two routing scripts, 57 lines of the two clock tree
scripts and 30 lines of the two finish scripts. After it, the scan finds 45
pairs, 26 of them short stage headers that it marks as boilerplate. The
longest are now 35 lines of routing, 43 of clock tree and 30 of finish, made
of tool commands and calls of the shared procedures that both levels run in
the same order.

Not run
-------

Sign-off and the GDS streams were not run, because the final DEF of each
level is unchanged.
