===================
Implementation runs
===================

Barramundi-HPF is implemented in two levels: the lane ``hpf_lane``, placed
once and used four times, and the top ``hpf_top``. Each run below was made by
the ``Makefile`` targets ``lane`` and ``top`` through placement, on the RTL of
the commit named. Every run that decided something has a record in the level's
folder, with the report lines, the cause and the fix that followed. Each
level's folder also holds its settings and a picture of its last placement.

1. Runs
=======

The runs are given in the table below. Slack and TNS come from the placed
timing report at SS (0.63 V, 100 C) with the platform's RC values, ideal
clocks, the functional constraints, 5% derates on cells and nets, 10% on the
SRAMs and 27.3 ps of setup uncertainty. Hold is not timed before the clock
tree. Overflow is the total overflow of a global route of the placed
database. Core gives the core and its utilization as the specification counts
it (standard cells, taps and macros over the core). The top's figures rest on
the lanes' abstract and SS timing view from the placed lane, so they are
estimates.

=======  =====  =========  =========  ========  ===========  =======  ========  ==========================
Run      Level  RTL        Stage      WNS (ps)  TNS (ps)     Hold     Overflow  Core
=======  =====  =========  =========  ========  ===========  =======  ========  ==========================
lane-01  lane   before     placed     -178.4    -9,964.6     not run  0         216.92 x 154.98 um, 50.9%
                fafc471
lane-02  lane   fafc471    placed     -169.9    -3,933.1     not run  0         214.65 x 153.36 um, 51.1%
lane-03  lane   272a405    placed     +0.2      0.0          not run  0         214.70 x 153.36 um, 51.1%
top-01   top    1695b32    placed     +16.3     0.0          not run  0         299.54 x 730.89 um, 68.9%
top-02   top    1695b32    placed     +1.7      0.0          not run  stopped   305.86 x 730.89 um, 67.6%
top-03   top    1695b32    global     not run   not run      not run  not run   330.86 x 730.89 um
                           placement
                           (stopped)
top-04   top    1695b32    placed     +73.3     0.0          not run  0         330.86 x 730.89 um, 62.4%
lane-04  lane   272a405    clock      -112.1    -1,920.4     +6.0     not run   as lane-03
                           tree
lane-04  lane   272a405    global     -70.3     -487.6       -7.0     0         as lane-03
                           route
top-05   top    1695b32    clock      -326.9    -14,812.5    -224.7   not run   as top-04, new grid
                           tree
lane-05  lane   272a405    routed,    -81.9     not read     -7.4     0         54.0% routed
                           sign-off
top-06   top    1695b32    clock      -356.4    -45,925.1    +6.0     not run   as top-05
                           tree
top-06   top    1695b32    global     -790.7    -112,776.7   -2.4     0         as top-05
                           route
top-07   top    1695b32    clock      -345.9    -41,570.2    +6.0     not run   as top-05
                           tree
top-07   top    1695b32    global     -698.1    -126,517.2   -3.6     0         as top-05
                           route
top-07   top    1695b32    routed,    -624.8    not read     -440.4   0         62.8% routed
                           sign-off
top-08   top    7bbc2f6    clock      -363.7    -24,816.8    +6.0     not run   as top-05
                           tree
top-08   top    7bbc2f6    global     -721.0    -94,917.2    -33.3    0         as top-05
                           route
top-08   top    7bbc2f6    routed,    -547.8    not read     -301.0   0         62.9% routed
                           sign-off
lane-06  lane   5ee0b1a    clock      -63.4     -3,997.8     +6.0     not run   214.70 x 153.36 um, fixed
                           tree
lane-06  lane   5ee0b1a    global     -69.4     -6,938.5     -3.3     0         as lane-06 clock tree
                           route
lane-06  lane   5ee0b1a    routed,    -67.6     not read     -9.6     0         54.3% routed
                           sign-off
top-09   top    a9a1219    placed     see       see record   not run  8,895     as top-05
                                      record
top-09   top    a9a1219    global     not run   not run      not run  stopped   as top-05
                           route
top-10d  top    bc2fbe3    placed     -186.2    see record   not run  0         as top-05, M7 pairs
         trial                                                                  every 1.8 um
lane-07  lane   bc2fbe3    clock      -68.2     -581.8       +6.0     not run   as lane-06
                           tree
lane-07  lane   bc2fbe3    global     -19.1     -53.8        -5.3     0         as lane-06
                           route
lane-07  lane   bc2fbe3    routed,    -23.0     not read     -14.1    0         54.6% routed
                           sign-off
top-10   top    1d6b86c    clock      -160.1    -39,761.4    +6.0     not run   as top-10d
                           tree
top-10   top    1d6b86c    global     -322.0    -87,425.8    -36.1    0         as top-10d
                           route
