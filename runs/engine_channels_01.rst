Channels at most 10 um, and power over the sustained layer
==========================================================

Two faults of release build 10 are mended here. The engine's horizontal
channels were 10.8 um wide, where the requirements allow 10 um at most, and
sign-off took the workload's power over the whole bench run instead of its
sustained dense layer. Both change the engine's layout or its sign-off
inputs. The engine was laid out again, which took three more changes to its
flow before it routed and met sign-off's port register check, and both
levels were signed off in one ``make signoff`` (run record "Release build
11"). Three of the project's own checks fail on that build: flat timing on
five of the 88 tile budget rows, the agreement of the views with flat
timing on one hold path (7.5 ps against 5 ps, the views pessimistic) and
the thermal estimate at one of its three spreading lengths. All three stand
in the open items.

Channels
--------

The engine floorplan's channel chooser started from the grid step nearest
10 um and took the first width whose tile copies kept their offsets to the
bump grid at least 6 um apart. With the 2.16 um row step it tried
round(10 / 2.16) = 5 steps first, 10.8 um, and accepted it. The vertical
channel, 23 steps of 0.432 um (9.936 um), was within the limit. The floorplan
check printed both settings and judged neither.

The chooser now counts down from the widest grid width at or below 10 um and
takes the first that keeps the offsets apart and is at least 8 um: 8.64 um
between the tile rows (offsets 24.96, 33.12, 41.28 and 49.44 um modulo 60,
8.16 um apart) and 9.936 um between the columns. The floorplan check
measures the ten channels between the placed tiles and fails on any wider
than 10 um. On the engine placed by the code of release build 10 (commit
``c953a83``) it gave::

  MISS 10 channels between tiles, each at most 10 um: u_tile_0_0 / u_tile_1_0
       10.800 um, u_tile_0_1 / u_tile_1_1 10.800 um, u_tile_1_0 / u_tile_2_0
       10.800 um, u_tile_1_1 / u_tile_2_1 10.800 um, u_tile_2_0 / u_tile_3_0
       10.800 um, u_tile_2_1 / u_tile_3_1 10.800 um
  FAIL: 1 misses

``make check-floorplan-engine-fault`` moves the north tile row of the
present layout up by one 2.16 um step and expects the same miss at
10.800 um; ``make signoff`` runs it after the floorplan check. The tile's
floorplan, which chooses the tile's height with 10 um channels, was left as
it is, and the tile's layout did not change (its DEF is byte-identical to
release build 10's).

Laying the engine out again
---------------------------

The first layout with 8.64 um channels (run 58) did not route. Global
routing ended without overflow, but after the route stage's repair the
north band's cells filled 70 to 77% of its area east of x = 80 um (65 to
75% in the layout of release build 10), and detailed routing left 6,762
violations after the seeds 1 and 2, all but a few dozen between x = 84 and
120 um over the band's whole height, where the channel between the tile
columns meets it. End-of-line keep-out (3,197), end-of-line spacing (1,428)
and shorts (1,354) on M2 and M4 made up most of them. The north band is now
one row step taller, 25.92 um. The outline is 224.208 x 244.080 um, 4.32 um
lower than before, and the tiles keep their offsets to the bumps, which are
counted from the south-west corner, so the bump map and its feed points are
the same as before. With it, detailed routing ends with no violation in
five rounds.

Two gaps of the ECO stage showed on that first layout. Timing was met after
routing, so the stage ran no round and never sized the driver of
``hold41445/A``, which stayed at 321.5 ps against sign-off's 320 ps slew
limit. A count of pins over their slew limit now starts a round too. The
stage's summary also gave ``router_markers 0`` for a database that held
6,762 violations, since it counted only its own router calls; it now starts
from the route stage's count.

``make signoff`` of the routed layout (commit ``30b57c4``, run 59) failed
the engine's sign-off on the port register check alone, and two own
checks::

  fail port_skew/func/SS/core_clk: 0.070062 ns (at most 0.045455),
       u_bias_bank.g_beat[3].shadow_part_q[6]$_DFF_P_/CLK at 0.523, mean 0.4529;
       15 of 1149 port registers over

The tree had fed the bias bank's beat 3 clock gate 87 ps after the beat
gate beside it (475.0 against 389.4 ps in the tree stage) and the gates of
columns 0 to 2 about 67 ps after those of the other columns, and every clock
of the top had moved about 100 ps later: the tree's root buffer stood in
the south band, 225 um from the clock pin on the north edge, so the pin
drove 33.9 fF with a 142 ps slew. A first rule that moved every gate more
than 30 ps after the earliest gate of its group onto that gate's net (run
60) also moved the weight loader's part 1 gate, whose registers were not
late, and sign-off's clock check then found
``u_weight_loader.g_parts.g_part[1].part_q[18]`` 48.2 ps before the mean.
The tree stage now moves a gate only where its own registers arrive more
than 30 ps after the mean of the top's core registers, onto the nearest gate
of its group whose net is expected to bring them within 30 ps. On this
layout it moves the beat 3 gate and the gates of columns 0 to 2, and the
top's core registers then lie from 465.1 to 532.3 ps at SS around a mean of
487.3 ps, read by the layout tool. The weight loader's two input entries
(37 to 41 ps after the mean) have no sibling gate that would bring them
nearer. The root's place was not changed.

