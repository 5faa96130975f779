Runs
====

Each row is one run of the flow. Slack is at SS with the functional SDC of the
tile (``tile_func.sdc``) and ideal clocks, after detailed placement unless the
stage says otherwise; synthesis gives only its own estimate. Hold is the worst
hold slack under ideal clocks. Overflow is that of a global route of the
placed tile, and a dash marks a figure that the stage does not give. Area is
the cell area without taps.

===  ==================================  ========  ========  =========  ========  ===  ==========  =================
Run  Level and stage reached             WNS (ps)  TNS (ps)  Hold (ps)  Overflow  DRC  Area (um2)  Record
===  ==================================  ========  ========  =========  ========  ===  ==========  =================
1    tile, synthesis, COLS 8             +2        --        --         --        --   1,470.0     tile_synth_01
2    tile, detailed placement, COLS 10   -112.0    -3,267    -9.4       --        --   2,132.6     tile_place_01
3    tile, placement, synthesis at 92%   -32.6     -190      -10.5      --        --   2,154.6     tile_place_01
4    tile, placement, synthesis at 85%   -17.2     -24       -10.5      --        --   2,229.7     tile_place_01
5    tile, placement, evenly spaced      -27.1     -330      -10.6      0         --   2,213.3     tile_pdn_01
     grid, 19 chains
6    tile, clock tree, port buffers      +1.2      0         +6.5       --        --   2,315.9     tile_route_01
7    tile, routed and extracted          +9.8      0         +6.5       0         0    2,330.8     tile_route_01
===  ==================================  ========  ========  =========  ========  ===  ==========  =================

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