top-10   top    1d6b86c    routed,    -129.5    not read     -440.1   0         63.0% routed
                           sign-off
top-11   top    b983795    clock      -130.0    -32,747.1    +6.0     not run   as top-10d
                           tree
top-11   top    b983795    global     -172.6    -40,482.5    -27.4    0         as top-10d
                           route
top-11   top    b983795    routed,    -206.0    not read     -400.5   0         as top-10
                           sign-off
                           (partial)
top-12   top    570c58e +  clock      -119.8    -29,183.4    +6.0     not run   as top-10d
                38769d6    tree
top-12   top    570c58e +  global     -180.2    -39,272.2    -19.5    0         as top-10d
                38769d6    route
top-13   top    c7c7bb2 +  clock      -119.8    -29,183.4    +6.0     not run   as top-10d, M5 pairs at
                435e027    tree                                                 the pin-edge clearances
top-13   top    c7c7bb2 +  global     -192.9    -41,204.9    +5.1     0         as top-13 clock tree
                435e027    route
top-13   top    c7c7bb2 +  routed     not run   not read     not run  0         no router marker
                409fc05
top-13   top    c7c7bb2 +  final,     -219.4    not read     -64.4    0         as top-13 routed
                409fc05    sign-off
                           timing
rtl8     lane   be08793..  global     -38.0     -1,465.7     -2.1     0         as lane-06
trial           e1c834c    route
leaf     lane   bc2fbe3    clock      -59.4     -808.7       +6.0     not run   as lane-06
trial                      tree
lane-08  lane   bc2fbe3,   clock      -68.2     -581.8       +6.0     not run   as lane-06
                flow       tree
                8281376
lane-08  lane   bc2fbe3,   global     -28.9     -230.1       -12.3    0         as lane-06
                flow       route
                8281376    (try 3)
lane-08  lane   bc2fbe3,   routed,    -19.5     not read     -0.2     0         54.76% routed
                flow       sign-off
                8281376
top-14   top    e6b4901    clock      -134.7    -24,881.7    +6.0     not run   as top-13, M7 offset
                           tree                                                 and fourth M8/M9 straps
top-14   top    e6b4901    global     -119.8    -27,510.3    -12.8    0         as top-14 clock tree
                           route
lane-09  lane   2ffa78b,   placed     +3.4      0.0          not run  not run   52.0% placed
                flow
                0f6577e
lane-09  lane   2ffa78b    clock      -50.7     -145.6       +6.0     not run   as lane-06
                           tree
lane-09  lane   2ffa78b    global     -26.5     -135.0       -15.4    0         as lane-06
                           route
lane-09  lane   2ffa78b    routed,    -20.8     not read     -6.1     0         55.58% routed
                           sign-off
top-15   top    d6eefc0    clock      -178.1    -42,473.2    +6.0     not run   as top-14
                           tree
lane-10  lane   2ffa78b,   global     -41.8     -131.1       -9.8     0         as lane-06, SRAM trim
                flow       route                                                taken back, 467 hold
                d03dc35                                                         buffers
lane-10  lane   2ffa78b,   routed,    -27.5     not read     -9.8     0         55.64% routed
                flow       sign-off
                d03dc35
lane-11  lane   2ffa78b,   clock      -29.4     -42.7        +6.0     not run   SRAM clock taps, 7,018
                flow       tree                                                 hold buffers
                c8ea294
lane-11  lane   2ffa78b,   global     -37.8     -248.9       -4.7     0         hold passes after it:
                flow       route                                                no miss at SS or FF
                63044df
lane-11  lane   2ffa78b,   routed,    -26.6     not read     -0.17    0         ECO edits listed, not
                flow       sign-off                                             applied
                5cb9f27
top-16   top    04cdb12,   clock      -20.35    -344.8       -26.3    not run   lane-11's route views,
                flow       tree                                                 latency and leaf-order
                74d8c5a                                                         settings, 2,633 hold
                                                                                buffers
top-16   top    04cdb12,   global     -521.9    not read     -526.3   0         first estimate; stopped
                flow       route                                                (one clock branch
                74d8c5a                                                         routed round lane 1)
lane-12  lane   2ffa78b,   clock      -22.95    -39.4        +6.0     not run   SRAM taps aim 58 ps,
                flow       tree                                                 6,799 hold buffers
                4ff3ec7
lane-12  lane   2ffa78b,   global     -23.0     -556.1       -3.9     0         fanout limit 48, launch
                flow       route                                                from -45 ps
                3f759f0
lane-12  lane   2ffa78b,   routed,    +1.4      0.0          -10.1    0         setup met; 646 pins
                flow       sign-off                                             over the transition
                d5bdcdc                                                         limit
lane-13  lane   2ffa78b,   global     +6.2      0.0          -4.0     0         route stage's
                flow       route                                                preparation first, nets
                4bbdc07                                                         over 64 loads split
