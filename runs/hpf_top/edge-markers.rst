=============================================================
Router markers at the lanes' west edges: cause and route fix
=============================================================

This record gives the cause of the detailed router's markers at the lanes'
west pin edges in the top and the flow change made at that cause. No flow
stage, detailed route or sign-off was run. The databases read are:

* "top-10": run top-10's routed top (``route.odb``, its marker report
  ``reports/route_drc.rpt`` after the router's last pass, pass 24);
* "top-13": run top-13's ``global_route.odb``, with the current floorplan
  and grid, not routed;
* the lane abstract of run top-10's lane views (``hpf_lane.lef``).

Sections 1 and 2 read top-10's marker report, and each net's pins, wires
and guides from its ``route.odb``, by queries through OpenROAD's Python
database interface that are not kept in the repository. The global-route
checks of sections 3 and 4 ran the route stage's own steps up to
its global route on a copy of top-13 held in memory, at 2 threads, with
``scripts/edge_guides.tcl`` (about 50 s and 2.5 GB each), and read the
guides with ``scripts/edge_guides.py``. Both scripts were seen to stop
with an error on a bad input (an origin of one number; a guide line of
four fields).

Findings, in short:

* Every net with a marker that has a lane pin reaches that pin on M4 from
  the channel. The pins' M4 access is not what fails (section 2).
* The route stage's global route is run with ``-grid_origin`` at 1.05 um
  (``route_grid_origin_um``). That option moves only the guides that the
  global router saves: every guide lies 1.05 um east of the gcells that
  the global router routed through. Vertical runs in the last channel
  gcells west of a lane edge are saved over the lane, where the lane
  obstructs M1 to M6, and the detailed router runs them on M7 over the
  lane and comes down through the lane's obstruction (section 3).
* With the origin at the die's origin the same global route saves 13
  guide boxes inside the lanes' obstruction instead of 448, none longer
  than one gcell (section 4). The top's ``route_grid_origin_um`` is now
  ``{0.0 0.0}`` (``flow/hpf_top/backend.tcl``).

1. The markers
==============

top-10's report lists 53 markers after pass 24. 52 lie at x 67.1 to
68.4 um, beside the lanes' west edges at x 67.776 um:

==========================================  =======  =====================
Marker                                      Count    Layers
==========================================  =======  =====================
short of a top net with a lane's            36       M2 to M6 (7, 7, 7,
obstruction (via stacks at x 68.04 to                7, 8)
68.26 um)
spacing of a top net to the first M7 VDD    5        M7
strap over the lane (x 67.508 to 68.052)
short between two top nets on parallel M7   2        M7
runs at x 68.096 to 68.128 um
spacing of an M4 wire end to a lane's       6        M4
obstruction (wire ends at x 67.715 um)
short between two top nets at x 67.25 to    3        M3 (2), M5 (1)
67.37 um
==========================================  =======  =====================

The 53rd marker is an M2 spacing of ``core_clk`` to a VSS rail at x 26.355
um, y 358.03 um, in the channel between the tail-store SRAMs
``u_sram0`` and ``u_sram1``, not at a lane edge. It is not treated here.

2. The nets with markers
========================

16 nets carry the markers. 14 of them have a pin on a lane's west edge;
``seg_data[200]`` and ``seg_data[217]`` have only cells in the channel. Per
net, from top-10: the lane pin and its centre line, the x at which the
net's M4 wire into the pin starts (every one ends at x 67.788 um, inside
the pin), the net's longest vertical guide at x 67.74 um or more, and the
net's M7 runs at the lane edge.

==============  ========================  ========  ==================  ==========================  ===========================
Net             Lane pin                  Pin y     M4 wire into pin    Vertical guide, x range     M7 runs, x: y range (um)
                                          (um)      starts at x (um)    and y range (um)
==============  ========================  ========  ==================  ==========================  ===========================
net13102        u_lane1 seg_data[225]     328.908   67.113              M3 68.31-68.88: 328.89-     68.112: 342.48-368.66
                                                                        372.21
net13052        u_lane1 seg_data[215]     328.524   67.617              M3 68.31-68.88: 328.32-     68.112: 342.35-358.61,
                                                                        371.64                      68.240: 358.61-368.66
net13723        u_lane2 seg_bytes[1]      492.780   66.876              M3 68.31-68.88: 492.48-     68.112: 509.39-532.30
                                                                        536.37
net13714        u_lane2 seg_bytes[0]      491.820   67.653              M3 68.31-68.88: 491.34-     68.112: 510.10-532.18
                                                                        536.94
