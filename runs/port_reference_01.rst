Tile port timing in the flow and in sign-off
============================================

The tile's final timing of each mode (``make modes-tile``) reads setup at
-3.3 ps on ``wgt_out_data[54]`` at SS, where sign-off of the same layout
reads +20.7 ps. The port budgets of both sessions are counted from the
register nearest the mean clock arrival (``-reference_pin``), and the two
sessions picked different registers, so the difference had been put down to
that choice. It is not the cause.

Cause
-----

The layout tool and the sign-off command's timer read a reference pin's clock
arrival in opposite ways. For a setup check at an output, sign-off's timer
takes the reference register's late clock arrival and gives no reconvergence
credit. The layout tool takes its early arrival, as for any capturing clock
path under the ±5% derate, and gives back the common part of the two trees.
For hold it is the other way round. The tile's clock reaches its registers
about 186 ps after the clock pin, with early and late arrivals 34 ps apart at
SS, so the layout tool reads every output budget about 27 ps tighter at SS
and 11 to 14 ps tighter at FF, for setup and for hold alike. Inputs agree
within 0.3 ps, since the reference then sits on the launching side in both
readings.

The two reports of ``wgt_out_data[54]`` (func, SS), capture side::

   sign-off's timer
   1112.5 ^ g_row[1].g_col[5].u_cell.psum_q[19]$_DFF_P_/CLK
      0.0 1085.5   clock reconvergence pessimism
                     20.7   slack (MET)
   layout tool
    169.4 1078.5   clock network delay (propagated)
     11.0 1062.5   clock reconvergence pessimism
                     -6.7   slack (VIOLATED)

The register chosen makes almost no difference. In one layout-tool session,
both registers have a late arrival of 203.0 and 203.4 ps and an early one of
169.4 ps.

Run
---

Both timers read the tile of release build 4 (commit ``bf4d5c2``) with the
functional SDC, one corner's libraries and sign-off's extracted parasitics of
that corner. Sign-off's timer read its own copy of the database and the
layout tool read the flow's final database. Each reported the worst path
through every port. The table gives the worst slack of each port group
(ps).

==============  =====  ==========  ===========  ===========  ==========
ports           check  corner      sign-off     layout tool  difference
==============  =====  ==========  ===========  ===========  ==========
wgt_out_data    setup  SS          +20.7        -6.7         -27.4
psum_out_data   setup  SS          +24.2        -3.2         -27.4
act_out_data    setup  SS          +25.0        -2.4         -27.4
act_out_swap    setup  SS          +25.7        -1.7         -27.4
act_out_valid   setup  SS          +27.7        +0.3         -27.4
scan_out        setup  SS          +30.2        +7.2         -23.0
wgt_out_data    hold   FF          +17.7        +3.6         -14.1
psum_out_data   hold   FF          +18.5        +4.4         -14.1
act_out_data    hold   FF          +20.5        +9.0         -11.5
scan_out        hold   FF          +23.3        +9.3         -14.1
every input     both   SS and FF   --           --           +0.1 to +0.3
==============  =====  ==========  ===========  ===========  ==========

By the layout tool's reading, 11 outputs miss their 715 ps budget at SS, by
up to 6.7 ps. Every output meets its hold budget, the closest by 3.6 ps.

Trial
-----

The tile's ECO stage was run again with a setup margin of 10 ps instead of 0,
so that it repairs the outputs to the layout tool's reading. Its repair ran
and was taken back ("timed in full, it ended worse than it began"), because
the same-footprint sizes that it may use left the paths between their setup
and hold budgets no room, and the tile came out unchanged. The change was not
kept.

A second trial (commit ``ab02769``, not kept) gave the tile's route stage a
setup margin of 10 ps (``repair_timing -setup -setup_margin 10`` after global
routing), so that repair could still size and buffer freely. Its repair
reached only +0.2 ps at global route, and the finished tile read -8.6 ps on
the same ``wgt_out_data[54]`` path in the functional mode at SS (-3.3 ps
before), with 22 more cells. The path is the same in both layouts::

   clock network delay (propagated)        203.3
   shadow_q[6] CLK -> QN (SDFHx1)           53.2
   _13913_ INVx1                            13.5
   hold2068 BUFx2                           32.1
   output960 BUFx4                          48.1
   data arrival                            350.7
   required (reference 169.4 ps, CRPR 11.0) 347.5