lane-13  lane   2ffa78b,   routed,    +2.5      0.0          +0.2     0         all met after two
                flow       sign-off                                             clock leaf swaps; no
                41831c2                                                         pin over the limit
lane-14  lane   2ffa78b,   routed,    +2.5      0.0          +0.2     0         lane-13's flow again by
                flow       sign-off                                             make lane; same figures
                9a8b7de
top-17   top    04cdb12,   clock      -42.27    -1,291.3     -16.51   0         lane-14's views; 2,220
                flow       tree                                                 hold buffers
                9a8b7de
top-17   top    04cdb12,   global     -64.57    -2,989.9     -8.94    0         230 extra iterations;
                flow       route                                                route stage stopped in
                9a8b7de                                                         its detailed route
=======  =====  =========  =========  ========  ===========  =======  ========  ==========================

lane-05's figures are sign-off's, extracted, func at SS for setup and FF for
hold (its worst hold, met by no mode). top-07's and top-08's routed figures
are sign-off's too: setup in func at SS, hold in shift and capture at SS.
top-08's RTL is that of commit ``7bbc2f6``, with the configuration stages and
the scan joins. top-06's setup at the clock tree is
read with the scan ports free, and at global route with ``scan_en`` and
``test_mode`` at 0. lane-03, top-02 and top-04 repair setup after detailed placement. top-01 used
the lane-02 views, top-02 to top-04 the lane-03 views, and top-05 the views
of the lane's global-route database of lane-04. From lane-04 on, slack after
the clock tree is timed with propagated clocks, SS for setup and FF for hold,
on wires estimated from placement or from the global route; sign-off's
extracted figures are not in this table. The records are
``hpf_lane/lane-01.rst`` to ``lane-07.rst`` and ``hpf_top/top-01.rst`` to
``top-09.rst``. top-09 and the top-10 trials ran on the lane's placed views
(of lane-06 and lane-07); the top-10 trials' figures are placed, ideal
clocks, and are given with their path classes in ``hpf_top/top-09.rst``.
top-10's routed figures are sign-off's: setup in func at SS, hold in shift
at SS; it ran on lane-07's routed views (record ``hpf_top/top-10.rst``).
top-11 is top-10 with the top's clock balance and an M7 keep-out at the
lanes' west edges (since reverted); its routed figures are from a partial
sign-off of the timing checks (record ``hpf_top/top-11.rst``).
top-12 is main at ``570c58e`` with the test-mode clock balance of commits
``468b2c5`` to ``38769d6``, taken to the global route only (record
``hpf_top/top-12.rst``; the balance's trials on top-11's stitch database
are in ``hpf_top/topbal-trials.rst``). The causes of the top's static IR
drop are in ``hpf_top/ir-causes.rst``. top-13 is main at ``c7c7bb2``
with the test-mode multicycle path from ``rst_n`` and the hold passes of
every mode at the global route (commits ``1f1024f`` and ``435e027``), taken
to the global route, then routed with the route stage's grid origin at
the die's origin (commit ``409fc05``) and no marker left, then taken
through its ECO stage (edits listed, not applied), its final stage and
``signoff run --only timing`` on the final database; its global route
figures are after the hold passes, and its final figures are sign-off's:
setup in func at SS, hold in shift and capture at FF (record ``hpf_top/top-13.rst``; the passes' trial on top-12's global
route database is ``hpf_top/topcdc-trial.rst``).
The rtl8 and leaf trials tried smaller or tree-less clock gates in the lane
and were not adopted (record ``hpf_lane/gate-trials.rst``). The routes of
the lane's cell-adding ECO on lane-07's routed database are in
``hpf_lane/lane-07.rst``, sections 11 (routes 1 to 4), 12 (round 1's
routes 5 and 6) and 13 (round 1 with its edits applied and its mends: 2
markers left after the mend with the rule nets); none ended clean. The IR
runs of top-13's routed database and the grid change for its VSS drop are
in ``hpf_top/ir-top-13.rst`` and ``hpf_top/ir-grid-vss.rst``.
lane-07's routed figures are after the final stage's flavour-swap ECO; its
final stage was run twice, and the figures are those of the second run
(commit ``c09625d``). The lane's cell count at each queue depth is in
``hpf_lane/depth.rst``. The cause of top-10's router markers at the lanes'
west edges (the route stage's guides lay 1.05 um east of the global route)
and the top's route-stage change made for it are in the record "Router
markers at the lanes' west edges: cause and route fix"; run top-13 is the
first to use the change.
lane-08 is lane-07's RTL on a new machine with the global route stage's
clock-pin edits and margins (flow at ``8281376``, record
``hpf_lane/lane-08.rst``); its synthesis, placement and clock tree repeat
lane-07's figures, its global route figures are those of the third of
three tries, the one routed, and its routed figures are sign-off's (setup
in func at SS, hold in func at FF), after the final stage's flavour swaps.
top-14 is the top at ``e6b4901`` on lane-08's routed views, with the grid
change for the VSS drop and a transition margin of 25% at the global
route, taken to its global route in this record (``hpf_top/top-14.rst``);
its global route figures are after the hold passes.
lane-09 has the four-entry hit buffers (RTL ``2ffa78b``) and two changed
global route settings (record ``hpf_lane/lane-09.rst``); its routed figures
are sign-off's, setup in func at SS and hold at FF in every mode. top-15 is
the top with the repairs of the filter word, the refused command and the
test-mode input delays, on lane-09's routed views (record
``hpf_top/top-15.rst``). lane-10 is lane-09's clock-stage database taken again from
the global route with the settings for lane-09's misses (record
``hpf_lane/lane-10.rst``); its routed figures are sign-off's, setup in
func at SS and hold at FF in every mode.
lane-11 puts the lane's SRAMs on clock taps, from lane-09's stitched
database (record ``hpf_lane/lane-11.rst``); its global route hold figure is
before the hold passes, and its routed figures are sign-off's.
top-16 is the top on lane-11's route views with the clock latency and
leaf-order settings (record ``hpf_top/top-16.rst``); its global route
figures are those of the stage's first estimate, before any repair.
lane-12 is lane-11's stitched database taken again from the clock stage
with the SRAM taps aiming at 58 ps, the global route's fanout limit at 48
and launch moves from 45 ps before the mean (record
``hpf_lane/lane-12.rst``); its global route hold figure is before the hold
passes, and its routed figures are sign-off's (setup in func
at SS, hold at FF in every mode).
lane-13 is lane-12's clock database taken again from the global route,
with the route stage's preparation run first at the global route and the
nets of more than 64 loads split by location in place of the fanout limit
(record ``hpf_lane/lane-13.rst``); its global route hold figure is before
the hold passes, which left no miss, and its routed figures are sign-off's
(setup in func at SS, hold at FF in every mode: +0.16 ps).
lane-14 is ``make lane`` at commit ``9a8b7de`` from the build folder's
kept stages up to the global route (record ``hpf_lane/lane-14.rst``): route, ECO, final,
views and GDS again, with the same pass counts, swaps and sign-off figures
as lane-13.
top-17 is ``make top`` at commit ``9a8b7de`` on lane-14's views (record
``hpf_top/top-17.rst``); its global route figures are those after the
stage's repair, before the hold passes; its route stage passed its global
route with the kept routes and was stopped in its detailed route at the
end of the session.
The route-keep trial (record ``hpf_top/route-keep-trial.rst``) is not a
run of the table: an early top on lane views from the lane's global route
database, kept to its route stage, which shows the route stage's fresh
global route ending congested and the kept routes passing.

