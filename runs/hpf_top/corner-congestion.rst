====================================================================
Congestion at lane 1's north-east corner and lane 3's seg_data paths
====================================================================

The clock-side trial ("Clock loads moved to their own side: clock-side
trial on top-16's stitch", section 5) ended its clock stage's global-route
check with 5 congested regions at the east end of the channel between
lanes 1 and 2 (x 283.9 to 285.0 um, y 368.2 to 377.9 um), and read setup
-874.1 ps at that route's estimate (-673.6 ps on a second route of the
same database) on paths into lane 3's ``seg_data``, with 753.4 ps on the
stage of the placement buffer ``place12776``. The cause of either was not
found. This study reads the trial's ``clock_unchecked.odb`` and run
top-16's ``clock.odb`` at placement and on a global route, names the
causes, and tries one change of the top's placement.

Result: the corner is congested because the floorplan puts the command
engine, lane 2's configuration stage, the merge unit and the ``cand_``
ports all in the east band beside the middle of the lane column, which is
the east end of the channel between lanes 1 and 2; the band there is 87
to 90% full, and the global placer put the rest of that logic into the
channel's east end, so that about 290 nets cross the channel's 8 um mouth
(about 373 horizontal tracks after the adjustment). The clock stage's
moves add no nets there (381 nets through the corner in the trial, 395 in
top-16), but they tip a route that runs near capacity: the same placement
routed clean in top-16 and congested in the trial.
The slow lane-3 ``seg_data`` paths are a second, separate congestion, in
the dispatch channel between the tail store and the lanes' west edge:
``place12776``'s path takes its 753.4 ps on the net before it,
``seg_data[114]``, 108.9 um between pins and routed 499.3 um round the
tail store's SRAMs. A hard placement blockage on the channel's east end,
40 um long, in the placement stage (the top only) removed the corner's
congestion in one run of placement, stitch and clock stage: the check's
route ends with 0 congested regions (trial 6) in 139 s (476 s), and setup
at its estimate reads -232.12 ps (trial -874.08 ps). The check still
fails, on a balance net in the dispatch channel (+22.6 ps), the worst path
at the route's estimate is again a lane-3 ``seg_data`` path through that
channel, and the stage's own setup on placement parasitics is worse
(-69.29 ps against -14.54 ps). The change is not proposed for merge as
it stands (section 6).

1. What was run
===============

All sessions at 3 threads, one at a time, from branch ``wt-topcorner``
(main ``349f0fa``). Inputs copied from the clock-side trial's build folder
(its ``clock_unchecked.odb``, ``pdn.odb``, ``stitch.odb``, ``synth.v``,
scan chain descriptions and the lane views of run lane-11) and run
top-16's ``clock.odb``.

* Placement probe (``probe/place_probe.tcl``): cells by origin in windows
  round the corner, and the pins of the worst lane-3 ``seg_data`` paths,
  on the trial's ``clock_unchecked.odb`` and on top-16's ``clock.odb``;
  1 min 24 s each.
* Global-route probe (``probe/gr_probe.tcl``): the check's global route
  (signals M2 to M7, clocks M5 to M7, adjustment 0.25, 50 congestion
  iterations, ``-allow_congestion``), then the nets named in the
  congestion report, every net with a guide in the window x 283.5 to
  285.6 um, y 367.5 to 378.5 um classed by where its pins stand, the
  routes of named nets, and the worst paths on the route's estimate. On
  the trial's database 9 min 14 s wall (route 465 s, 2.77 GB peak); on
  top-16's 5 min 27 s (route 239 s, 2.69 GB).
* Mouth probe (``probe/mouth_probe.tcl``): cells by hierarchy at the east
  ends of the three channels and in the east band beside the column's
  middle, the merge unit's cells by place, the ``cand_`` ports; on the
  trial's database.
* The change (section 4) in two runs of the placement stage, then the
  scan stitch and the clock stage with its check, run directly as the
  trial ran them (``FLOW_LEVEL=hpf_top FLOW_SDC=constraints/hpf_top.func.sdc
  FLOW_THREADS=3 openroad -no_init -exit -threads 3 <stage script>``):
  placement run 1 stopped at the stage's placement check after 184 s
  (section 4); run 2 191 s (3 min 11.7 s), 1.1 GB peak; stitch 11 s;
  clock stage 1,448 s wall (24 min 8 s), 3.28 GB peak, exit status 1
  (the check, section 5), its check's global route 139 s.
* The global-route probe with cut counts and a detour list
  (``probe/gr_probe2.tcl``) on the new ``clock_unchecked.odb`` (route
  131 s, 3 min 47 s wall, 3.19 GB peak) and on the trial's (route 467 s,
  9 min 24 s wall, 3.31 GB peak; it read the same -673.6 ps and 5
  regions as the first probe).
