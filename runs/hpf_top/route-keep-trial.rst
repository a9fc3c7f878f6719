=====================================================================
Route stage with the global routes kept: trial on an early top
=====================================================================

From a clean checkout of commit ``d74ee05``, ``make signoff`` stopped in
the top's route stage: its own global route, run after the route stage's
preparation (``flow/common/route_prep.tcl``), ended with congestion
(GRT-0116), and neither level was signed off. This trial reproduces that
stop on an early top and runs the route stage with the global route
stage's routes kept (``route_keep_global_routes`` 1, commit ``aeffc66``;
``flow/common/detail_route.tcl`` and ``flow/common/route_keep.tcl``).

The trial's top is not a layout of the design: its lane views come from
the lane's global route database, not from a routed lane, and none of
its figures stands for the top. It shows where the route stage's fresh
route fails and that the kept routes pass that point.

1. What was run
===============

* The lane, ``make lane`` at ``d74ee05`` in the main build folder, through
  its global route stage (2,091 s). Its route stage was stopped with an
  error after 2 h 49 min of detailed routing (section 4), so no routed
  lane exists from this session.
* The lane's views from its global route database, in a worktree of its
  own: ``make views-lane VIEW_SOURCE=global_route LANE_SOURCE_STAGE=``
  (clock tree built, parasitics estimated from placement).
* The top at ``d74ee05`` in that worktree, synthesis to the global route
  stage (``make groute-top VIEW_SOURCE=global_route LANE_SOURCE_STAGE=``,
  ``FLOW_THREADS=3``), then commit ``aeffc66`` taken in. The new setting is
  read by the route stage alone, so the clock and global route databases
  were kept (their stamps written without a run); the scan stitch ran
  again (16 s).
* Scratch probes on a copy of the trial's ``global_route.odb``, one thread
  each: the route stage's fresh global route, with ``-allow_congestion``
  and a congestion report, after the preparation and without it; and the
  kept-route path (the new code) with the preparation.
* ``make route-top`` with the new code, 12 threads, to its saved
  ``route.odb``.

2. The global route stage
=========================

The clock stage's check passed (0 congested regions, its route 1,445 s).
The global route stage's first route (2,850 s for the whole stage at 3
threads) needed five rounds of the router's extra iterations, 239 in all,
before it ended without overflow: 8.35% usage, 691,107 um. The hold passes
added 204 cells (func), 171 (shift) and 1 (capture); the hold trim then
took 200 hold buffers off 200 paths that failed setup at SS (318
endpoints under 0). Setup after the stage's repair -61.19 ps, hold
-8.78 ps (``reports/route_slack.txt``).

3. The route stage's global route
=================================

The preparation set 2,495 cells out of the keep-outs in front of the eight
SRAM and lane pin edges, moved the four tail-store SRAMs onto the tracks
(at most 0.031 um) and removed 19,079 power vias and pads in front of
those edges.

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - Global route of the saved ``global_route.odb``
     - Overflow
     - Congested regions (lower-left corner, capacity, usage), time
   * - fresh, after the preparation (the route stage at ``d74ee05``)
     - 126 (M2 7, M4 3, M5 2, M6 114)
     - 4: (283.86, 376.77) um 4, 16; (283.86, 367.65) um 4, 5;
       (284.43, 376.77) um 13, 14; (46.74, 201.78) um 5, 6; 211 s
   * - fresh, without the preparation
     - 0
     - none, 8.42% usage, 267 s
   * - kept routes, incremental over the preparation (new code)
     - 0
     - none, 4 s

Three of the four regions lie at the east end of the channel between
lanes 1 and 2 and one at the south-east corner of a tail-store SRAM: the
two places that the corner-congestion record names as running near the
router's capacity. The fresh route of the placement as saved passes, and
the same route after the preparation does not: a new solution of the
whole route tips over at those places, while the routes that the global
route stage found and timed leave room for the nets that the
preparation touches.

The kept-route path found 199 nets whose saved guides missed a pin, the
nets joined by the hold trim's 200 removals, and set one cell of each
5 um aside and back; after the incremental route no net's guides missed a
pin.

4. The route stage
==================

``make route-top`` (12 threads): the stage's log reads 199 nets routed
again (199 cells set aside and back), 2,495 cells set out of the
keep-outs, 19,079 power vias and pads removed, 0 nets held out; the
incremental route ended without congestion. The detailed route then ended
with 0 markers (passes: 12,525, 3,884, 3,298, 669, 279, 164, 51, 4, 4, 0;
``reports/route_drc.rpt`` empty), 653,867 um of wire, and the stage saved
``route.odb``: 4,425 s (1 h 10 min of detailed routing, peak 22.1 GB, with
a CI run beside it). The ECO and final stages were not run on the trial.

The lane's route stage in the main build folder stopped after its
detailed route with "can't read "left"" at ``detail_route.tcl``, line
101: the script was changed on disk while the session ran, and OpenROAD
reads its script as it goes, so the session went on in the new text. No
project file is at fault; the lane's route stage is to be run again.

5. Weaknesses
=============

* The top's placement still runs near the router's capacity at the east
  end of the channel between lanes 1 and 2 and at the tail store's corner:
  the global route stage's first route needed 239 extra iterations here.
  A change elsewhere in the flow can tip the global route stage's own
  first route, which stops on congestion as before.
* The guide test counts a pin as reached when its box meets a guide box
  of its net; a net whose guides reach every pin's gcell but leave a gap
  between guide boxes is not found.
