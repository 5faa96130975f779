Runs
====

Each row is one run of the flow. Slack is at SS with the functional SDC of the
tile (``tile_func.sdc``) and ideal clocks, after detailed placement unless the
stage says otherwise; synthesis gives only its own estimate. Hold is the worst
hold slack under ideal clocks. Overflow is that of a global route of the
placed tile, and a dash marks a figure that the stage does not give. Area is
the cell area without taps.

===  ==================================  ========  ========  =========  ========  =====  ==========  =================
Run  Level and stage reached             WNS (ps)  TNS (ps)  Hold (ps)  Overflow  DRC    Area (um2)  Record
===  ==================================  ========  ========  =========  ========  =====  ==========  =================
1    tile, synthesis, COLS 8             +2        --        --         --        --     1,470.0     tile_synth_01
2    tile, detailed placement, COLS 10   -112.0    -3,267    -9.4       --        --     2,132.6     tile_place_01
3    tile, placement, synthesis at 92%   -32.6     -190      -10.5      --        --     2,154.6     tile_place_01
4    tile, placement, synthesis at 85%   -17.2     -24       -10.5      --        --     2,229.7     tile_place_01
5    tile, placement, evenly spaced      -27.1     -330      -10.6      0         --     2,213.3     tile_pdn_01
     grid, 19 chains
6    tile, clock tree, port buffers      +1.2      0         +6.5       --        --     2,315.9     tile_route_01
7    tile, routed and extracted          +9.8      0         +6.5       0         0      2,330.8     tile_route_01
8    engine, placement, lane read at     -73.8     -323      -9.2       10%       --     5,748.8     engine_route_01
     mid-height (global route)
9    engine, placement, lane read        +45.4     0         -9.3       0         --     5,083.4     engine_route_01
     beside the table (global route)
10   engine, routed and extracted        +41.2     0         +8.1       0         0      6,221.7     engine_route_01
11   engine, routed, handshake outputs   +13.0     0         +6.2       0         0      6,300.4     engine_route_01
     gated by test_mode (sign-off)
12   engine, routed, late stages on      -537.6    -3,219    +6.4       0         0      6,300.4     flow_refactor_01
     shared procedures (flow SDC)
13   tile, routed, monitor keep-out at   +9.5      0         +6.1       0         0      2,338.2     thermal_keepout_01
     the thermal estimate's place
14   tile, RTL mutants check, 30 of 30   --        --        --         --        --     --          tile_mutants_02
     and 20 of 20 caught
15   engine, bench, groups of 8 in 14    --        --        --         --        --     --          throughput_g8_01
     passes, 246 MACs per cycle
16   engine, layout trials for groups    --        --        --         --        --     --          throughput_g4_01
     of 4, 216 MACs per cycle kept
17   engine, bench, depthwise in 16      --        --        --         --        --     --          throughput_dw_01
     passes, 72 MACs per cycle
18   engine, routed and extracted at     -4.8      -8        +8.3       0         0      --          flat_timing_02
     69284d0 (flat timing, func)
19   tile, routed, ECO stage in the      +2.3      0         +2.4       0         0      2,374.2     flat_timing_02
     functional mode (release run)
20   engine, routed, before the ECO      -48.8     -472      -1.2       0         0      6,555.7     flat_timing_02
     stage (release run)
21   engine, after the ECO stage of      +0.2      0         +4.7       0         0      6,562.0     release_run_01
     4fed930 (sign-off)
22   engine, input entries in the        -3.6      -4        +5.7       0         0      6,462.1     engine_port_skew_01
     corner, trial (sign-off)
23   engine, routed against the tile     -65.4     -5,316    +0.8       0         0      --          engine_budgets_01
     budget views, trial
24   engine, bias strips over the        --        --        --         0         --     --          engine_budgets_01
     tile pins, trial (stopped)
25   engine, fenced bias blocks, trial   -224.6    --        --         3,217     --     --          engine_budgets_01
     (global route, stopped)
26   engine, release build at 9cd35eb    -14.5     -15       +5.6       0         0      6,461.9     release_run_02
     (sign-off)
