========================================================================
Clock loads moved to their own side: clock-side trial on top-16's stitch
========================================================================

The study "Top-16's clock tree at its first global-route estimate: wires
around lanes" found three clock nets of run top-16 drawn straight across
a lane and routed round it (``net15231`` +521.6 ps at SS from the
placement estimate to the global route's, two hclk nets +97.0 and
+94.2 ps). The detour of the trial "Clock nets kept off the lanes:
clock-stage trial on top-16's stitch" sent those nets round the lanes and
congested lane 1's north-east corner. This trial adds a clock-stage step
that takes each load whose straight wire from its driver crosses a lane
off its net and joins it to a net of the same buffer tree whose driver
stands on the load's side, removes the buffers so left without loads, and
keeps the detour for the loads that no such net takes.

Result: the goal is not met. The step leaves no clock net drawn across a
lane (17 loads moved, 10 buffers removed, 6 detour buffers for the 5
loads left; none cross after one pass), none of the three nets of top-16
is left, and on placement parasitics the stage ends better than top-16
(clk registers' mean at SS 648.2 ps against 715.5 ps, setup -14.54 ps
against -20.35 ps, hold -8.95 ps against -26.31 ps, 2,229 hold buffers
against 2,633). The stage's growth check still fails: one leaf net,
``clknet_leaf_17_clonenet_2_core_clk`` at lane 1's north-east corner,
grows by 31.6 ps (limit 20 ps), and the check's global route ends with 6
congested regions, 5 of them at that corner, where the east end of the
channel between lanes 1 and 2 meets the east band. The worst setup slack
at the check's global-route estimate is -874.08 ps, on data paths into
lane 3, not on a clock net. As the brief asks, no global route stage and
no detailed route were started.

1. What was run
===============

* Branch ``wt-topside`` from ``4869dba``. Inputs copied from run top-16's
  build folder: the top's ``synth.v``, ``scan.odb`` to ``stitch.odb``,
  the stamps, the scan chain descriptions, logs and reports, and the lane
  views and chain descriptions that top-16 read (run lane-11's,
  ``build/hpf_lane/abstract``, ``build/hpf_lane/scan_chains.txt``). Run
  top-16's ``clock.odb``, ``clock_tree.odb`` and clock reports were
  copied beside them for comparison.
* A scratch session of the side move alone on run top-16's
  ``clock_tree.odb`` (15 s, 3 threads, twice while the step was written);
  the second gave the moves of the stage run below.
* The clock stage, commit ``d6cc4e9``, run directly (not through make):
  ``FLOW_LEVEL=hpf_top FLOW_SDC=constraints/hpf_top.func.sdc
  FLOW_THREADS=3 openroad -no_init -exit -threads 3
  flow/common/clock.tcl``. 1,889.7 s wall (31 min 29.7 s), 3.39 GB
  peak resident; ``clock_unchecked.odb`` saved at 1,190 s, the check's
  global route 476 s; exit status 1 (the check).
* Three scratch probe sessions (section 5), 3 threads each, one at a
  time, each running the check's global route again: on the stage's
  ``clock_unchecked.odb`` the worst setup paths (about 11 min), on the
  same database and on run top-16's ``clock.odb`` the nets with a guide
  round lane 1's north-east corner and the routes of named nets (about
  10 min each).
* ``python3 -m pytest -q tests/test_clock_lanes.py``: 23 passed, 0.27 s.

2. The change
=============

2.1 Side move (``clock_lanes::side_move``)
------------------------------------------

``flow/common/clock.tcl`` runs it, when the level sets
``clock_side_masters``, where the detour ran: after the tree builder, its
``repair_clock_nets``, the root-net step and the test clocks, before
``clock_tree.odb`` is saved. The detour's block runs only when
``clock_side_masters`` is not set. The lane sets neither, so its clock
stage is unchanged. Each pass:

