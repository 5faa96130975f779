Inputs that carry one signal
============================

Release build 9 left the engine's final timing (``make modes-engine``)
reading its worst setup path 5.8 ps tighter than sign-off (+34.2 against
+40.0 ps), all of it at the path's last OA332x1 cell: the layout tool times
inputs of one cell that carry one signal as switching together, and
OpenSTA, which sign-off runs, times them one by one (run record "Flow
extraction as in sign-off"). The layout tool has a setting that times them
one by one. This record has two runs with it: the setting in every stage,
which was not kept, and the setting in the sessions that only report, which
was.

Trial: the setting in every stage
---------------------------------

The setting was sourced by the setup file that every stage, view and timing
session of both levels reads, on top of commit ``24bbf6a`` (the code of
release build 9), and both levels were built from synthesis in one go. The
trial's commits were not kept. The first column is a build of ``24bbf6a``
on this machine, whose sign-off figures equal release build 9's:

=============================================  ===============  ===============
Figure                                         Release build 9  Trial
=============================================  ===============  ===============
tile synthesis and floorplan                   --               the same
tile layout from global placement on           --               different
tile final setup, func, SS                     +4.1 ps          +7.1 ps
tile final hold, func, FF                      +8.7 ps          +6.7 ps
engine netlist (synthesis reads tile views)    --               different
engine hold cells added by the tree stage      2,872            4,163
engine hold after the route stage's repair     +7.7 ps          -77.8 ps
engine hold cells of that repair               2,650            90
engine detailed routing, violations left       0                10,011
engine ECO stage, violations left              0                11,674
engine final setup, func, SS                   +34.2 ps         +34.6 ps
engine final hold, func, FF                    +5.8 ps          -16.6 ps
=============================================  ===============  ===============

The tile's views changed with the tile's layout, so the engine was
synthesized again and its layout changed in every stage. In the route
stage, after the repair on the global routes, 457 endpoints missed hold, the
worst the scan input of ``u_weight_loader.row_beats_q[4]`` at -77.8 ps; the
hold repair placed 90 cells and then found no room in the rows for more.
Detailed routing left 10,011 violations after five rounds, and the ECO
stage's routing of every signal net again left 11,674. The final hold
misses are scan paths in the north band, such as
``u_tap_table.g_entry[1].lo_q[30]`` to the scan input of
``u_weight_loader.in_bias`` (-16.6 ps), whose capture clock arrives 50.8 ps
after the launch clock. Why the tree and the hold repair left these paths
so far apart in this layout was not traced further: the setting changes
every timing-driven step, so the trial's engine shares no stage with
release build 9's, and a layout that routes would have to be found anew for
a reading 5.8 ps closer to sign-off on a path with 40 ps of slack. The
trial was not repeated.

Change
------

The setting now stands in ``tools/pnr_timing.tcl``, which the sessions that
only report source: the final timing of each mode, the engine's port slack
(flat and by its views), flat timing and timing by the views. The engine's
hand-off views are written with it too. The stages that build the layouts
keep the tool's default, and so do the tile's views, since the engine is
synthesized and laid out against them.

Result
------

Built at commit ``6bb9333`` on the layouts of release build 9: the DEFs of
both levels and the tile's views are byte-identical to that build's, so
sign-off's figures are release build 9's. The flow's final figures are
those of ``make modes-tile`` and ``make modes-engine`` (setup is the worse
of the register and output checks):

==================================  ===============  ===========  ==========
Figure                              Before           After        Sign-off
==================================  ===============  ===========  ==========
tile setup, func, SS                +4.1 ps          +4.1 ps      +4.1 ps
tile setup, shift, FF               +5,103.8 ps      +5,103.9 ps  +5,103.9 ps
tile hold, func, FF                 +8.7 ps          +8.7 ps      +8.7 ps
engine setup, func, SS              +34.2 ps         +40.1 ps     +40.0 ps
engine setup, func, FF              +221.6 ps        +221.6 ps    +221.6 ps
engine setup, shift, SS             +5,148.8 ps      +5,149.2 ps  +5,149.1 ps
engine setup, shift, FF             +5,490.5 ps      +5,490.7 ps  +5,490.7 ps
engine hold, func, SS               +29.7 ps         +29.7 ps     +29.8 ps
engine hold, func, FF               +5.8 ps          +5.8 ps      +5.9 ps
==================================  ===============  ===========  ==========

The flow's final figures now equal sign-off's within 0.1 ps at both levels,
in every mode at SS and FF.

Flat timing of the engine with its tiles (``make flat-timing``) moved by
0.4 ps at most (func, SS setup +14.91 to +14.95 ps; shift, SS +5,148.8 to
+5,149.2 ps); hold and the 88 tile budget rows are unchanged. The agreement
of the engine's timing by the tile views with flat timing
(``make view-agreement``) went from 1.4 to 2.2 ps at most, at the hold of
``psum_in`` of ``u_tile_0_0`` (SS): flat timing now reads it 2.2 ps looser
than the tile's views, which keep the default. Written with the setting,
the tile's views would read the hold constraint of some inputs up to 6.2 ps
smaller (``psum_in_data[238]``, SS); they were written that way once in a
scratch build and not kept, since the engine would be built anew against
them.

The engine's port slack by its views against flat timing
(``make views-engine``): with the flat session one by one and the views
written with the default, the views read up to 13.6 ps pessimistic
(``act_data[107]``, input hold, SS) and 7.8 ps (``axi_wdata[24]``, input
setup, FF); with the views written with the setting, at most 0.74 ps
optimistic (``scan_out[107]``, clock to output, early, SS) and 2.21 ps
pessimistic (``scan_out[221]``, clock to output, late, SS), the figures of
release build 9.

Left open: the layout stages and the tile's views time such inputs as
switching together, which reads some paths a few ps slower than sign-off
(5.8 ps at the engine's worst setup path in release build 9); the repair
works from that reading, which is the tighter one.