net13713        u_lane3 seg_bytes[0]      655.356   67.077              M3 67.74-68.31: 540.36-     68.112: 540.37-630.29
                                                                        655.50
net12388        u_lane2 seg_data[76]      420.300   67.617              M3 67.74-68.31: 376.20-     68.176: 376.91-398.74
                                                                        420.66
net12411        u_lane2 seg_data[82]      420.876   67.725              M3 68.31-68.88: 375.63-     68.240: 376.27-398.54
                                                                        421.23
net13057        u_lane1 seg_data[216]     321.132   66.924              M3 68.31-68.88: 320.91-     68.176: 212.82-369.42
                                                                        375.06
net12465        u_lane2 seg_data[95]      418.860   67.692              M3 67.74-68.31: 371.64-     none
                                                                        418.95
seg_data[193]   u_lane0 seg_data[193]     164.124   63.585              M3 67.74-68.31: 206.34-     none
                                                                        223.44
seg_data[232]   u_lane0 seg_data[232]     154.812   67.644              M3 67.74-68.31: 154.47-     67.28 to 67.41: 164.69-
                                                                        206.34                      198.54
seg_data[47]    u_lane0 seg_data[47]      99.132    67.692              M3 67.74-68.31: 98.61-      none
                                                                        173.28
seg_data[96]    u_lane0 seg_data[96]      100.380   66.684              M5 67.74-68.31: 212.61-     none
                                                                        234.84
seg_data[23]    u_lane0 seg_data[23]      97.308    67.020              none (M5 at 66.60-67.17)    none
==============  ========================  ========  ==================  ==========================  ===========================

The nets with via stacks (the first eight) each join a lane pin to a
buffer in the channel between two lanes (y 370.4 to 374.5 um or 535.7 to
536.8 um), 42 to 119 um along the edge from the pin. Their pin is reached
on M4. The markers come from the vertical leg towards the buffer between
the lanes: the guide puts it over the lane, and the router runs it on M7
at x 68.11 to 68.24 um, over the lane and beside the first M7 VDD strap,
with via stacks down to M2 through the lane's obstruction at its ends.

The same figures for all 1,484 nets of top-10 with a pin on a lane's west
edge:

=====================================================  ======  =============
Nets                                                   Count   With a marker
=====================================================  ======  =============
with a vertical M3 or M5 guide longer than one gcell   209     13
(0.57 um) at x 67.74 to 68.88 um
of those, with an M7 run over 1 um at x 67 to 69 um    30      9
without such a guide                                   1,275   1
of those, with an M7 run over 1 um at x 67 to 69 um    12      0
=====================================================  ======  =============

The one net without such a guide, ``seg_data[23]``, has two shorts on M3
and M5 with its neighbours ``seg_data[193]`` and ``net13057`` at x 67.25
to 67.36 um, both of which have one.

The lane's abstract, at the pins:

* Each west-edge pin is one M4 rectangle 0.084 um long and 0.024 um high
  at the lane's edge (x 0 to 0.084 um in the lane), with at least three
  M4 tracks (0.144 um) from one pin to the next (``flow/hpf_lane/setup.tcl``).
* The obstruction is one rectangle on each of M1 to M6 over the whole
  outline below y 154.994 um (0 to 216.864 um in x). It covers the pins'
  rectangles and reaches the edge on M3 and M4 beside each pin.
* The top's M4 tracks start at y 0.012 um with a 0.048 um pitch, the
  lanes' y origins (50.016, 213.552, 377.040 and 540.576 um) are
  multiples of 0.048 um, and the pins' centre lines lie 0.012 um plus a
  multiple of 0.048 um into the lane: each pin is on a top M4 track.
* The top's M3 tracks start at x 0.009 um with a 0.036 um pitch. The
  last one west of the edge, x 67.761 um, is 0.006 um from the lane's
  obstruction with a wire of 0.018 um; the last one that keeps the M3
  spacing of 0.018 um is x 67.725 um.

Since all 14 pins are reached on M4 along their own tracks, and 1,470 of
the 1,484 nets route clean with the same pin and obstruction shapes, the
occupants of each pin's M4 track in the channel were not listed.

3. The cause: the guides lie 1.05 um east of the global route
=============================================================

The route stage (``flow/common/detail_route.tcl``) runs the global router
again with ``-grid_origin`` set from ``route_grid_origin_um``, which the
top had at ``{1.05 0.0}``, "as in the lane". In top-10:

* the gcell grid saved in the database, which the detailed router reads,
  starts at x 0 with a pitch of 570 dbu (0.57 um);