#. ``detailed_placement``, so that the step reads legal places.
#. Clocks propagated, placement parasitics; for every clock net (the
   check's walk), its driver's place and latest rising arrival, and the
   head of its buffer tree: the pin that drives the chain of buffers
   above the net (the clock port, a clock mux's or gate's output, an
   inverter's output). Nets with one head carry the same clock, gating
   and polarity, so a load can go from one to another without a change
   of function.
#. Each load whose straight wire from its driver crosses a lane shrunk by
   ``clock_lane_clip_um`` (10 um, the detour's clip) is taken, deepest
   first (latest old driver). A buffer whose loads have all moved is not
   moved; it is removed in the next step. Otherwise
   ``clock_lanes::choose`` picks, among the nets of the same head that are
   not below the load, those whose driver's straight wire to the load
   crosses no lane (same clip) and lies within ``clock_side_reach_um``
   (rectilinear), the one with the least
   ``|arrival - old driver's arrival| + clock_side_ps_per_um * distance``.
   The load is disconnected and joined to it.
#. Every net that a load left is read again: a buffer whose output net has
   no load is removed with the net, and its input net is read again.
#. The loads that no net took go to the detour, for those pins alone
   (``clock_lanes::detour`` takes a list of pins).
#. ``repair_clock_nets``, and the pass again; at most three passes, and
   the stage stops with an error when a crossing is left or neither step
   takes a crossing load.

Settings (``flow/hpf_top/backend.tcl``): ``clock_side_masters {hpf_lane}``;
``clock_side_reach_um 150.0``, since ``repair_clock_nets`` buffers clock
wires longer than 151 um at the top (RSZ-0058 in the stage's log), so a
move within reach needs no repair buffer; ``clock_side_ps_per_um 0.3``,
the placement estimate's wire delay at SS on clk's long repair nets in
top-16 (``net15231`` 57.9 ps over 195.4 um, ``net15253`` 58.6 ps over
196.6 um), so that the cost is about the change of the load's clock
arrival in ps. The arrival difference counts with either sign: a later
load raises the balance's target, an earlier one takes chains. The detour
keeps its settings (``clock_lane_buffer``, ``clock_lane_margin_um``,
``clock_lane_clip_um``); ``clock_lane_masters`` stays empty.

Arrivals are the timer's latest rising arrival at the driver pin, of any
clock (``arrival_max_rise``). Their absolute values are large (2,180.0 ps
at the core clock mux's output, 1,606.2 ps at ``wire15245``); they were
not traced to a clock. Only differences between nets of one head are
used, and every pin below one head is reached through that head alone.

2.2 Tests
---------

``tests/test_clock_lanes.py`` has 7 new cases for ``clock_lanes::choose``
(23 in all): the west-channel leaves chosen for ``wire15242`` (cost
12.5 ps against 13.8 ps), a driver across lane 1 never chosen though its
arrival is nearest, ``net15231``'s load ``wire15230`` sent to the
west-channel leaf ``clknet_leaf_47_core_clk`` rather than an east-band
driver across lane 1's corner, the reach (inclusive), the arrival
outweighing a shorter wire and an earlier driver counted as a later one,
ties kept by the first candidate, an untimed candidate skipped, and an
old driver without an arrival an error (the bad input, with candidates
and without). Six hand mutants of ``choose`` (reach comparison, the
same-side test, the absolute value, the tie order, the length term, the
error on an untimed driver) each failed a case; the sixth survived the
first version of the bad-input case, which was then made to read the
error text. The database part (head, descendants, move, removal) has no
unit; it was run on top-16's ``clock_tree.odb`` and in the stage.

3. Moves, removed buffers and detours
=====================================

From the stage's ``reports/clock_lanes_side.txt`` and
``clock_lanes_detour.txt`` (the scratch session on top-16's
``clock_tree.odb`` gave the same). 367 clock nets were read and 23 loads
crossed a lane.

.. list-table::
   :header-rows: 1

   * - Load (old net)
     - New net (driver place, um)
     - Distance um
     - Arrival change ps
   * - ``clkbuf_leaf_40/45/46_core_clk`` (``net15230``)
     - ``clknet_leaf_44_core_clk`` (53.6, 287.4)
     - 11.8, 16.7, 29.1
     - -0.8
   * - ``wire15230`` (``net15231``)
     - not moved: its loads had moved; removed
     -
     -
   * - ``wire15242`` (``net15243``)
     - ``clknet_leaf_24_core_clk`` (54.6, 235.8)
     - 34.1
     - +2.3
   * - ``clkbuf_leaf_39_core_clk`` (``net15233``)
     - ``clknet_leaf_24_core_clk``
     - 10.4
     - +15.7
   * - ``clkbuf_leaf_30/31/32/34/35/36/37_core_clk`` (``net15241``)
     - ``clknet_leaf_29``, ``_23`` or ``_24_core_clk`` (west channel)
     - 10.8 to 27.9
     - +16.6 to +23.3
   * - ``clkbuf_leaf_15_clonenet_1_core_clk`` (``net15234``)
     - ``clknet_leaf_13_clonenet_1_core_clk`` (292.8, 44.7)
     - 123.7
     - +46.9
   * - ``clkbuf_leaf_16_clonenet_1_core_clk``
       (``clknet_1_1_0_clonenet_1_core_clk``)
     - ``clknet_leaf_6_clonenet_1_core_clk`` (287.9, 203.7)
     - 43.8
     - +61.0
   * - ``wire15247`` (``net15248``, hclk)
     - ``net15250`` (158.3, 48.7)
     - 64.5
     - +14.2
   * - ``wire15250`` (``clknet_1_0_1_ahb_clk``, hclk)
     - ``net15245`` (187.1, 48.7)
     - 29.5
     - -167.5
   * - ``wire15256`` (``net15257``, clk's port net)
     - ``net15258`` (30.0, 200.7)
     - 133.5
     - -32.6

Removed, without loads after the moves (10): ``wire15230`` and
``max_length15231`` (the whole of ``net15231``'s branch), ``wire15241``,
``wire15243``, ``clkbuf_3_4_0_core_clk``, ``clkbuf_3_6_0_core_clk`` (core
clock, channel between lanes 0 and 1), and on hclk ``clkbuf_1_0_1_ahb_clk``
(the driver of ``clknet_1_0_1_ahb_clk``), ``clkbuf_1_0_0_ahb_clk``,
``wire15248``, ``max_length15249``. The hclk registers south of lane 0
now hang from ``wire15245`` on their own side instead of going up across
lane 0 and back.

Not moved (5), no net of their tree on their side at any distance, and
sent round the lanes by the detour (6 buffers): ``wire15244/A`` (the AHB
trunk from ``wire15245`` south of lane 0 to the tree's root in the
channel between lanes 0 and 1; 341.4 um round lane 0's east end, 2
buffers), ``clkbuf_0_core_clk/A`` (the core tree's root, from
``wire15229`` in the west channel; 113.3 um), and three pieces of clk's
port net to the clock muxes: ``wire15252/A`` (196.6 um, bend at
(66.3, 375.4) um), ``clone_2_u_clkmux_core.u_mux/A1`` (184.2 um, bend at
(294.9, 375.4) um, east along the channel between lanes 1 and 2) and
``clone_1_u_clkmux_core.u_mux/A1`` (214.1 um). In each case the only
same-head nets are below the load or on the far side. The second pass
found no crossing.

4. Figures
==========

SS unless named. "Stage" is the stage's own reports (balance result,
``clock_slack.txt``, log); "check" is ``reports/clock_lanes_check.txt``.
Top-16's stage figures are its record's and its reports'; its check
figures are the check alone on its ``clock.odb`` (detour trial,
section 4).

======================================  ====================  ====================
Figure                                  top-16                side trial
======================================  ====================  ====================
clk mean, stage (balance result)        715.5 ps              648.2 ps
clk range, stage                        679.9 to 790.4 ps     619.6 to 705.7 ps
clk mean at FF, stage                   446.6 ps              406.0 ps
hclk mean, stage                        454.6 ps              474.5 ps
hclk range, stage                       447.4 to 465.1 ps     457.9 to 494.2 ps
setup after the repair, stage           -20.35 ps             -14.54 ps
hold after the repair, stage            -26.31 ps             -8.95 ps
setup TNS, stage                        -344.75 ps            -150.34 ps
hold buffers                            2,633                 2,229
SRAM advance at FF, least               41.5 ps               43.8 ps
clk mean, check, placement              710.1 ps              643.0 ps
hclk mean, check, placement             453.5 ps              473.3 ps
clk mean, check, global route           735.5 ps              661.0 ps
hclk mean, check, global route          593.3 ps              477.8 ps
setup / hold, check, placement          -29.28 / -18.40 ps    -14.24 / -9.89 ps
setup / hold, check, global route       -521.91 / -526.34 ps  -874.08 / -21.85 ps
clock nets timed                        760                   775
worst clock net growth                  +521.6 ps (note 1)    +31.6 ps (note 2)
clock nets over 20 ps                   3                     1
congested regions at the route's end    0                     6
check's global route                    302 s                 476 s
======================================  ====================  ====================

Note 1: ``net15231``. Note 2: ``clknet_leaf_17_clonenet_2_core_clk``.

The hclk registers' mean on the global route's parasitics falls from
593.3 to 477.8 ps and now reads within 4.5 ps of its placement figure:
the two hclk nets are gone. The clk mean on the global route falls from
735.5 to 661.0 ps. The ingress port registers stood +4.7 to +20.9 ps from
clk's mean at SS after the repair (top-16 +3.5 to +32.9 ps). Besides
``clknet_leaf_17_clonenet_2_core_clk``, the largest growth is 15.1 ps
(``clknet_leaf_14_core_clk``, 15.7 ps in top-16).

5. Why the check fails
======================

The check's report names one net over the limit and the congestion:

``clknet_leaf_17_clonenet_2_core_clk`` (+31.6 ps: 2.3 ps on placement parasitics, 34.0 ps on the global route's)
   A leaf of the core clock's tree, ``clkbuf_leaf_17_clonenet_2_core_clk``
   (BUFx8) at (285.3, 370.7) um, at lane 1's north-east corner, with 24
   registers in the east band (x 285.8 to 286.7 um, y 359.4 to 383.7 um)
   and one, ``u_cfgstage2.select_q``, at (264.8, 370.7) um inside the east
   end of the channel between lanes 1 and 2. The side move did not touch
   it: the tree builder made the same leaf in top-16, where it grew by
   1.6 ps (3.9 ps on the global route's parasitics). In the second probe
   its route was 121.4 um long with guides out to x 304.4 um (top-16's
   probe: 58.7 um, guides to x 287.3 um): the router takes it round the
   congested gcells at the channel's east end.

Congestion at the end of the check's route (``clock_lanes_congestion.rpt``)
   Five regions at x 283.9 to 285.0 um, y 368.2 to 377.9 um: the east end
   of the channel between lanes 1 and 2 (y 369.1 to 377.0 um) where it
   meets the east band at lane 1's and lane 2's east edge (x 284.6 um).
   The worst gcell has 17 wires on a capacity of 4; two have a capacity of
   0. A sixth region, one wire over, stands at (46.7, 201.8) um beside a
   tail-store SRAM. The nets named in the regions are data nets
   (``command_wdata``, ``lane_cand_data``, cfg and repair nets); no clock
   net is named. The two probes' routes of the same database ended with
   five of these regions (the SRAM one at (47.3, 201.8) um); the check's
   route in the stage had six. Top-16's route had none.

   Why the corner is congested in this run and not in top-16 was not
   found. The probes counted the nets with a guide in the window x 280
   to 290 um, y 366 to 380 um: 43 clock nets and 725 data nets in the
   trial, 44 and 764 in top-16, so the trial does not put more nets
   there. ``net15252``, the piece of clk's port net that the detour now
   sends east along the channel to a bend buffer at (294.9, 375.4) um
   (M6, guides x 187.0 to 295.8 um, 123.7 um), took the same way in
   top-16's route (guides x 187.0 to 295.3 um and north to y 452.0 um,
   209.8 um). The window's clock nets differ only in the balance's chain
   nets (8 of the trial's, 9 of top-16's); 105 data nets are in the
   trial's window and not in top-16's, 144 the other way, and the hold
   buffers (2,229 against 2,633) stand elsewhere. The corner was the place
   of the detour trial's congestion too (five gcells at x 283.9 to
   285.0 um, y 368.2 to 371.6 um): its capacity is small and a small
   change of the placement moves it over.

Setup at the global-route estimate
   The check read -874.08 ps setup and -21.85 ps hold at its first
   global-route estimate (top-16: -521.91 and -526.34 ps). The first probe
   routed the same database again and read -673.6 ps: the
   worst paths run from ``seg_data`` registers to ``u_lane3``'s
   ``seg_data`` inputs, with 753.4 ps on the net of the placement buffer
   ``place12776`` (BUFx2). Their clocks are on time: the launch leaf
   ``clkbuf_leaf_49_core_clk`` at 721.9 ps, lane 3's clock pin at 305.9 ps
   after the edge. The net was not traced (the probe named the buffer, not
   the net, and no session was left for it); that it is routed round the
   congested corner is a guess. The two routes of one database differ by
   200 ps at the worst path, so one route is not a firm figure.

6. Weaknesses and what was not run
==================================

* The goal is not met: the check fails, on one leaf net next to the
  congested corner and on the congestion itself. No clock net of the
  trial crosses a lane, and the three nets of top-16 are gone, but the
  check cannot pass while the route ends congested.
* The cause of the corner's congestion in this run was not found
  (section 5). Capacity at the channel ends is not a term of either step.
* The setup miss at the global-route estimate is worse than top-16's
  (-874.08 ps in the check, -673.6 ps in a second route of the same
  database) and lies on data paths into lane 3; they were not read
  further. The global router's result differs from one run to the next
  on the same database (six regions and five; -874.08 and -673.6 ps).
* The move joins 10 leaf buffers' inputs to other leaf nets, so those
  branches are one leaf buffer deeper (+15.7 to +61.0 ps on placement
  parasitics before the balance) and the leaf nets that take them carry
  up to three more loads. Two moves reach 123.7 and 133.5 um, close to
  the reach. The balance absorbed them (clk 619.6 to 705.7 ps); their
  slew was not read apart from the stage's repair.
* 5 of 23 loads still take the detour: the AHB trunk across lane 0 (341.4
  um round its east end), the core root and three pieces of clk's port
  net. A root on the mux's side (the study's proposal for hclk) was not
  tried.
* ``clock_lanes::pin_arrival`` asks ``get_pins`` first, so every port name
  prints STA-0363 and STA-2200 to the log before ``sta::find_pin`` answers;
  the log has such lines from the check and the move. The move's absolute
  arrivals (about 2,000 ps at the core tree) were not traced to a clock
  (section 2.1).
* The database part of the move (head, descendants, the move and the
  removal) has no unit test; it was run on top-16's clock tree and in
  the stage. The function of a move (same head, same clock, gating and
  polarity) rests on the walk's rule, not on an equivalence check.
* ``clock_unchecked.odb`` and the probes' scripts and outputs are in the
  trial's build folder only; the probes (``probe/gr_worst.tcl``,
  ``probe/gr_corner.tcl``, ``probe/side_probe.tcl``) are scratch and not
  committed.
* No global route stage, detailed route or sign-off was run; all figures
  are estimates.
