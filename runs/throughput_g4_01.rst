Group-of-4 layout trials
========================

The packed search lays a layer of groups of 4 out in 8 passes over 3 lines,
each column one kernel column of the four channels (12 products), and the
bench run ``grouped_g4`` measures 216 MACs per cycle against 256 required. The
coverage bound is 240: an output location needs 36 terms, so at least 3
columns of 16. A round runs at 576·S/P, which gives 240 only for S = 5 in
P = 12 passes, with 20 columns in every pass and every location in exactly 3.
The only figure between 216 and 240 is 230.4 (S/P = 2/5). Four groups cannot
split 5, 10 or 15 passes evenly, so 230.4 needs passes that hold rows of two
groups.

Trials
------

``python3 model/layout_search.py --g4 --seconds 900 --steps 2000`` ran the
local search of the group-of-8 layout (product rows, four positions a pass)
and then the product-row relaxation on one thread, for one group and its
share of the round. A pass of fewer than 20 columns is the group's share of a
shared pass:

=========  ===========================  ============  ==================
lines      passes (columns, positions)  search        relaxation
=========  ===========================  ============  ==================
5 (240)    3 x (20, 4)                  none, best 4  UNKNOWN in 900.3 s
4 (230.4)  2 x (20, 4) and (10, 2)      none, best 8  INFEASIBLE, 137 s
2 (230.4)  (20, 4) and (5, 1)           none, best 4  INFEASIBLE, 0.1 s
=========  ===========================  ============  ==================

The best rows for 5 lines were the first ones tried: every row at pixel
offset 0, on input lines 0 to 3, 1 to 4 and 3 to 6. Their best plans leave 4
columns more than the three passes hold. The search's random steps led away
from them, and at every hundredth step the excess stood at 20 or more. The
search column of the table gives the least excess that the search printed
(at its start and at every hundredth step).

Result
------

No layout above 216 was found, and the figure stays at 216 (bench run
``grouped_g4`` on the regenerated cases, 16 passes of 80 slots, 0 wrong slots,
7680 outputs matching the direct convolution). The relaxation rules out the
two even shares for 230.4 with product rows.

What was not checked
--------------------

240 was not proven out of reach. The relaxation for 5 lines did not finish,
and rows that differ between the channels of a group, shared passes split
other than evenly, and 6 lines in 15 passes were not tried. An earlier run of
a relaxation of the whole 12-pass round with rows named per channel, written
for this trial and not kept, was stopped after 18 minutes without an answer.