It holds a hold buffer, which the output hold budget of -25 ps needs at FF,
so repair cannot take delay out of it. In the layout tool's reading the
window between the setup and the hold budget of an output is narrower than in
sign-off's by the spread of the reference register's early and late arrival
on each side. In the trial, the worse slack came from another reference
register with less reconvergence credit (6.3 against 11.0 ps), not from the
path. The output budgets can therefore only be met in the layout tool's
reading by wider budgets, not by repair.

What this leaves
----------------

Sign-off signs the tile's output budgets off in its own reading, which is
about 27 ps looser at SS than the layout tool's. Flat timing of the engine
with its tiles (``make flat-timing``) times the paths between the tiles and
the top as register-to-register paths in the layout tool, and only the
engine's own ports count from a reference register. It found every path met,
so the engine does not depend on the looser reading at the tile's ports. A
tile timed alone by a timer that reads the reference as the layout tool does
misses its output budgets by up to 6.7 ps.

The engine's ports were compared in the same way in the functional mode at
SS, on the engine of the same build with its tiles by their views. Its
outputs read up to 47.3 ps tighter in the layout tool (``psum_data``,
``act_ready``, ``psum_valid`` and ``scan_out``, whose clock comes later out of
the engine's longer tree). The worst paths from most inputs agree within
0.8 ps. Those from ``act_valid``, ``axi_araddr`` and ``wgt_valid`` read up to
19.7 ps tighter; section "Engine inputs traced" gives the cause. Every engine port
meets its budget in both readings, the closest output by +48.1 ps
(``scan_out``, layout tool), and the worst path of the engine (+25.6 ps,
from ``rst_n``) is the same in both. The engine was not compared at FF or in
the test modes.

Engine inputs traced
--------------------

The inputs ``act_valid``, ``axi_araddr`` and ``wgt_valid`` were traced on the
engine of release build 6 (commit ``9bddc1e``, the same layout), in the
functional mode at SS with the tiles by their views. Sign-off's timer read
its own copy of the database and the layout tool the flow's final database,
both with sign-off's extracted parasitics of SS, the same Liberty files and
the engine's functional SDC. Each reported the worst path from each port with
its clock paths, and then the same path through ``rebuffer50885/Y`` to
``u_axi_regs.rdata_q[16]``. On this build ``act_valid`` (+38.1 against
+37.2 ps) and ``wgt_valid`` (+26.6 against +25.9 ps) agree within 0.9 ps;
``axi_araddr[6]`` reads +141.6 ps in sign-off's timer (to ``rdata_q[21]``) and
+132.1 ps in the layout tool (to ``rdata_q[16]``). The records do not keep
how the comparison of release build 4 chose its paths, so its 19.7 ps was not
reproduced.

On the shared path both timers give the same clock paths, the same wire
delays and the same input slews at every pin. They differ only at two
complex gates behind the address decode::

   cell                  arc       input slew  sign-off  layout tool
   _26464_ OA332x1_R     B2 -> Y   111.8 ps    78.0 ps   90.4 ps
   _26474_ OA332x1_L     A2 -> Y   23.9 ps     50.2 ps   55.4 ps

``report_dcalc`` on ``_26464_`` shows why. Both timers take the largest of
the cell's conditional arcs for a falling B2 (table value 74.3 ps), and the
layout tool adds 11.8 ps for inputs that switch together
(``Inputs that switch together: delay 11.8``), which sign-off's timer does
not model; with the 5% late derate that gives 90.4 against 78.0 ps. The path
reads 18.3 ps later in the layout tool, and the worst path from the port
moves to another register.

On paths through cells with many inputs the layout tool is therefore the more
pessimistic of the two, and sign-off's verdict rests on the looser reading.
The flow repairs to the layout tool's reading, and flat timing of the engine
with its tiles runs in the layout tool as well, so both include the delay for
inputs that switch together; both passed on this build. Only
``axi_araddr[6]`` was traced to the cell; the other two ports agree within
0.9 ps on this build.
