Flow extraction as in sign-off
==============================

Release build 8 left the engine's flow reading its worst setup path 13.7 ps
tighter than sign-off (+31.1 against +44.8 ps), and the layout tool's
extraction gave the engine's nets 76.20 pF where sign-off's gave 69.99 pF
(run record "Port budgets as numbers"). This run finds where the two
extractions part and has the flow extract as sign-off does.

The two extractions of one layout
---------------------------------

The engine was built at commit ``c930080`` (the layout of release build 8)
and its final DEF extracted with the kit's rules and the via resistances of
the kit's RC settings, once by OpenROAD (the extractor that sign-off runs)
and once by the layout tool in each of the extraction versions that it
offers (its command is named in ``tools/README.rst``). Scripts in a scratch
folder, not kept;
the SPEF totals were summed over every ``*D_NET``:

=======================================  ===========  ========
Extraction                               Nets         Total
=======================================  ===========  ========
OpenROAD                                 44,003       69.99 pF
layout tool, main (its default)          44,007       76.20 pF
layout tool, f48ff27f                    44,007       76.20 pF
layout tool, e6c046fa                    44,007       75.16 pF
layout tool, 164eeb49                    44,007       75.16 pF
layout tool, 79f63564                    44,007       75.16 pF
=======================================  ===========  ========

Net by net (17,366 nets of more than 1 fF in both), the layout tool's
default gives the median net 8.0% more than OpenROAD, the quartiles 4.7%
and 11.9% more, the 5th and 95th percentiles 0.6% less and 22.2% more. The
difference is spread over the nets, not held in the nets over the tiles, so
it lies in the extraction model: no option of the layout tool's extractor
was tried to match it.

Change
------

``extract_wires`` in ``flow/common/parasitics.tcl`` (routing, ECO and
finishing stages of both levels, and the tile's timing views) now writes a
DEF of the layout, runs OpenROAD's extraction on it with the kit's rules and
the via resistances, checks that the SPEF holds nets, and reads the SPEF
back. A failed extraction stops the stage. The engine's extraction takes
13 s on 4 threads.

Result
------

Built at commit ``34d7280`` and again by ``make signoff`` on a fresh clone of
it (run record "Release build 9"); the two builds gave the same DEF at both
levels. The flow's final figures are those of ``make modes-tile`` and
``make modes-engine`` (one corner a session, the flow's SPEF); sign-off's are
from ``signoff run --only timing`` on the working checkout's layouts:

==================================  ==========  ==========  ==========
Figure                              Flow        Sign-off    Difference
==================================  ==========  ==========  ==========
tile wire capacitance               6.903 pF    6.903 pF    0
tile setup, func, SS                +4.1 ps     +4.1 ps     0
tile hold, func, FF                 +8.7 ps     +8.7 ps     0
engine wire capacitance             67.69 pF    67.69 pF    0
engine setup, func, SS              +34.2 ps    +40.0 ps    5.8 ps
engine setup, func, FF              +221.6 ps   +221.6 ps   0
engine setup, shift, SS             +5,148.8    +5,149.1    0.3 ps
engine hold, func, SS               +29.7 ps    +29.8 ps    0.1 ps
engine hold, func, FF               +5.8 ps     +5.9 ps     0.1 ps
==================================  ==========  ==========  ==========

The two extractions now give the same SPEF. Both timers name the same worst
setup path, inside the top, from ``u_layer_sequencer.load_entry[0]`` to
``u_weight_loader.mask_q[14]``. Stage by stage the two reports agree to
0.1 ps but at the last OA332x1 (``_31519_``), which the flow times at 71.9
ps and sign-off at 66.5 ps: the layout tool times inputs of one cell that
carry one signal as switching together, and sign-off's timer times them one
by one (run record "Tile port timing in the flow and in sign-off", 18.3 ps
on a path from ``axi_araddr[6]`` through two OA332 cells). The flow is the
tighter reading. Its setting that times such inputs one by one was not
tried.

The tile views changed with the tile's extraction, so the engine was
synthesized again and its whole layout changed: the ECO stage added 13
cells and resized 54 (30 and 135 in release build 8), and its setup before
repair rose from -39.5 to +22.0 ps (two corners loaded, the budgets counted
from the register nearest the mean). The ECO stage's last reading, +32.7
ps, is 1.5 ps tighter than the one-corner reading of ``make modes-engine``.
