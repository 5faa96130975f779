Release build 7
===============

``make signoff`` ran on a fresh clone of commit ``1022471`` with an empty
build folder, in one go, from 01:50 to 02:50 UTC on 2026-12-22 (59 minutes).
The tile gave SIGNOFF PASS. The engine gave SIGNOFF OPEN with every check
passed and only the three throughput goals open. Every project check passed,
flat timing with all 88 tile budget rows among them. The make target ends
with ``16 passed, 1 failed``, since it counts a sign-off step as passed only
on SIGNOFF PASS, and the engine's open goals stand in its list of open items.

Since release build 6 (commit ``9bddc1e``) the commit changed the layout
search, its model tests, the pictures and the documents; the RTL, the bench's
cases, the constraints and the flow are the same. The build repeated release
build 6 exactly: the final DEFs of the tile and the engine are identical
byte for byte, ``runs/signoff.csv`` is identical, and the logs of flat timing,
view agreement, per-instance drop, SLVT share, thermal estimate and floorplan
check differ only in the name of the checkout folder. The GDS files differ in
their header's date. The report lines and the figures of run record "Release
build 6" therefore hold for this build as they stand.

==================  =========  ============================================
step                seconds    result (build of ``1022471``)
==================  =========  ============================================
tile to GDS         43         passed
tile views          9          passed
engine to GDS       546        passed, no router violation
engine views        56         passed
tile modes          7          passed
engine modes        10         passed
tile sign-off       733        SIGNOFF PASS, 27 passed
engine sign-off     2,077      SIGNOFF OPEN, 28 passed, open: goals
four-state check    1          passed
scan, tile          2          passed
scan, engine        3          passed
floorplan check     4          passed
flat timing         37         passed, 88 of 88 tile budget rows
view agreement      12         passed
per-instance drop   9          passed
SLVT share          2          passed
thermal estimate    9          passed
==================  =========  ============================================

The engine's verdict line::

  SIGNOFF OPEN engine (not signed off): 28 passed; open: goals; not
  applicable: frozen, antenna, rebuilt, faults, record

What was not run
----------------

CI ran before this build, at commit ``e5bcf0c`` (18 passed in 9.5 minutes),
not beside it; the commit of this build adds only a line of the README to
it. No tag was set: the release build tagged ``v1.2`` (commit ``9bddc1e``) has
the same layouts.