* Placement probe of the worst paths (``probe/place_worst.tcl``) on the
  new ``clock_unchecked.odb``, 1 min 30 s.
* ``python3 -m pytest -q tests/test_channel_ends.py``: 8 passed, 0.06 s.

The probes are scratch scripts in the build folder (``build/probe/``),
not committed.

2. The corner
=============

2.1 What stands there
---------------------

The floorplan (``flow/hpf_top/floorplan.tcl``, item 3 and 4) puts the
command engine (154 registers) and lane 2's configuration stage (148
registers) as fixed cells in one box of the east band, x 285.6 to
331.9 um, y 361.0 to 385.0 um: centred on the middle of the lane column,
which is the middle of the channel between lanes 1 and 2 (y 369.07 to
377.04 um). The top's 66 ``cand_`` ports stand on the east edge at y
388.3 to 412.3 um, and the merge unit, which takes the four lanes'
``cand_data`` from their east edges, stands beside them: 447 of its cells
in the band at y 360 to 400 um, 164 at y 400 to 440 um and 34 inside the
channel's east end (mouth probe, trial database).

Cells whose box meets a window (placement probe):

====================================  ==================  ==================
Window                                top-16 clock.odb    trial unchecked
====================================  ==================  ==================
band beside the channel, x 284.6 to   89.8% cell area     87.4% cell area
300.0 um, y 369.1 to 377.0 um         (176 fixed regs,    (176 fixed regs,
                                      177 hold buffers)   138 hold buffers)
channel's east end, x 262.0 to        21.2%, 207 netlist  21.1%, 204 netlist
284.6 um                              cells, 16 buffers   cells, 16 buffers
band below the box, y 330 to 361 um   2.3%                2.3%
====================================  ==================  ==================

The band beside the channel is full. In the channel's east end the global
placer put the logic that the band had no room for: 163 top-level cells
(for example ``_16709_`` at x 279.0 um, which drives the D input of the
read-back register ``cfg_rdata[178]`` in the box), 34 registers of the merge unit (``u_merge.slot[0][84]`` at x 279.7 um and
others up to 283.9 um) and 16 placement buffers (mouth probe, window x
262.0 to 284.64 um). The two other channel ends hold 117 and 83 top-level
cells. The clock stage adds nothing there that top-16 did not have: both
databases come from one placement, and the trial has fewer hold and
balance cells at the corner than top-16.

2.2 What crosses it
-------------------

On the global route, 381 nets of the trial (395 of top-16) have a guide
in the window x 283.5 to 285.6 um, y 367.5 to 378.5 um. 272 of them (275
of top-16) join a pin inside the channel between lanes 1 and 2 to a pin
in the east band: 207 (210) between the channel and the box of the engine
and stage, 32 (33) between the channel and the band outside the box. 25
(24) are clock nets; 13 (13) are ``lane_cand_data`` nets from lane 1's
east edge, 19 (18) join the channel to a pin elsewhere (for example
``net14445``, from ``place14445`` at (271.2, 206.7) um in the channel
between lanes 0 and 1 to ``_09949_`` at (276.0, 370.3) um). So the through traffic of the corner is the
band's own logic spilled into the channel, not clock nets and not
repair buffers on long nets.

The channel's mouth is 7.97 um wide. Its horizontal tracks are about 207
on M2 (7 a row of 0.27 um), 166 on M4 (0.048 um pitch) and 125 on M6
(0.064 um), about 373 after the 0.25 adjustment; the gcells along the
lanes' edges have less, since the lanes' obstruction covers part of them
(capacity 4 and 0 on the row at y 376.8 to 377.9 um, 9 at y 368.2 um).
The trial's route ended with 5 regions there: 17 wires on a capacity of 4
at (283.9, 376.8) um, and 10 on 9 at (283.9, 368.2) um, where the nets
from the channel between lanes 0 and 1 come in. Top-16's route of the
same placement ended with none, in half the time. The two databases put
the same number of nets through the corner, so the difference is not in
what crosses it: the mouth runs near its capacity in both, and a small
change of the clock stage (the trial's moved leaves, removed buffers and
6 detour buffers) tips the route over. Which change tips it was not
found.

2.3 The leaf net
----------------

``clknet_leaf_17_clonenet_2_core_clk`` drives 24 registers in the box and
``u_cfgstage2.select_q`` inside the channel's east end at x 264.8 um.
Its route was 121.4 um with guides out to x 304.4 um in the trial and
58.7 um in top-16: the router takes it round the congested mouth, which
is the growth that failed the check.

3. Lane 3's seg_data paths
==========================

