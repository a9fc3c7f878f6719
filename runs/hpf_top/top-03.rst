========================================================
top-03, routability-driven placement that did not settle
========================================================

This run took the fixes that top-02 called for. The dispatch channel is 20 um
wide, and the die 333.02 um wide for the VDD column at 325 um. ``test_mode``
and ``test_clk`` are freed in placement beside ``scan_en``. The lanes are the
lane-03 views.

1. What was seen
================

Global placement ran in timing- and routability-driven mode, as in the lane.
After 15 minutes it was in its 33rd routability round, and its overflow swung
between 0.32 and 0.60 instead of falling to the 0.10 target. Each round ended
the same way::

    [INFO GPL-0041] Total routing overflow: 3021.9158
    [INFO GPL-0042] Number of overflowed tiles: 341288 (45.44%)
    [INFO GPL-0087] Routability end iteration: increase inflation and revert back to snapshot.

The placer had inflated the top's 1,899 um2 of movable cells to 53,329 um2.
top-01 had shown the same estimate (45.8% of tiles) in 17 rounds, and yet its
global route after placement had no overflow. The run was stopped.

2. Cause
========

The placer's estimate spreads each net's demand over its bounding box. Most
top nets span the lane column, and over the lanes only M7 is free, so the
estimate finds about 45% of the die overflowed whatever the placement. The
inflation it applies cannot remove that overflow.

3. Fix
======

The top places in timing-driven mode only, and its congestion is judged by
the global route of the placed database (top-04). The lane keeps the
routability mode, whose estimate there is meaningful (3.5% of tiles).