* all 267,577 guide boxes have their west edges 480 dbu past a gcell line,
  that is 1.05 um modulo 0.57 um.

On the copy of top-13 (section 4) the route stage's global route with the
origin at ``{1.05 0.0}`` and at ``{0.0 0.0}`` gave the same total
wirelength (715,886 um), the same routed nets (25,146), the same
congestion table, the same saved gcell grid (x from 0, 0.57 um), and
guides that are identical once 1,050 dbu is taken from every x. The
option therefore does not move the global router's grid or capacities;
it only moves the saved guides by 1.05 um east.

At a lane's west edge (x 67.776 um) this puts:

* the global router's gcell column x 67.26 to 67.83 um, of which 0.054 um
  is over the lane, in the guides at x 68.31 to 68.88 um, wholly over the
  lane on M1 to M6;
* its column x 66.69 to 67.26 um, wholly in the channel, in the guides at
  x 67.74 to 68.31 um, of which 0.036 um is in the channel and holds no M3
  track that keeps its spacing to the lane.

The global router routes vertical legs in those channel columns, as it
should. The detailed router keeps to the guides, finds M1 to M6 blocked
under them, runs the leg on M7 above the lane next to the first M7 VDD
strap, and joins the channel by via stacks through the obstruction. This
is the pattern of all 36 obstruction shorts, the 5 M7 spacing markers and
the 2 M7 shorts of section 1. The 6 M4 spacing markers (M4 wire ends
0.061 um west of a lane's edge) and the 3 shorts between top nets at x
67.25 to 67.37 um lie in the last guide column wholly in the channel (x
67.17 to 67.74 um). Their nets, all but ``seg_data[23]``, have a vertical
guide at x 67.74 um or more; how these markers follow from the shift was
not traced.

It also accounts for run top-11: an M7 keep-out 1.2 um either side of
each west edge left the guides where they were, and the stacks came down
from the first free M7 track east of the keep-out, x 69.0 um.

The lane's own reason for the origin (``flow/hpf_lane/backend.tcl``: to move
the detailed router's work boxes off an M5 strap in front of two SRAM
banks) does not hold for this option either: the saved gcell grid, from
which the detailed router's boxes are counted, stays at x 0. The lane's
route database in run top-10's build folder has all 649,594 guide boxes
480 dbu past a gcell line, and 1,525 guide boxes inside its SRAMs'
obstructions, all within 1.2 um of an SRAM's west edge, 272 of them
longer than one gcell. The lane's setting is not changed here: a change
would route the lane again.

4. The fix and its check on top-13
==================================

The top's ``route_grid_origin_um`` is ``{0.0 0.0}``
(``flow/hpf_top/backend.tcl``), so that the saved guides lie on the gcells
that the global router used. The lane keeps ``{1.05 0.0}``.

Guide boxes wholly inside a macro's outline on a layer that its master
obstructs (M1 to M6 for the lanes, M1 to M4 for the SRAMs), from
``scripts/edge_guides.py``:

==============================  ===============  ===============  ===============
Guides                          top-10           top-13 copy,     top-13 copy,
                                (route.odb)      origin 1.05 um   origin 0
==============================  ===============  ===============  ===============
offset from the gcell lines     480 dbu          480 dbu          0 dbu
inside the four lanes           505              448              13
  longer than one gcell         28               25               0
  within 1.2 um of a west edge  501              446              4
inside the four SRAMs           81               107              0
total boxes                     267,577          260,494          260,494
==============================  ===============  ===============  ===============

The 13 boxes left are single gcells in a lane's top gcell row (for lane 1,
y 368.22 to 368.79 um), at its north-west and north-east corners. The
lane's obstruction stops 0.526 um below its outline (at y 154.994 um of
155.52 um), so these gcells are only partly obstructed.

What is not shown: the detailed route with the change was not run (it
needs the whole top, about 22 GB), so the marker count after the fix is
not known. The cause predicts no via stacks through the lanes'
obstruction from guides over the lanes; it says nothing of the M2 marker
at x 26.355 um.

5. Open items
=============

* The top's next routed run is the test of this change: the router's
  markers at the lanes' west edges, and the traced layout's shorts there
  (pending rows ``hpf_top:routing`` and ``hpf_top:lvs``).
* The lane has the same guide shift at its SRAMs (section 3). Whether it
  is behind any of the lane's router markers was not studied.
* The M2 spacing marker of ``core_clk`` at x 26.355 um, y 358.03 um, was
  not studied.