The worst paths at the global route's estimate start at ``seg_data``
registers in the dispatch channel at the level of the tail store's south
edge (``seg_data[114]``'s inverter ``_12234_`` at (64.5, 201.2) um) and run north through a chain of
placement buffers in the dispatch channel, x 64 to 68 um against the
lanes' west edge, to lane 3's ``seg_data`` pins on its west edge. They
are not at the north-east corner.

The 753.4 ps stands on ``place12776``'s line of the path, but the wire is
the net before it: ``seg_data[114]``, from ``_12234_/Y`` to
``place12776/A`` at (65.9, 281.2) um and ``place12772/A`` at (66.1,
174.0) um, 108.9 um of half-perimeter. The trial's route takes it
499.3 um (M2 120.8, M3 311.2, M4 29.1, M5 12.5, M6 25.7 um; 76.9 fF of
wire): south to y 178 um, west under the tail store to x 0.0 um, north up
the die's west edge to y 369 um, east through the tail store's channel
and back south-east to the load. ``place12776``'s own net ``net12776``
is 111.7 um (half-perimeter 92.0 um). A second path's net, ``net12469``
(124.3 um of half-perimeter), is routed 512.4 um the same way. Top-16's
route of the same placement takes ``seg_data[114]`` 300.4 um and
``net12469`` 273.0 um, and its worst lane-3 ``seg_data`` path reads
-203.7 ps (trial -673.6 ps on the same kind of route). On placement
parasitics the worst of these paths reads -1.4 ps (trial) and -8.4 ps
(top-16).

As far as the routes and positions show, the cause is the dispatch
channel beside the tail store's lower SRAMs
(x 47.8 to 67.8 um, y 202.2 to 368.8 um): every ``seg_`` bit for lanes
1 to 3 runs north through it, the chain buffers stand in a strip 2 to
4 um wide at the lanes' edge, and the trial's route left one congested
region at the SRAM's south-east corner, (46.7, 201.8) um, vertical, with
``beat_data`` and ``seg_data`` nets. Nets that find the channel full are
taken round the SRAMs. This is a second, separate congestion; the change
below does not touch it.

4. The change
=============

``flow/common/channel_ends.tcl``, used by the placement stage only where
the level sets ``channel_end_um``: before the first global placement, a
hard placement blockage on the east end of each chosen channel between
the lanes, from the lanes' common east edge west by ``channel_end_um``;
the count of cells inside after global placement and at the stage's end;
and the blockages taken out before the stage's placement check. The top
sets (``flow/hpf_top/setup.tcl``) ``channel_end_master hpf_lane``,
``channel_end_um 40.0`` and ``channel_end_channels {1}``: only the
channel whose mouth is congested. 40 um takes in the cells of the
crossing nets found there (read-back logic from x 255.2 um, merge
registers to 283.9 um). The lane sets none; its placement is
unchanged. The top's placement target in the ``Makefile`` lists
``flow/common/channel_ends.tcl`` among its inputs.

The blockages are taken out before the check because the floorplan's tap
cells stand in the channel: in the first run the check counted the 23
taps inside the box as not placed in a row (DPL-0004) and stopped the
stage. After the second run's global placement 91 movable cells stood
inside the box; at the stage's end none did (``place_channel_ends.txt``).
The clock stage and later stages see no blockage, so their legalizer may
put hold and balance cells there.

``tests/test_channel_ends.py`` (8 cases) tests the database-free part,
``channel_ends::boxes``: the top's box, lanes in any order and several
channels, a channel index out of range, a length that is not positive or
not less than the lanes' width, touching lanes, lanes not in one column,
a single lane. Eight hand mutants of ``boxes`` each failed a case; the
bound on the width survived until the case at the exact width was added.

5. Result
=========

Stage figures from the new run's own reports (balance result,
``clock_slack.txt``, ``clock_lanes_side.txt``, ``clock_lanes_detour.txt``,
``clock_lanes_check.txt``), SS unless named; the trial's from its record.

======================================  ====================  ====================
Figure                                  clock-side trial      channel-end block
======================================  ====================  ====================
loads across a lane, moved, detoured    23, 17, 5             45, 12, 32
detour buffers                          6                     8
clk mean, stage (balance result)        648.2 ps              623.4 ps
clk range, stage                        619.6 to 705.7 ps     600.8 to 674.9 ps
hclk mean, stage                        474.5 ps              495.1 ps
setup after the repair, stage           -14.54 ps             -69.29 ps
hold after the repair, stage            -8.95 ps              +6.07 ps
setup TNS, stage                        -150.34 ps            -12,785.59 ps
hold buffers                            2,229                 2,607
setup / hold, check, placement          -14.24 / -9.89 ps     -77.80 / +4.89 ps
setup / hold, check, global route       -874.08 / -21.85 ps   -232.12 / -29.47 ps
clk mean, check, global route           661.0 ps              648.7 ps
clock nets timed                        775                   849
worst clock net growth                  +31.6 ps (note 1)     +22.6 ps (note 2)
congested regions at the route's end    6                     0
check's global route                    476 s                 139 s
======================================  ====================  ====================