27   engine, release build at 0282e20    +12.9     0         +5.5       0         0      6,463.1     release_run_02
     (sign-off)
28   engine, trial A: scan stages in     -6.3      -6        +4.1       0         2,067  --          engine_budgets_02
     and out beside the tile rows
29   engine, trial B: as A, bias         +6.2      0         +5.0       0         88     --          engine_budgets_02
     registers held over their pins
30   engine, trial C: as B, scan input   -82.7     -774      +1.1       0         4,201  --          engine_budgets_02
     hold buffers with their stages
31   engine, trial D: bias registers     +0.8      0         +6.7       0         0      --          engine_budgets_02
     held over their pins
32   engine, trial E: output stages      -8.7      -20       +5.0       0         200    --          engine_budgets_02
     near the pins, as B
33   engine, trial G: output stages      -56.8     -996      -19.6      0         --     --          engine_budgets_02
     beside the tile rows, as B
34   engine, trial H: bias and west      +2.6      0         +5.1       0         0      --          engine_budgets_02
     row registers held at their pins
35   engine, trial I: as H, with their   +17.3     0         +5.0       0         0      --          engine_budgets_02
     inverters held too
36   engine, RTL mutants check, 30 of    --        --        --         --        --     --          engine_mutants_01
     30 and 20 of 20 caught
37   engine, release build at 68b7ced    +45.6     0         +1.5       0         0      6,270.2     release_run_03
     (sign-off)
38   engine, trial J: driver copies,     --        --        --         0         0      --          engine_budgets_03
     scan outputs timed tighter
39   engine, trial K: as J, tree skew    --        --        --         0         0      --          engine_budgets_03
     bound 20 ps
40   engine, trial L: as K, tile clock   -6.4      -27       +2.9       0         0      --          engine_budgets_03
     delays, scan inputs tighter
41   engine, release build at bf4d5c2    +25.6     0         +3.9       0         0      6,179.1     release_run_04
     (sign-off)
42   tile of run 41, ports timed by the  -6.7      -28       +3.6       --        --     --          port_reference_01
     layout tool with sign-off's wires
43   engine, release build at 4ffb548    +25.7     0         +4.0       0         0      6,179.3     release_run_05
     (sign-off)
44   engine, layout search for groups    --        --        --         --        --     --          throughput_g4_02
     of 4, 13 passes, 221.5 MACs/cycle
45   engine, row count for groups of     --        --        --         --        --     --          throughput_g8_02
     8, 246.9 MACs/cycle is the most
46   engine, release build at 9bddc1e    +25.7     0         +4.0       0         0      6,179.3     release_run_06
     (sign-off)
47   engine, layout search for groups    --        --        --         --        --     --          throughput_g4_03
     of 4, 6 lines in 15 passes
48   tile, trial: route stage repairs    -8.6      -98       +5.9       --        --     --          port_reference_01
     setup to a 10 ps margin
49   engine, layout search for groups    --        --        --         --        --     --          throughput_g4_04
     of 4, shares with counting sums
50   engine, release build at 1022471    +25.7     0         +4.0       0         0      6,179.3     release_run_07
     (sign-off)
