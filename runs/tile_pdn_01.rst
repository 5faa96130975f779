Tile power grid
===============

The tile's share of the drop limit is 0.5% per rail, measured from its M6
pins. The grid has M1 and M2 rails on the rows, vertical M5 straps and
horizontal M6 straps, which are the pins. Each sizing below was measured on
the placed tile with the static analysis of the layout tool, the sources on
the M6 straps, and a power estimate at SS in which every input toggles on
every other edge, as under the random data of the dense workload (21 mW).
The bench's own activity was not available.

Cause
-----

The first grid put an M5 pair on every column edge and mid-column and an M6
pair on every row edge and mid-row, at the kit's stock widths. Its worst drop
was 1.41% on VDD, at the tile's east and north edges: the outermost pairs
stood half a pitch inside the core, pdngen dropped the top M6 pair, which
did not fit, and the rails beyond them were fed from one side only.

Spacing the pairs evenly from the core's edges (half a pitch of margin on
each side) brought the worst drop to 0.67%. The rest sits in the single-cut
via stacks from the 18 nm M2 rails up to M5: the average drop was only
1.2 mV, and halving the M5 pitch helped far more than more M6 straps or wider
M6.

Fix
---

Four M5 pairs over every column (pitch 2.25 um, 0.12 um straps 0.072 um
apart) and two M6 pairs across every row (pitch 5.13 um, 0.288 um straps).
The widths and spacings are the kit's stock ones, so the V4 and V5 arrays are
those of the stock grid; a wider M5 strap (0.216 um) also met the limit with
three pairs a column, but makes via arrays that no run has taken through the
deck yet. The pairs take about 14% of the M5 tracks and 13% of the M6 tracks.

=========================================  ============  ===========
M5 pairs a column, M6 pairs a row          VDD drop      average
=========================================  ============  ===========
2 and 2, first pairs half a pitch inside   1.41%         1.55 mV
2 and 2, evenly spaced                     0.67%         1.18 mV
2 and 3                                    0.59%         0.93 mV
3 and 2                                    0.61%         0.74 mV
3 and 3                                    0.53%         0.57 mV
2 and 2, M5 0.216 um wide                  0.49%         0.67 mV
3 and 2, M5 0.216 um wide                  0.40%         0.41 mV
4 and 2                                    0.33%         0.53 mV
=========================================  ============  ===========

The chosen grid drops 0.33% on VDD and 0.32% on VSS, with the keep-out's rows
cut and their rails ending at its edges. Both nets pass the connectivity check
at the floorplan and after detailed placement.

What was not checked
--------------------

The power is an estimate at SS with an assumed activity, not the workload's
power from the bench at the typical corner that sign-off uses. The drop scales
with the current, so a workload power of up to about 30 mW stays within 0.5%.
No via array of the grid has been through the DRC deck yet.
