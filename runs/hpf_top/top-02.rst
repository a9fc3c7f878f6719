=================================================
top-02, die from the bump columns, narrow channel
=================================================

This run placed the same top RTL around the lane-03 views, with two changes.
The floorplan now also keeps the lane column between bump columns of both
rails, and the placement stage repairs setup after detailed placement, as in
the lane.

1. Floorplan
============

The column may start at x = 50 um, on the first VSS column. To end at or west
of the VDD column at 275 um, with a die of 308 um, it had to start by
x = 58.1 um. The dispatch channel between the tail store and the column was
cut to 10 um for that, and the column stood from x = 57.8 um to 274.6 um. The
die was 308.02 x 733.05 um.

2. Results
==========

The placed report gave +1.7 ps of setup slack after the repair, from
-280.6 ps before it (33 resized cells, 5 buffers). Global routing of the
placed database did not settle. It was still removing overflow after 29 of
its 50 extra rounds, at about 30 s a round, and the run was stopped there. top-01,
with a 16 um channel, had routed without overflow.

3. Cause
========

The dispatcher drives one ``seg_`` bus of 369 nets to the west edge of all
four lanes, so the bus runs the whole height of the column in the dispatch
channel. A 10 um channel holds about 640 vertical tracks on M3, M5 and M7
before the grid and the router's derating, too few for the bus, its buffers
and the other top nets. The tail store beside the channel blocks M1 to M4.

4. Fix
======

Any column that ends past x = 275 um needs the next VDD column at 325 um, and
so a die of 333 um. Given that width, the column may end as far east as the
VSS column at 300 um. top-03 takes a 20 um dispatch channel, which costs no
more die than 16 um would have. It also frees ``test_mode`` and ``test_clk``
in placement, which top-02 did not yet do, so that their nets are buffered.
