Group-of-4 shares ruled out by counting
=======================================

Run record "Group-of-4 rounds of 6 lines in 15 passes" left every share of
that round (230.4 MACs per cycle) undecided after 30 minutes, among them the
shares that split a group's positions over the three passes that the groups
share. A count by hand says that those two cannot work. The positions that
the edge and inner lines need fill the group's three passes of its own, all
of them at pixel offset 0 but at most one, so their 60 columns add at most
three taps each, and four in at most four columns (184). A shared position
of 1 + 1 + 1 or 2 + 1 adds one or two taps a column, 15 or 25 in all, which
leaves the group short of its 216 taps. The solver did not find this count,
so this run gives it the sums that the count uses. The count by hand is an
argument, not a check; the solver's verdicts below are the result.

Method
------

``tap_program`` in ``model/layout_search.py`` now states four sums that its
exact constraints already imply:

- every output location has at least three columns (nine taps, at most four a
  column);
- a column adds no more taps than its pass has positions that the column sees;
- a position makes no more taps than its pass has columns;
- the taps made at the positions of an input line add up to the terms whose
  input lies on that line.

They cut no layout off. The model test ``test_tap_program_sums`` solves nine
small shares (1 to 3 lines, 1 to 3 passes) with and without the sums and
requires the same verdict; with the fourth sum counted wrongly (every term of
an output line counted at each of its input lines) the test fails on its
first share. The same comparison on 40 random small shares, run by a script
that was not kept, gave the same verdict 39 times, and once the program
without the sums stopped undecided at its 20 s limit.

The trials of ``G4_SIX_TRIALS`` were run again, one process each
(``python3 model/layout_search.py --six --only K --seconds S --threads T``).

Results
-------

=====  =====  =========================================  ==========  =======  ==========
trial  lines  passes of one group (positions, columns)   status      workers  time
=====  =====  =========================================  ==========  =======  ==========
0      5      3 x (4, 20), (1, 5)                        FOUND       3        0.2 s
1      6      3 x (4, 5), 3 x (1, 1), outputs alike      INFEASIBLE  3        14.1 s
2      6      3 x (4, 20), 3 x (1, 5)                    INFEASIBLE  4        36.8 s
3      6      3 x (4, 20), (3, 15)                       UNDECIDED   4        3,600 s
4      6      3 x (4, 20), (2, 10), (1, 5)               INFEASIBLE  4        20.9 s
5      6      3 x (4, 20), (3, 12)                       INFEASIBLE  3        428.6 s
=====  =====  =========================================  ==========  =======  ==========

With 3 workers each, six processes side by side, trials 2, 3 and 4 stopped
undecided at 1,800 s; with 4 workers trials 2 and 4 were decided in under a
minute, and trial 3 stayed undecided at its limit of 3,600 s. Run once more
alone with 8 workers (``--only 3 --seconds 5400 --threads 8``), trial 3
stayed undecided at 5,400 s, and once more with 4 workers (``--only 3
--seconds 10800 --threads 4``, on 2026-12-22 beside layout runs) at 10,800
s. The solver's workers follow different strategies, so the time to a
verdict depends on their number. Trial 0 still finds the kind of the stored
layout and trial 1 still rules out output channels that are alike, so the sums
change neither verdict of the earlier run.

What this decides
-----------------

In a round of 15 passes in which every group has three passes of its own, the
three shared passes hold 12 positions and 60 columns. No pass can give two
groups 12 columns each, and each group needs at least 12 columns beyond its own
60, so at least one group has positions in two or three of the shared passes.
Trials 2 and 4 rule out such a group when it has 1, 1 and 1 positions with 5
columns each, or 2 and 1 positions with 10 and 5 columns; trial 5 rules out
3 positions in one pass with 12 columns. Three positions in one pass with 15
columns stay undecided. Shares split with other column counts (for example 2
positions with 12 columns and 1 with 3) and rounds in which a group has four
passes of its own were not tried. Layouts whose channels of a group sit at
different positions were not decided: the same four sums, added to the
program with rows named per channel in a script that was not kept, left the
share of trial 2 with its channels free (three passes of 16 rows and 20
columns, three of 4 rows and 5 columns) undecided in 1,800 s and again in
5,400 s on 4 workers.
230.4 MACs per cycle for groups of 4 therefore stays neither found nor ruled
out, and the figure stays 221.5 (bench 221).
