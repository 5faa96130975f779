Group-of-4 layouts with rows named per channel
==============================================

Run record "Group-of-4 layout trials" kept the packed search's 8 passes over
3 lines (216 MACs per cycle) and left 240 and 230.4 open. Its product rows put
every channel of a group at the same positions, and it missed one figure in
between: a round runs at 576·S/P, and S = 5 in 13 passes gives 221.5. Within
16 passes the rounds above 216 are therefore S = 5 in 13 passes (221.5),
S = 2, 4 or 6 in 5, 10 or 15 passes (230.4) and S = 5 in 12 passes (240).

Method
------

``channel_program`` in ``model/layout_search.py`` solves one group of 4 with
CP-SAT (4 workers, seed 2). It has a Boolean for each row (i, iy, ix) of each
pass, for each column (o, dy, dx), and for each term and column that could
make it. Every term of the group is made exactly once, every column makes 1 to
16 terms, and each pass keeps to its rows and columns. A pass of fewer than 16
rows is the group's share of a pass that the groups split. A time-out is
reported as UNDECIDED and the script then exits non-zero.

Layout found
------------

``python3 model/layout_search.py --write`` found five lines of a group in three
passes of their own and a quarter (4 rows, 5 columns) of a pass shared by all
four groups::

   group of 4, 5 lines, passes of (rows, columns) [(16, 20), (16, 20), (16, 20), (4, 5)], last one shared
     channel program: OPTIMAL in 113.6 s
   wrote model/layouts.txt

The program happens to give every channel the same positions. The own passes
hold pixel offset 0 on input lines 3 to 6, 1 to 4 and 0 to 3, with 20 columns
of 12 terms, 20 columns of 8 or 12 terms, and 20 columns of 12 terms. The
locations at line offset 3 need a fourth column, and the shared pass gives it
from line 5 at pixel offset −1 (4 columns of 4 terms). The round of 13 passes
makes all 2880 terms of its 5 lines:

==================  ======  =====  ==========
layout              passes  lines  MACs/cycle
==================  ======  =====  ==========
packed (before)     8       3      216.0
channel program     13      5      221.5
==================  ======  =====  ==========

``python3 model/schedule.py`` now prints ``4  13  5  221.5  240.0  stored``,
after the schedule check (every term once, every bias once in a column of
dx = −1). The model tests check the stored layout term by term and accumulate
a small layer through its lane map against the direct convolution. The bench
ran on it afterwards (section Bench run).

Rounds above 221.5
------------------

A row makes at most one term in each of the 20 columns of its pass. A channel
has 12, 24 or 36 terms with their input on a line that meets one, two or three
output lines, so it needs 1, 2 or 2 rows there, 2S + 2 rows for S lines, and
16(2S + 2) rows in all. ``python3 model/layout_search.py --rounds 4 --seconds
600 --threads 4`` prints::

   2 lines in 5 passes: terms a line [12, 24, 24, 12], rows a line [1, 2, 2, 1], 96 rows for 80
     INFEASIBLE (row count)
   4 lines in 10 passes: terms a line [12, 24, 36, 36, 24, 12], rows a line [1, 2, 2, 2, 2, 1], 160 rows for 160
     homes and edge passes need at least 12 passes
     INFEASIBLE (pass count)
   5 lines in 12 passes: terms a line [12, 24, 36, 36, 36, 24, 12], rows a line [1, 2, 2, 2, 2, 2, 1], 192 rows for 192
     channel program: INFEASIBLE in 15.1 s
     INFEASIBLE (exact program)
   6 lines in 15 passes: terms a line [12, 24, 36, 36, 36, 36, 24, 12], rows a line [1, 2, 2, 2, 2, 2, 2, 1], 224 rows for 240
     UNDECIDED (16 rows to spare, no count applies)
   UNDECIDED: some rounds were not ruled out

