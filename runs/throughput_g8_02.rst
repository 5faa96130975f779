Group-of-8 rounds above 246.9
=============================

Run record "Group-of-8 layout search" laid groups of 8 out in 14 passes over
3 lines (246.9 MACs per cycle, bench 246) and left two questions open: S = 3
in 6 passes a group with a shared 13th pass, and rows that differ between the
channels of a group. Both are settled here by counting rows, for any rows.

Count
-----

A row makes at most one term in each of the 20 columns of its pass. A channel
of a group of 8 has 24 terms with their input on a line that meets one output
line of the round (8 output channels, 3 kernel columns), 48 on a line that
meets two and 72 on a line that meets three. It therefore needs 2, 3 or 4 rows
on such a line, 4S + 2 rows for S lines, and the 16 channels
need 16(4S + 2) rows, which P passes of 16 rows hold only for P ≥ 4S + 2.
A round runs at 1152·S/P, and within 16 passes the rounds above 246.9 and up
to the bound of 288 are the six below.
``python3 model/layout_search.py --rounds 8`` runs no solver and prints, among
its lines::

   1 lines in 4 passes: terms a line [24, 24, 24], rows a line [2, 2, 2], 96 rows for 64
   2 lines in 8 passes: terms a line [24, 48, 48, 24], rows a line [2, 3, 3, 2], 160 rows for 128
   2 lines in 9 passes: terms a line [24, 48, 48, 24], rows a line [2, 3, 3, 2], 160 rows for 144
   3 lines in 12 passes: terms a line [24, 48, 72, 48, 24], rows a line [2, 3, 4, 3, 2], 224 rows for 192
   3 lines in 13 passes: terms a line [24, 48, 72, 48, 24], rows a line [2, 3, 4, 3, 2], 224 rows for 208
   4 lines in 16 passes: terms a line [24, 48, 72, 72, 48, 24], rows a line [2, 3, 4, 4, 3, 2], 288 rows for 256

=====  ======  ==========  =========  ==========
lines  passes  MACs/cycle  method     status
=====  ======  ==========  =========  ==========
1      4       288.0       row count  INFEASIBLE
2      8       288.0       row count  INFEASIBLE
2      9       256.0       row count  INFEASIBLE
3      12      288.0       row count  INFEASIBLE
3      13      265.8       row count  INFEASIBLE
4      16      288.0       row count  INFEASIBLE
=====  ======  ==========  =========  ==========

The stored layout of 14 passes over 3 lines uses exactly the 224 rows that the
count asks for, so 246.9 is the most that groups of 8 can give on this array,
and the target of 256 cannot be met with any layout of at most 16 passes. The
model tests repeat the count for all six rounds.

What was not checked
--------------------

No layout changed, so the bench was not run again. The count assumes N = 20,
16 rows and a table of 16 passes, and a build with more columns or a deeper
table would need it again.