Note 1: ``clknet_leaf_17_clonenet_2_core_clk``. Note 2: ``net15212``.

Corner and channel cuts on the probe's route of each ``clock_unchecked.odb``
(guides that cross the line; a net counts once):

======================================  ====================  ====================
Cut                                     clock-side trial      channel-end block
======================================  ====================  ====================
mouth, x 284.3 um, y 369.07 to 377.04   291 nets              279 nets
dispatch channel, y 240 um, x 47.8 to   549 nets              577 nets
67.8 um
dispatch channel, y 300 um              518 nets              514 nets
nets with a guide in the corner window  381                   445
of those, channel pin to band pin       272                   168
nets whose guide box exceeds the pins'  274                   213
by more than 20 um
======================================  ====================  ====================

The number of nets across the mouth hardly changed (291 to 279), while
the nets in the corner window that join the channel to the band fell
from 272 to 168 and the guides across the mouth from 553 to 433 (M2 226
to 158, M3 87 to 41, M4 145 to 115): the nets that cross are fewer
where the route turns inside the mouth, not fewer in number.

The congestion at the corner is gone: the check's route and the probe's
route of the new database end with no congested region, and the route
takes 139 s against 476 s. The long net of the trial's worst path is
gone as such (``seg_data[114]``'s net 219.5 um against 499.3 um), but
the kind is not: the worst path at the route's estimate, -232.1 ps in the
check and in the probe, is again a ``seg_data`` path into lane 3
(``seg_data[111]``, 375.7 ps on the stage of ``place12739``, 57.5 fF on
the net before it), in the dispatch channel. The check still fails, on
``net15212``, a balance net in the dispatch channel (``wire15212`` at
(59.1, 312.8) um to ``clkbal_156_0`` at (59.7, 215.3) um): 98.9 um of
half-perimeter, 178.4 um routed, 14.9 to 37.5 ps. Both are the second
congestion of section 3.

The change has costs. With the channel's east end blocked, the global
placer put the command engine's ``command_wdata`` registers in the
channel just west of the box (x 225.6 to 242.9 um, from the detour
report), not in the band; their clock leaves stand in the band, so the
side move found 45 crossing loads instead of 23 and the detour took 32 of
them through the mouth with 8 buffers. The stage's setup after its repair
is -69.29 ps (trial -14.54 ps) and its TNS -12,785.59 ps (trial
-150.34 ps); its worst paths are ``in_data`` inputs into the
ingress registers through hold buffers, at the west edge (section 6).

6. Weaknesses and what was not run
==================================

* One run of the change. The trial's and top-16's routes of one placement
  ended with 5 and 0 regions, so 0 regions in one run does not show that
  the mouth is now safe; the nets across the mouth fell by 12 only
  (section 5).
* The blockage did not move the spilled logic into the band: the placer
  put the ``command_wdata`` registers in the channel west of the box, and
  the clock tree's leaves for them stand in the band. The side move then
  left 32 loads to the detour, which runs 8 buffers' nets through the
  mouth: the path that congested the corner in the detour trial.
* The stage's setup after its repair fell from -14.54 to -69.29 ps and its
  TNS from -150.34 to -12,785.59 ps. A placement probe on the new
  ``clock_unchecked.odb`` (1 min 30 s) read the worst clk paths at
  -74.9 ps: ``in_data`` ports to ``u_ingress.port_beat`` registers
  through chains of hold buffers (five BUFx2 on ``in_data[30]``), at the
  west edge, not at the corner; why the new tree and hold repair put them
  there was not read.
* The dispatch channel's congestion (section 3) is not mended. It makes
  the worst path at the route's estimate (-232.1 ps) and the check's
  failure (``net15212``), and was present in top-16's route of the same
  placement (``seg_data[114]`` 300.4 um, worst lane-3 path -203.7 ps).
  Its cause was read from routes and positions only; no change to it was
  tried.
* Which part of the trial's clock stage tipped the corner over was not
  found (section 2.2).
* The blockages are taken out before the placement check; a later stage's
  legalizer may put cells there again (not read after the clock stage).
* Placement setup of the new run read -13.4 ps (``ahb_hreadyout``, the
  stage's repair log); the placement report stage was not run.
* The probes are scratch scripts in the build folder. No global route
  stage, detailed route or sign-off ran; every figure is an estimate.
* The gcell capacities quoted are the congestion report's; the track
  counts of the mouth are computed from the platform's track pitches, not
  read from the router.
