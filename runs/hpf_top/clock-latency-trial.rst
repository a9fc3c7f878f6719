==========================================================================
The top's clock latency from the clk port to the lanes, clock-stage trials
==========================================================================

The ingress input window (``in_*`` ports into the ingress port registers)
has missed setup at SS in every run since top-10. The study "Ingress
input window: budget on run top-15's final database" closes it only while
the mean clock latency L of the top's registers at SS stays under about
961 ps; run
top-15 read 999.0 ps at sign-off. L is the latency from the ``clk`` port
to the lanes' clock pins plus the lane's inner latency, since the top's
clock stage balances the top's registers against the lanes. This study
reads where the top's part goes on run top-15's clock databases, changes
the clock stage where the reading gives a cause, and runs the clock stage
twice from run top-15's stitched database.

Result: in the clock stage's own measure (placement parasitics), L falls
from 1,064.3 ps (run top-15) to 983.6 ps (trial 1: clock muxes in SLVT,
common chain cells out) and to 770.9 ps (trial 2: also clk's net without
the tree builder's H-tree), 293.4 ps less. The stage's worst setup goes from
-178.09 ps to -41.91 ps (setup TNS -42,473.2 ps to -3,936.4 ps), hold ends
at +6.01 ps with 4,184 hold buffers against 5,187, and the tail-store SRAMs
keep 47.2 ps of advance at FF or more. Neither trial was taken past the
clock stage: no global route, route or sign-off has been run on them
(section 6), and the window's figure at sign-off is not known.

1. Inputs, code and runs
========================

* Input: run top-15's stitched database, ``build/hpf_top/stitch.odb``, and
  run lane-09's lane views (``build/hpf_lane/abstract``: inner latency
  418.0 ps at SS and 265.9 ps at FF, the mean of the clock-tree paths).