2. Run times
============

The stage times of the last runs of lane-03 and top-04 on 8 threads are given
in the table below.

=================  ============  ============
Stage              lane-03       top-04
=================  ============  ============
Synthesis          74 s          13 s
Scan swap          11 s          7 s
Floorplan          2 s           under 1 s
Power grid         59 s          219 s
Placement          482 s         208 s
Placed reports     58 s          333 s
Lane views         16 s          not made
=================  ============  ============

The top's report time is mostly its global route.

3. First pass after placement
=============================

lane-04 and top-05 are the first runs through scan stitching, the clock
tree and routing. Their records give every failure with its cause. Both
levels are routed globally without overflow. The lane's detailed routing
stopped with DRT-0255 at the SRAM pins until the stage put the pins on the
routing tracks, and was then stopped at the end of the session in its second
pass; the top's was stopped by the memory guard. No level has a sign-off run
on a routed and extracted database yet.

4. Routed runs
==============

lane-05 detailed-routed the lane of lane-04 without a marker and ran a full
sign-off (``runs/signoff.csv`` holds its recorded figures, written by
``signoff run --record``). top-06 rebuilt the top with lane views that carry
the lane's inner clock latency, balanced its tree by delay chains and routed
it; its record gives how far it got.

top-07 rebuilt the top from its power grid on the views of the routed lane
(lane-05), so that placement, tree and routing read the lane that sign-off
reads. Its record gives where the router's last markers stand (every one at
a lane's west pin edge) and the route stage's change for them.

top-08 rebuilt the top from synthesis with the configuration stages and the
scan joins in the RTL, on the same lane views. Its grid is in one piece, so
the routed top has IR figures, and sign-off's equiv, rtl, crossings, grid
and gatesim checks pass on it. Its record gives the failures that remain:
the router's markers at the lanes' west edges (the lane's pin pattern),
the read-back and other long paths, and shift hold.