Power window
------------

The power section of both sign-off configurations named the workload run
and no window, so sign-off took the average power of the whole run: a probe
layer, 120 idle cycles, eight lone slots each followed by about N + 30 idle
cycles, the sustained dense layer of 4 x 300 slots, and the drain. The array
is busy in about 1,240 of the run's 2,352 cycles. Bench run workload now
prints the window in which every cell is busy, from the dense layer's first
partial sum, whose slot has passed every cell, to the transfer of its last
slot, rounded inwards to whole ns::

  FIGURE sustained_from_ns 762
  FIGURE sustained_to_ns 1814

Both sign-off configurations take power from these two figures
(``from_ns`` and ``to_ns``), and sign-off notes ``activity is counted from
762 to 1814 ns of the run's 2140.78``. The thermal estimate and the
per-instance drop read sign-off's power and voltage files, so they follow.
No other power figure of the project comes from the workload: the flow's
own drop estimate and the tile's placement power report use a fixed
activity.

On the tile, whose layout did not change, the window raised the power from
6.44 to 11.18 mW (1.74 times) and the tile's own drop from 0.114% to 0.132%
(VDD). To split the engine's rise between the window and the new layout,
sign-off's power and ir checks alone were run on both layouts with each
tile instance drawing the tile's windowed 11.185 mW (``macro_mw``, in a
configuration that was not kept): the layout of release build 10 gave
1.626% (VDD) and 1.535% (VSS), and the first routed layout with 8.64 um
channels 1.640% and 1.556%. The window thus accounts for nearly all of the
rise from 1.172%; the engine stays inside its 1.9% share, and the grid was
not changed.

The keep-out place
------------------

The thermal estimate placed the monitor keep-out on the whole run's power.
Over the window, on run 59's layouts, the hottest spot at 100 um of
spreading lay 24.3 um from the nearest keep-out, and the search's best
place, 4.4 um east and 6.5 um north of the present one, gave a worst
distance of 18.6 um. A trial moved the keep-out there and built both
levels again (run 61, not kept). The tile's power map moved with its new
layout: the spot at 25 um then lay 23.3 um from the moved keep-out, and the
best place over that map gave 20.8 um, so no place met the check's 20 um on
both maps. The keep-out stays where it was, the tile's layout is that of
release build 10, and the thermal check's miss stands in the open items.

Before and after
----------------

The first column is release build 10; the second is release build 11.

=============================================  ================  ================
Figure                                         Release build 10  Release build 11
=============================================  ================  ================
engine outline                                 224.2 x 248.4 um  224.2 x 244.1 um
channels between tile rows / columns           10.8 / 9.936 um   8.64 / 9.936 um
north band                                     23.76 um          25.92 um
tile power (sign-off, TT)                      6.44 mW           11.18 mW
tile's own drop, VDD / VSS                     0.114 / 0.109%    0.132 / 0.122%
engine power (sign-off, TT)                    73.6 mW           114.4 mW
engine's own drop (share 1.9%)                 1.172%            1.644%
worst per-instance drop at 1.25 times          1.379%            2.219%
thermal, worst distance at 25 / 50 / 100 um    19.4 / 13.4 /     14.0 / 18.9 /
                                               17.6 um           24.0 um
engine setup, func, SS (sign-off)              +40.0 ps          +62.1 ps
engine hold, func, FF (sign-off)               +5.9 ps           +5.2 ps
port registers from their mean (45.5 ps)       21.3 ps           42.0 ps
core clock latency at SS (flow)                303 to 390 ps     405 to 532 ps
flat timing setup / hold                       +14.9 / +5.8 ps   +14.9 / +5.3 ps
tile budget rows met                           88 of 88          83 of 88
view agreement (5 ps)                          2.2 ps            7.5 ps
engine's own cells                             6,192.4 um2       6,422.4 um2
=============================================  ================  ================

What was not checked
--------------------

The split of the drop's rise rests on sign-off's power and ir checks alone,
with the tiles' power given as a number; the figures in the table come
from the whole sign-off runs. The tree stage's gate rule was judged on this
layout only. Whether the five tile budget rows that flat timing misses can
be met by the engine's tree alone was not tried.