51   tile of run 50, budgets from the    +2.6      0         +8.8       --        --     --          port_reference_02
     mean as a number (flow's timing)
52   engine of run 50, budgets from the  +31.1     0         +5.0       --        --     --          port_reference_02
     mean as a number (flow's timing)
53   engine, release build at 2516fba    +44.8     0         +4.0       0         0      6,179.3     release_run_08
     (sign-off)
54   tile, wires extracted as in         +4.1      0         +8.7       0         0      2,402.9     flow_extraction_01
     sign-off (flow's final timing)
55   engine, release build at 34d7280    +40.0     0         +5.9       0         0      6,192.4     release_run_09
     (sign-off)
56   engine, trial: every stage times    +34.6     0         -16.6      --        11674  --          joint_inputs_01
     a cell's inputs one by one
57   engine, release build at 6bb9333    +40.0     0         +5.9       0         0      6,192.4     release_run_10
     (sign-off)
58   engine, routed, channels 8.64 um,   +33.4     0         +0.7       0         6762   --          engine_channels_01
     north band 23.76 um (ECO stage)
59   engine, make signoff at 30b57c4     +31.1     0         +5.0       0         0      6,205.7     engine_channels_01
     (sign-off, port registers failed)
60   engine, gates onto the earliest     +55.5     0         +5.9       0         0      --          engine_channels_01
     sibling's net (final timing)
61   engine, trial: keep-out moved to    +44.5     0         +6.1       0         0      --          engine_channels_01
     the windowed estimate's place
62   engine, release build at c77ae9f    +62.1     0         +5.2       0         0      6,422.4     release_run_11
     (sign-off)
63   tile, keep-out at the search's      +9.0      0         +8.8       0         0      2,392.7     thermal_keepout_02
     place (final timing)
64   engine, tile views one by one       +14.9     0         +5.7       0         0      --          engine_clock_tree_01
     (flat timing)
65   engine, tiles clocked with their    +21.2     0         +2.9       0         0      --          engine_clock_tree_01
     neighbours (flat timing)
66   engine, tree with no skew on        +21.2     0         +5.3       0         0      --          engine_clock_tree_01
     purpose (flat timing)
67   engine, ECO holds the tile scan     +21.2     0         +5.2       0         0      --          engine_clock_tree_01
     ends (flat timing)
68   engine, release build at 2efb583    +25.9     0         +5.3       0         0      6,275.8     release_run_12
     (sign-off)
69   engine, west column's deskew under  +21.2     0         +7.6       0         0      --          thermal_keepout_04
     the keep-out (flat timing)
70   tile and engine, trial: keep-out    +13.7     0         +5.7       0         0      --          thermal_keepout_04
     at search's place (flat timing)
71   engine, release build at 4f75a79    +43.1     0         +7.6       0         0      6,289.6     release_run_13
     (sign-off)
72   engine, RTL mutants check with      --        --        --         --        --     --          engine_mutants_02
     held AXI responses, 30 of 30 and
     20 of 20 caught
===  ==================================  ========  ========  =========  ========  =====  ==========  =================

Run 5 is the placed tile: a die of 92.016 x 43.200 um, 13,959
placed cells and 618 taps at 60.5% utilization, 8.7% SLVT cells, 19 scan
chains of 141 or 142 flops, and a static drop of 0.33% (VDD) and 0.32% (VSS)
at an estimated 21 mW. Routing is estimated only (13.5% of the tracks of M2
to M6 in use), so no DRC count exists yet.

Runs 6 and 7 are timed with the flow SDC (``tile_flow.sdc``) and the built
clock tree, from placement estimates in run 6 and extracted wires in run 7.
WNS and TNS are at SS and hold is the worst of SS and FF (FF in both). Run 7
is the present state of the tile: 15,079 cells and 618 taps at 63.7% of the
core before fill, and a clock tree with 12.3 ps of skew and 184 ps of latency
at SS. Sign-off timed it at 15.5 ps of setup slack (func, SS) and 6.5 ps of
hold slack (func, FF).

Runs 8 to 11 are the engine. Their area is that of the top's own cells,
without the tiles, taps and fillers, and the tiles are timed by their views.
Runs 8 and 9 are timed with the functional SDC (``engine_func.sdc``) on a
global route of the placed engine under ideal clocks. Run 10 is timed like
run 7, WNS at SS and hold at FF. Run 11 is the present state of the engine,
with sign-off's figures (func, SS for setup, FF for hold). The flow SDC reads
it at -537.6 ps on paths from ``test_mode`` to the handshake outputs, which
sign-off holds constant in every mode.

Run 12 rebuilt both levels after the clock tree, routing and finish scripts
were moved onto shared procedures. Both came out identical to a build from
the commit before, the tile with the figures of run 7. Run 12 is timed like
run 10, so its setup miss is the flow SDC's reading of run 11.

Run 13 is the tile with the monitor keep-out moved to the place that the
thermal estimate gives, built like run 7 from commit ``df3ea6e`` with the new
floorplan. Sign-off's timing and power checks alone ran on it: 13.9 ps of
setup slack (func, SS), 6.0 ps of hold slack (func, FF) and 6.23 mW.

Run 18 is the engine built from commit ``69284d0`` with the tiles' views
written from their SPEF read back and the budgets counted from the top's own
registers. Its figures are flat timing's (func, SS for setup, FF for hold),
and the engine's timing by the views agreed with them within 1.9 ps on every
listed path. Runs 19 and 20 come from ``make signoff`` on a clean checkout of
commit ``6616295`` (the release run). Run 19 is timed in the functional mode
at SS and FF after its ECO stage. Run 20 is timed with the flow SDC before
the ECO stage, whose repair reached -4.3 ps by its own estimate and whose
routing of the changed nets stopped with 17 violations, so the run built no
engine GDS. Its area is the top's own cells before fill, without the tiles.
Run 21 is that engine after the first round of the ECO stage of commit
``4fed930``, run from the release run's routed database, with sign-off's
figures (func, SS for setup, FF for hold) and its area. Its sign-off failed
on the port skew of the clock check alone, with the goals open.

Run 22 is a trial of the floorplan with the weight loader's input entries in
the north-west corner, taken through the ECO stage and signed off: the clock
check passed, and setup failed by 3.6 ps on an input path. Runs 23 to 25 are
trials against the tile budgets, stopped where they show their cause: run 23
is timed with the tile's budget views after detailed routing, and runs 24 and
25 did not route (the router had 99,126 and 143,923 violations when they
were stopped).
Runs 26 and 27 are the two ``make signoff`` builds of run record "Release
build 2", with sign-off's figures. Run 27 is the release build: the tile
SIGNOFF PASS and the engine SIGNOFF OPEN, with the throughput goals open.


Runs 28 to 35 are trials of the engine's flow against the tile budget rows
of flat timing, from commit ``79c83f8`` with the changes that run record
"Registers beside the tile pins" names. Their slack is the route stage's
after its repair (flow SDC, global routing's wire estimate, SS for setup and
FF for hold), and DRC is what detailed routing left; trial G's routing
failed and its count was not kept. Runs 31, 34 and 35 routed clean, and flat
timing of their finished layouts missed 6, 2 and 5 of the 88 rows.

Run 37 is the ``make signoff`` build of run record "Release build 3", with
sign-off's figures. Runs 38 to 40 are the trials of run record "Clock
alignment and the last budget rows", on commit ``68b7ced`` with the changes
named there. Run 40's slack is the route stage's after its repair, as for
runs 28 to 35; the route stage's figures of runs 38 and 39 were not kept.
Flat timing of their finished layouts missed 5, 4 and none of the 88 rows.

Run 41 is the ``make signoff`` build of run record "Release build 4", with
sign-off's figures. Its engine failed sign-off's slew check on one pin.

Run 42 timed the tile of run 41 in the layout tool with sign-off's extracted
parasitics (setup at SS, hold at FF). Sign-off read the same tile at +20.7 ps
and +8.7 ps, because its timer reads the clock arrival at the port budgets'
reference register the other way round.

Run 43 is the ``make signoff`` build of run record "Release build 5", with
sign-off's figures. The tile gave SIGNOFF PASS and the engine SIGNOFF OPEN
with only the throughput goals open.

Runs 44 and 45 are runs of the layout search, not of the flow. Run 44 laid
groups of 4 out in 13 passes over 5 lines (221.5 MACs per cycle; bench run
grouped_g4 measures 221 on it) and ruled out 240; run 45 showed by a row count
that no round of groups of 8 within 16 passes gives more than 246.9.

Run 46 is the ``make signoff`` build of run record "Release build 6", with
sign-off's figures, the same as run 43's: the tile gave SIGNOFF PASS and the
engine SIGNOFF OPEN with only the throughput goals open.

Run 47 is a run of the layout search: programs over layouts of groups of 4
whose channels share their positions decided no share of 6 lines in 15
passes (230.4 MACs per cycle) within 30 minutes.

Run 48 is the tile's final timing of the functional mode (setup at SS, hold
at FF) in the layout tool after a trial that made its route stage repair
setup to a 10 ps margin. Its outputs read worse, not better, and the change
was not kept.

Run 49 is a run of the layout search: the program over layouts of groups of
4 whose channels share their positions, with sums that count taps, ruled out
three shares of 6 lines in 15 passes and left the share of three positions
in one pass with 15 columns undecided in an hour.

Run 50 is the ``make signoff`` build of run record "Release build 7", which
repeated run 46 exactly: the same DEFs of both levels and the same figures.

Runs 51 and 52 are the final timing of each mode in the layout tool (setup at
SS, hold at FF) after the constraints put the mean clock arrival into every
port budget as a number. The layouts are those of run 50, byte for byte.
Sign-off of the same layouts read +3.7 and +8.7 ps at the tile and +44.8 and
+4.0 ps at the engine; the engine's remaining difference comes from the two
extractors.

Run 53 is the ``make signoff`` build of run record "Release build 8", with
sign-off's figures: the layouts of run 50, timed with the budgets from the
mean as a number. The tile gave SIGNOFF PASS at +3.7 ps setup and the engine
SIGNOFF OPEN with only the throughput goals open.

Runs 54 and 55 extract the routed wires with OpenROAD's extractor, as
sign-off does (run record "Flow extraction as in sign-off"). The tile's flow
reads the same setup and hold as sign-off; the engine's flow reads +34.2 ps
setup, 5.8 ps tighter than sign-off at one OA332 cell. Run 55 is the ``make
signoff`` build of run record "Release build 9".

Run 56 times the inputs of one cell that carry one signal one by one in
every stage of both levels (run record "Inputs that carry one signal"): the
engine's layout changed from synthesis on, its detailed routing did not
close, and its final hold missed by 16.6 ps (flow's final timing), so the
setting was kept to the sessions that only report and the engine's views.
Run 57 is the ``make signoff`` build of run record "Release build 10", with
the layouts of run 55; the flow's final timing now equals sign-off's within
0.1 ps at both levels.

Runs 58 to 61 lay the engine out with channels of at most 10 um and take
sign-off's power over the workload's sustained dense layer (run record
"Channels at most 10 um, and power over the sustained layer"). Run 58 did
not route on the old north band, run 59 failed sign-off's port register
check on a late bias bank clock gate, run 60 moved gates that were not late,
and run 61 moved the monitor keep-out and was not kept. Run 62 is the
``make signoff`` build of run record "Release build 11".

Run 63 routes the tile with the monitor keep-out centred at (62.91, 25.38) um
and times it in the flow's sign-off modes. Of sign-off's checks only power
ran on it (run record "Keep-out over the sustained layer").

Runs 64 to 67 build the engine with the tile's views written one by one,
then with the tiles' clocks aligned with the top's registers around them,
a tree with no skew on purpose rooted at the clock pin, and an ECO stage
that also holds the tile scan ends (run record "Engine tree at the clock
pin, tiles with their neighbours"). Their figures are flat timing's, and
run 67 meets all 88 tile budget rows.

Run 68 is the ``make signoff`` build of run record "Release build 12", with
the layouts of runs 63 and 67.

Run record "Keep-out against its own hole" is an analysis over the layouts
and power of run 68 and builds nothing, so it has no row: with the keep-out's
hole moved to each of 1,656 places, none comes within 20 um of the hottest
spot at all three lengths (21.4 um at best).

Run 69 cuts the engine's south band in three and puts the deskew of the west
tile column in its middle part, under ``u_tile_3_0``'s keep-out; over
sign-off's power the thermal estimate passes at 10.7, 17.1 and 18.6 um, and
flat timing meets all 88 tile budget rows. Run 70 also moves the keep-out to
the search's place on run 69 and was not kept: the estimate passes at 14.1,
11.8 and 13.7 um, but flat timing misses four tile budget rows (run record
"Deskew under the keep-out").

Run 71 is the ``make signoff`` build of run record "Release build 13", with
the layouts of run 69; every one of the project's own checks passes on it.

Run 72 is the engine's mutants check after the bench began to hold AXI
responses off; the same record adds the bench at COLS = 6 to CI (run
record "Held AXI responses and one-beat weight rows").