* Baseline: run top-15's clock-stage output, ``clock.odb`` and
  ``clock_tree.odb`` (copies in ``top15/`` of the trial's build folder)
  with its reports and log.
* Branch ``wt-topclk`` from ``e084434``. Trial 1 ran the code of commit
  ``311984a``, trial 2 that of commit ``64766a7`` (comments of
  ``flow/hpf_top/backend.tcl`` corrected after it). The figures were
  measured with ``flow/common/clock_figures.tcl`` of commit ``59960f6``
  (top-15, trial 1) and ``ea7eedf`` (trial 2; the same figures, with a
  root net that is the port's own net listed by its loads).
* Each trial is one clock stage (``flow/common/clock.tcl``) from the
  worktree root with the functional constraints and ``FLOW_THREADS=3``:
  trial 1 took 1,511 s, trial 2 1,384 s (1.8 GB at most). Run top-15's
  stage took 1,319 s at 8 threads. The trials' databases, reports and logs
  are in ``trial1/`` and ``trial2/`` of the build folder.
* Clock paths were read with ``report_checks -format full_clock_expanded``
  in scratch sessions on the same databases (scripts outside the tree).

2. Where the latency goes on run top-15
=======================================

2.1 The latest sink sets L
--------------------------

The balance (``flow/common/clock_balance.tcl``) delays every sink of
``clk`` to the latest one. A lane counts with its clock pin's arrival and
its inner latency, a register with its clock pin's arrival. Before the
balance the latest sink was lane 3 and the next lane 2; the top's own
registers were about 130 ps earlier (``u_dispatch.ready_q[1]``, the
latest of them, 761.6 ps at SS against lane 3's 893.3 ps on ``clock.odb``
with the chain cells' delay taken off). So L is set by the way from the
port to lane 3's clock pin, and the chains ahead of the core clock mux and
below it only fill the top's registers up to it: they do not set L.

2.2 Lane 3's clock path, stage by stage
---------------------------------------

Early arrival of the capture clock path (the timer's 0.95 derate), in ps,
on ``clock_tree.odb`` (the tree before the balance) and ``clock.odb``
(after it):

======================================================  ===============  ===============
Stage (lane 3, through ``clone_1_u_clkmux_lane3``)      tree SS / FF     clock SS / FF
======================================================  ===============  ===============
port ``clk`` (the constraints' BUFx4 into 21.5 fF)      44.2 / 29.9      44.2 / 29.9
to the root's input: two BUFx12f_SL                     +88.8 / +68.3    +91.1 / +71.6
root buffer ``clkbuf_0_clk``                            +35.1 / +20.5    +38.8 / +22.3
balance chain ``clkbal_83`` (two BUFx2)                 none             +43.7 / +25.7
three H-tree buffers ``clkbuf_1_1_0`` to ``_2``         +76.5 / +49.6    +70.8 / +44.8
four long-wire buffers to the mux                       +200.1 / +161.7  +204.7 / +165.9
the mux, AO22x2 R (into 7.5 fF)                         +66.1 / +33.5    +65.9 / +33.4
lane 3's clock pin                                      511.1 / 363.9    559.7 / 394.1
======================================================  ===============  ===============

The same path to the ingress register ``u_ingress.port_beat[208]`` on
``clock.odb``: the root's output at 174.1 ps (SS), three BUFx2 of
``clkbal_8`` (+60.5 ps), the H-tree's other branch (+71.8 ps), a long-wire
buffer to the core mux's input (+52.9 ps, 359.3 ps), the core mux (+109.8
ps, 190.5 ps of output slew into 23.7 fF), two long-wire buffers to
``clkbuf_0_core_clk`` (+87.5 ps) and the core tree with 11 chain cells
(+432.7 ps): 989.3 ps at the register (624.0 ps at FF).

2.3 Causes
----------

Port place against the root
   The port stands at (0, 201.1) um, the north end of the west edge's lower
   free span: the tail-store SRAMs stand on the west edge and block M1 to
   M4 from 201.2 to 544.5 um, and the west pins are on M4
   ("Barramundi-HPF integration datasheet", section 2.1). The tree
   builder puts the root at the centre
   of the nine clock muxes that ``clk``'s net ends on, (166.5, 375.6) um,
   341 um from the port (Manhattan): 88.8 ps at SS through two long-wire
   buffers.

The H-tree and the long-wire buffers
   The builder balances the nine muxes of ``clk``'s own net (four lanes'
   muxes, the core mux, and its copies of lane 3's mux and of the core mux)
   with an H-tree from that centre, three buffers a branch, and
   ``repair_clock_nets`` buffers the wires from the branch ends to the
   muxes. The copy of lane 3's mux stands at (66.1, 672.3) um, beside the
   lane's clock pin at the top of the column, behind the north branch and
   four long-wire buffers: root input to that mux's input took 311.7 ps at
   SS.
   The balance then delays every branch to the latest anyway, so the
   H-tree's own balance of the nine muxes buys nothing; its detour through
   the centre is latency on every register.

The balance chains ahead of the muxes
   The balance's target is the latest sink as the tree stands in each
   round, and a round's chains moved it: 982.6 ps (balanced latency) in
   round 1, 1,065.4 ps in round 2. Round 2 then gave both branches of the
   root buffer chains (``clkbal_8``, three BUFx2; ``clkbal_83``, two), and
   every sink of ``clk`` passes one of them: two cells on each, about
   43 ps at SS, delay every register and lane alike and balance nothing.
   The three BUFx2 ahead of the core mux in the worst path are ``clkbal_8``
   on the root's south branch. Which sink rose by 83 ps after round 1 was
   not found.

The mux flavour and its input slew
   The wrapper ``hpf_clkmux`` instantiates ``AO22x2_ASAP7_75t_R``. The
   kit's Liberty gives it 70.1 ps at SS from A1 into 7.5 fF (L 51.1 ps, SL
   40.1 ps) and 123.7 ps into 24 fF (93.6 and 75.9 ps). On lane 3's copy
   it took 66.0 ps. The core mux took 56.9 ps into 4.9 fF on the tree
   database and 109.8 ps into 23.7 fF after the balance, whose chain of 20
   cells to the tail-store tap ``clktap_1`` starts on the mux's output net;
   the core mux does not set L (section 2.1).

The tree depth below the core mux
   Three to four tree levels and the balance's chains: the filling up to
   lane 3, not a cause of L.

The lane's inner latency
   418.0 ps at SS in lane-09's views, the lane side of L (the lane's study
   "SRAM clock taps in place of the lead chains, trial on run lane-09's
   stitch"). With the balance weighing
   SS and FF alike (``clock_balance_ff_weight`` 0.5) the lanes end 47 ps
   before the top's register mean at SS and 27 ps after it at FF (lane 3:
   1,015.3 against 1,062.7 ps at SS, 686.3 against 659.5 ps at FF).

3. Code
=======

``clock_mux_cell`` (``flow/common/clock.tcl``, ``clock_mux_swap``)
   Before the tree every AO22 whose A1 input a balanced root reaches
   through buffers takes the level's master, so that the builder's copies
   take it too. The top sets ``AO22x2_ASAP7_75t_SL``; six muxes change
   (the builder then copies four more). The test leg (B1) is in the same
   cell, so both legs of a mux change alike.

``clock_balance_trim_common`` (``flow/common/clock_balance.tcl``, ``trim_common``)
   After the balance, from each root port down through the buffers that
   carry its whole tree to the first net with more loads: if every load of
   that net starts a run of coarse or fine chain cells, the shortest run's
   length comes off every run. On run top-15's ``clock.odb`` it removed
   ``clkbal_83_0``, ``clkbal_83_1``, ``clkbal_8_0`` and ``clkbal_8_1`` and
   moved the registers' mean from 1,062.7 to 1,026.6 ps at SS; the sinks'
   spread (lanes with their inner latency) went from 99.8 to 105.5 ps
   (scratch session).

``clock_root_nets`` (``flow/common/clock.tcl``, ``clock_root_unbuild``)
   After the tree builder, every buffer that a named port reaches through
   buffers alone is removed with its net, the loads found so go on the
   port's net, and ``repair_clock_nets`` buffers its long wires, as the
   stage already does for ``test_clk``. The top names ``clk``. On trial 1's
   ``clock_tree.odb`` this removed 16 buffers, put the nine muxes on the
   port's net and inserted 8 buffers; lane 3's clock pin came from 515.0 to
   325.6 ps at SS and from 376.0 to 227.4 ps at FF (mid arrival), with mux
   input slews up to 92.6 ps at SS (scratch session).

``flow/common/clock_figures.tcl``
   Adds the lanes' clock pins with and without their inner latency, the
   port's way to the root, each clock mux's input and output, the port
   registers against the mean, and with ``FIGURES_TT=1`` the worst clock pin
   slew at TT. On trial 2's database its first version stopped with "no
   buffer on port clk's net", since the port's own net is the root net
   there; it now lists that net's loads (commit ``ea7eedf``).

The RTL, the constraints and ``signoff/`` are unchanged. The hpf_clkmux
wrapper still names ``AO22x2_ASAP7_75t_R``; the clock stage swaps it.

4. Figures
==========

Measured by ``flow/common/clock_figures.tcl`` (``FIGURES_TT=1``) on each
clock database: SS, FF and TT loaded, the functional constraints read
with the tree built, clocks propagated, ``set_flow_rc``,
``estimate_parasitics -placement``, the static test inputs free as the
stage frees them. Arrivals are the midpoint of early and late, the
constraints' measure. Lines marked "stage" are the stage's own reports
(``clock_port_registers.txt`` after the repair, ``clock_slack.txt``,
``sram_clock_advance.txt``) and the hold repair's count in its log; lines
marked "shift" come from a scratch session per database with the shift
constraints (``constraints/hpf_top.shift.sdc``) on the same parasitics.

==============================================  ============  ============  ============
Figure                                          top-15        trial 1       trial 2
==============================================  ============  ============  ============
L: registers' mean clock arrival at SS          1,062.7 ps    981.8 ps      770.1 ps
(stage)                                         (1,064.3)     (983.6)       (770.9)
registers' mean clock arrival at FF             659.5 ps      624.5 ps      479.3 ps
registers at SS, lowest to highest              1,018.8 to    936.1 to      734.9 to
                                                1,088.9 ps    1,013.0 ps    818.9 ps
registers at SS, 5% to 95%                      1,033.7 to    955.0 to      737.4 to
                                                1,082.5 ps    1,003.8 ps    794.0 ps
lanes' clock pins at SS                         597.3 to      528.0 to      330.2 to
                                                641.0 ps      569.9 ps      357.5 ps
lanes' clock pins at FF                         397.8 to      362.1 to      202.8 to
                                                420.4 ps      386.6 ps      231.2 ps
lane 3's clock pin with the inner latency,      1,015.3 /     946.0 /       748.2 /
SS / FF                                         686.3 ps      652.5 ps      497.1 ps
port to the root buffer's input at SS           144.3 ps      144.3 ps      no root
                                                                            buffer
lane 3's mux copy, A1 / Y at SS                 526.4 /       487.1 /       289.3 /
                                                596.8 ps      527.5 ps      329.7 ps
core mux, A1 / Y at SS (Y slew)                 383.9 /       357.0 /       159.3 /
                                                501.1 ps      435.9 ps      237.9 ps
                                                (194.3)       (180.6)       (180.6)
``in_data`` registers against the mean, SS      -13.1 to      -15.4 to      -0.1 to
                                                +4.6 ps       +2.9 ps       +27.7 ps
``in_data`` registers against the mean, FF      -7.9 to       -5.3 to       -14.2 to
                                                +7.7 ps       +4.2 ps       -1.1 ps
worst setup, SS (stage)                         -178.09 ps    -160.53 ps    -41.91 ps
setup TNS (stage)                               -42,473.2 ps  -40,960.6 ps  -3,936.4 ps
worst setup from ``in_*`` at SS (stage)         -178.1 ps     -160.5 ps     -41.9 ps
worst hold (stage)                              +6.02 ps      +6.02 ps      +6.01 ps
worst hold at SS / FF, test inputs free         +4.64 /       -1.45 /       -16.08 /
(this measure)                                  +1.11 ps      +2.36 ps      -0.38 ps
hold buffers (stage)                            5,187         5,117         4,184
balance chain cells (``clkbal_N``)              439           450           456
test input chain cells (``clkbal_test``)        70            67            67
instances                                       39,434        39,368        38,431
clock slew at TT, worst clock pin               62.0 ps       61.8 ps       62.0 ps
                                                (sram0)       (sram2)       (sram0)
clock pins over 60 ps at TT                     8             8             8
tail-store SRAM advance at FF (this measure)    47.6 to       50.0 to       51.7 to
                                                68.0 ps       67.0 ps       71.1 ps
tail-store SRAM advance at FF (stage)           43.1 to       45.1 to       47.2 to
                                                68.0 ps       67.4 ps       71.2 ps
shift: worst hold at SS / FF                    -41.97 /      -42.89 /      -26.67 /
                                                -8.87 ps      -4.48 ps      +1.68 ps
shift: hold TNS                                 -64.1 ps      -65.9 ps      -33.5 ps
stage time                                      1,319 s at 8  1,511 s at 3  1,384 s at 3
                                                threads       threads       threads
==============================================  ============  ============  ============

The balance's own report (``clock_balance.txt``, balanced latency, half
SS and half FF scaled): round 1's target 982.6, 944.9 and 747.8 ps, the
last round's 1,061.0, 1,017.3 and 775.8 ps; clk's sinks after the balance
1,016.6 to 1,117.8 ps at SS (top-15), 980.7 to 1,076.8 ps (trial 1, then
941.2 to 1,037.3 ps after the common cells came out) and 737.9 to
838.2 ps (trial 2). The test input balance left the phase-4 muxes' latest
registers at 781.1 to 789.6 ps (top-15), 776.8 to 787.1 ps (trial 1) and
775.2 to 788.3 ps (trial 2), and the two phase-3 muxes at 827.7 to 831.0,
792.1 to 798.1 and 794.7 to 798.4 ps (balanced latency).

In trial 2 the root net is the port's own net, with two loads: a buffer
at the port (``wire15229``, 32.4 ps at SS at its input) and the first cell
of lane 0's chain (``clkbal_161_0``). The SLVT cells added are the ten
clock muxes (six and the builder's four copies).

5. Reading
==========

* The muxes in SL took 30.0 ps off lane 3's mux copy at SS (its input
  to its output: 70.4 to 40.4 ps) and 38.3 ps off the core mux (117.2 to
  78.9 ps, still 180.6 ps of output slew into the tail-store tap's load).
  The common chain cells took 39.5 ps off every sink (the balance's mean
  1,026.5 to 987.0 ps). Trial 1's L fell by 80.9 ps (1,062.7 to 981.8 ps);
  its round-1 target fell by 37.7 ps, and the target still rose 76.6 ps
  over the rounds.
* Without the H-tree (trial 2) the nine muxes hang on a buffered net from
  the port: the latest lane pin came 212.4 ps earlier at SS than in trial
  1 (569.9 to 357.5 ps), the round-1 target fell from 944.9 to 747.8 ps,
  and the target rose only 30.1 ps over the rounds. L fell by a further
  211.7 ps, to 770.1 ps at SS and 479.3 ps at FF.
* The top's register spread stayed about the same (5% to 95%: 48.8, 48.8
  and 56.6 ps at SS), and the balance used 17 more chain cells than in
  top-15 (456 against 439).
* The ingress window: the stage's worst ``in_*`` setup went from -178.1 to
  -41.9 ps at SS. In trial 2 the ``in_data`` registers stand after the mean
  at SS (-0.1 to +27.7 ps) and before it at FF (-14.2 to -1.1 ps), both
  in the window's favour; in top-15 and trial 1 they stood before it at
  SS. In the budget's terms (the window study, section 2)
  the 293 ps cut gives about 29 ps of setup at SS through the derate
  (0.10 L) and lowers the hold need at FF by about 18 ps (0.062 L), which
  costs 2.43 times that at SS; the stage's ``in_*`` setup gained 136.2 ps,
  with 2,013 cells between the ports and the registers against 2,882 in
  top-15 (stage report). How the gain splits was not measured.
* Hold: the stage's repair ended at +6.0 ps in all three, with 1,003
  fewer hold buffers in trial 2. Shift mode on the same parasitics: the
  worst hold went from -41.97 to -26.67 ps at SS and from -8.87 to +1.68 ps
  at FF (trial 1: -42.89 and -4.48 ps), all at the first stages of
  ``u_cdc``'s synchronizers, and hold TNS from -64.1 to -33.5 ps, so shift
  mode gave nothing away in this measure. The test input balance met the
  phase-4 muxes within 13.1 ps (top-15: 8.5 ps) and the phase-3 muxes
  within 3.7 ps (3.3 ps).
* The tail-store SRAMs kept 47.2 ps of advance at FF or more (stage), and
  the clock slew at TT is the same in all three (worst 62.0 ps at a
  tail-store SRAM clock pin, 8 clock pins over 60 ps; which 8 was not
  listed).

6. Weaknesses and what was not run
==================================

* Placement parasitics only. Run top-15's L read 1,064.3 ps in its clock
  stage and 999.0 ps at sign-off; the routed figure of the trials is not
  known. No global route, detailed route, final stage or sign-off was run
  on either trial, and nothing here is signed off.
* The H-tree's removal changes what the global route sees: clk's net is
  now a net of 8 long-wire buffers from the port. Whether the router gives
  the buffers' nets the clock layers (``clock_bottom_layer``), their routed
  delay and the global route stage's repair on them were not checked.
* Hold in this measure (the figures session, SS, FF and TT loaded) is
  worse than the stage's report in trial 2: -16.08 ps at SS at
  ``cfg_row[1]$_DFF_P_/SI`` with the test inputs free, -13.85 ps with them
  held (top-15 +4.64 ps, trial 1 -1.45 ps); the stage reported +6.01 ps.
  The cause was not looked for. It is a listed miss of trial 2.
* The window is not closed in this measure: ``in_*`` setup -41.9 ps at SS
  (stage). The window's budget at sign-off was not recomputed.
* The balance's target still rises after its first round (trial 1: 944.9
  to 1,021.5 ps; trial 2: 747.8 to 777.9 ps). Which sink rises and why
  was not found; the common-cell trim takes out only what every sink
  shares, and in trial 2 there was none (the port's net has two loads).
* Shift mode was timed in a scratch session on placement parasitics;
  capture mode was not timed. Shift hold at SS still misses (-26.67 ps at
  ``u_cdc.u_sync_request.stage1``), as it did in top-15 (-41.97 ps).
* The lanes' inner latency is lane-09's (418.0 ps at SS). The lane's SRAM
  tap trial (98.5 ps less at SS, not adopted) was not combined with these
  trials; with it the latest sink could become a top register group, so
  its gain to L cannot be added to trial 2's.
* The clk port was not moved. The tail store blocks the west edge's M4
  from 201.2 to 544.5 um and the west pins are on M4, so a port nearer the
  die's centre line needs a pin on M6 over the tail store (between the M6
  straps) or a change of the pin layers that "Barramundi-HPF integration
  datasheet" gives (section 2.1). In trial
  2's tree lane 3's mux copy gets its clock 289.3 ps after the port at SS,
  about 537 um away (0.54 ps/um); a port at y = 373 um would bring it
  about 170 um nearer, but the core mux's copy at (285.8, 118.0) um
  farther. Not estimated further, not run.
* The wrapper ``hpf_clkmux`` still names ``AO22x2_ASAP7_75t_R``; the stage
  swaps the master, so the synthesized netlist and the laid-out one differ
  in these ten cells' flavour (the same function).
* "Barramundi-HPF specification", section 4.6 (clock trees), still
  describes the builder's tree and runs top-06 to top-08's figures; it was
  not changed.
