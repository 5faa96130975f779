Group-of-4 rounds of 6 lines in 15 passes
=========================================

Run record "Group-of-4 layouts with rows named per channel" laid groups of 4
out at 221.5 MACs per cycle, ruled out 240 and 230.4 with 2 or 4 lines, and
left one round open: 6 lines in 15 passes (230.4), where the rows leave 16 to
spare and no count applies. This run searched that round with narrower
programs. None of them decided it, so 230.4 stays open.

Method
------

A round of 15 passes gives each group three passes of its own and a share of
the three passes that all groups split (12 positions of a channel group and
60 columns in all). ``tap_program`` in ``model/layout_search.py`` solves one
group of 4 whose channels sit at the same positions, as they do in the stored
layout, with each column taking a tap's term from all four channels at once:
a position stands for four rows and a column adds at most four taps. With one
output channel standing for all four, every pass holds the same columns for
each. ``channel_program`` with ``same_positions`` keeps the rows named per
channel and only ties their positions. Each share is one trial of
``python3 model/layout_search.py --six``; a time-out is reported as
UNDECIDED and the script then exits 1. Trials 0 and 1 ran on 4 workers with a
limit of 120 s; trials 2 to 6 ran side by side, 3 workers each, with a limit
of 1,800 s (``--only K --seconds 1800 --threads 3``).

Results
-------

=====  ========  =====  =========================================  ==========  ========
trial  program   lines  passes of one group (positions, columns)   status      time
=====  ========  =====  =========================================  ==========  ========
0      taps      5      3 x (4, 20), (1, 5)                        FOUND       1.0 s
1      taps      6      3 x (4, 5), 3 x (1, 1), outputs alike      INFEASIBLE  35.4 s
2      taps      6      3 x (4, 20), 3 x (1, 5)                    UNDECIDED   1,800 s
3      taps      6      3 x (4, 20), (3, 15)                       UNDECIDED   1,800 s
4      taps      6      3 x (4, 20), (2, 10), (1, 5)               UNDECIDED   1,800 s
5      taps      6      3 x (4, 20), (3, 12)                       UNDECIDED   1,800 s
6      channels  6      3 x (16, 20), 3 x (4, 5) rows              UNDECIDED   1,800 s
=====  ========  =====  =========================================  ==========  ========

Trial 0 is the check: the program finds the kind of the stored layout of 5
lines in 13 passes (positions of offset 0 on lines 0 to 3, 3 to 6 and 2 to 5,
and line 1 at offset −1 in the shared quarter). Trial 1 shows that no such
layout exists with every output channel alike and one column each in three
quarter passes. With the output channels free, no share of the three shared
passes was decided in 30 minutes, nor the same round with rows named per
channel.

The same model, run first from a script that was not kept, also left trials 3
and 4 undecided in 1,800 s on 8 and 4 workers, and solved a share of (4, 15)
in 5.4 s. That share takes all 16 rows of a pass and leaves the other groups
nothing of it, so the round then needs 16 passes (216); it is not in the
trial list. Three more shares, for rounds in which one group has four passes
of its own and the other three split two passes, were run by calling
``tap_program`` directly, 600 s on 4 workers each: (2, 12), (2, 20) and
(2, 8) with (1, 4). All three were undecided.

What this leaves
----------------

230.4 MACs per cycle for groups of 4 is neither found nor ruled out, and the
figure stays 221.5 (bench 221). Shares that give the groups different
numbers of own passes, and layouts whose channels of one group sit at
different positions, were not tried with these programs. The required 256
lies above the proven bound of 240 in any case.