and exits with 1. Where the rows are exactly enough, every channel has one row
on each edge line and two on every other line. The two rows of an inner line
(36 terms) then make at least 16 terms each. A row at pixel offset −1 or 1
makes at most 12, so they lie at offset 0, and the pass of each holds at least
16 columns of its group. Call such a pass a home of the group. Two groups'
homes never share a pass (32 columns), and the two rows of an inner line lie
in two homes. The single row of line 0 makes all 12 of its terms, so its pass
holds the columns of line offset 0 for every output channel and kernel column
of the group. No home of another group can also hold them (28 columns), nor a
home of a group with two homes, which also holds the 16 columns of its last
inner line. Line S + 1 is alike, and no two edge passes are one pass (24
columns).
A group with two homes thus takes four passes, and any other group at least
three homes, so a round needs 12 passes. That rules out S = 4 in 10 passes.

For S = 5 in 12 passes the count leaves no spare pass. The columns are tight
too (80 locations of 3 columns fill 12 passes of 20), so every location has
exactly 3 columns. The script then solves one group with 12 passes, its rows
on each line fixed to 1, 2, 2, 2, 2, 2 and 1 a channel, 48 rows and 60
columns, and the program is INFEASIBLE. The same follows by hand. Every
location takes one column of each dx, because its inner lines' kernel
columns 0 and 2 come from rows at offset 0. The columns of line offset 0 and
the rows of lines 0 to 2 share one pass, those of offset 4 and lines 4 to 6
another, and the column of dx = −1 at offset 2 needs lines 2 to 4 in a third.
The uses of the rows of lines 2 and 4 then put all 12 columns of offset 2 and
4 each of offsets 1 and 3 in the third pass, and the other 8 of offset 1 and
of offset 3 in the first and second. The second row of line 3 needs 16 of
these columns in a pass other than the third, since a pass holds a row once,
and that pass would have to be both the first and the second.

Trials
------

``python3 model/layout_search.py --channels --seconds 300 --threads 4`` ran
the program for one group on rounds with fixed shares of passes:

=====  =====================================  ==========  ==========  =======
lines  passes of one group (rows, columns)    MACs/cycle  status      time
=====  =====================================  ==========  ==========  =======
5      3 x (16, 20), 3 columns a location     240         UNDECIDED   300.3 s
5      3 x (16, 20) and (4, 5)                221.5       FOUND       106.0 s
2      (16, 20) and (4, 5)                    230.4       INFEASIBLE  0.6 s
4      2 x (16, 20) and (8, 10)               230.4       UNDECIDED   300.2 s
6      3 x (16, 20) and (12, 15)              230.4       UNDECIDED   301.1 s
=====  =====================================  ==========  ==========  =======

The counts above settle the 240, S = 2 and S = 4 rows of this table for any
shares. Two more shares for S = 6 went to the same program called directly:
three passes and three quarters gave no answer in 600 s, and three passes, a
half and a quarter were stopped after four minutes.

Result
------

================  ======  ======  ================  ==================
figure            lines   passes  method            status
================  ======  ======  ================  ==================
221.5             5       13      channel program   FOUND, 113.6 s
230.4             2       5       row count         INFEASIBLE
230.4             4       10      pass count        INFEASIBLE
230.4             6       15      none applies      UNDECIDED
240               5       12      exact program     INFEASIBLE, 15.1 s
================  ======  ======  ================  ==================

The schedule search gives 221.5 for groups of 4, and 240 is out of reach for
any rows.

Bench run
---------

``python3 model/gen_cases.py`` then wrote the case files again from the
schedule search (commit 4c59812), and ``tb/run_bench.sh`` ran the twelve bench
runs on the frozen RTL. All twelve passed, and bench run grouped_g4 printed::

   FIGURE grouped_macs_per_cycle 221
   grouped_g4       0.57 s  BENCH PASS

The bench prints whole MACs per cycle, so 221.5 reads 221. The generator draws
every case from one random stream, so the data of the other cases changed
with it; their figures (320, 246, 72) did not.

What was not checked
--------------------

S = 6 in 15 passes (230.4) is undecided: with 16 rows to spare the
count does not apply, and no shared pass was solved. A program over the whole
round of four groups for S = 4 in 10 passes, written for this trial and not
kept, reached its limit of 900 s without an answer before the pass count
settled that case. The program runs on 4 workers, so another run can find a
different layout of 13 passes. The counts assume N = 20, 16 rows and a table
of 16 passes.
