==========================================================================
SRAM clock taps in place of the lead chains, trial on run lane-09's stitch
==========================================================================

The lane's clock stage gives each SRAM its clock lead by delay chains on
the register branches: the balance holds every register branch
``clock_balance_sram_lead_ps`` (170 ps at SS) behind the SRAM clock pins,
and the SRAM trim then delays each SRAM that leads by more than the keep
figure (43 ps at FF). The chains raise the lane's inner latency, the mean
clock arrival of its registers from the ``clk`` port, which the top's tree
must allow for. This trial takes the other way of the kit notes of
sign-off (``signoff help closing``, asap7): the SRAM clock pins leave the
clock net before the tree builder and are hung on the register tree after
it. The question is how far the inner latency falls, and whether the SRAM
clock advance of the Barramundi-HPF specification (section 6.3: each SRAM
clock pin at least 40 ps at FF before the earliest register that drives
its inputs; review row DR-10) and the stage's timing still hold.

Result: the inner latency falls from 485.4 ps to 386.9 ps at SS (-98.5 ps)
and from 296.0 ps to 244.0 ps at FF, every SRAM keeps at least 40.6 ps of
advance at FF, the stage ends at -23.7 ps of setup (lane-09: -50.7 ps) and
+6.0 ps of hold with 6,825 hold buffers (9,126), and the balance's chains
fall from 348 cells to 15. The way is not adopted by this trial: it is off
by default (``clock_sram_lead chains`` in ``flow/hpf_lane/backend.tcl``),
and no stage after the clock stage, and no sign-off, has been run on it
(section 5).

1. Inputs, code and runs
========================

* Input: run lane-09's stitched database, ``build/hpf_lane/stitch.odb``.
* Baseline: run lane-09's clock-stage output (``lane09_clock.odb`` in the
  trial's build folder, a copy of lane-09's ``clock.odb``) and its reports
  ``clock_balance.txt``, ``clock_sram_trim.txt``,
  ``sram_clock_advance.txt`` and ``clock_slack.txt``.
* Branch ``wt-tap``. Trial 1 ran the code of commit ``d1a6273``, trial 2
  that of commit ``fb958d4``; the figures below were measured with
  ``flow/common/clock_figures.tcl`` of commit ``af76fd4``.
* Each trial is one clock stage (``flow/common/clock.tcl``) from the
  worktree root with the functional constraints, ``FLOW_THREADS=3`` (the
  stage otherwise sets 8 threads) and ``FLOW_SRAM_LEAD=taps``: trial 1 took
  1,095 s, trial 2 925 s. Lane-09's stage took 784 s at 8 threads. The
  trials' databases are ``trial1/clock.odb`` and ``trial2/clock.odb`` in
  the build folder, with their reports and logs beside them.

2. The tap way
==============

``clock_sram_lead`` is a level setting with two values (``clock.tcl``,
``clock_balance.tcl``, section SRAM clock taps):

``chains``
   The present way, unchanged and the default.

``taps``
   Before ``clock_tree_synthesis`` each SRAM clock pin is taken off its net
   (``clock_balance::sram_detach``), so the tree builder builds the register
   tree alone. The balance then runs with no SRAM lead and no SRAM sink.
   After it, ``clock_balance::sram_taps`` joins each SRAM clock pin to a
   tree net below its own net (all 18 SRAMs were on ``clk``), reached
   through buffers alone, so that no SRAM moves behind a clock gate. The
   net is chosen by the arrival at FF at its driver's output: no later than
   the SRAM's earliest driving register less 50 ps
   (``clock_sram_tap_advance_ps``), and within a window of 20 ps before
   that the net whose driver is nearest to the SRAM's clock pin. Every
   SRAM gets tap buffers (``BUFx8_ASAP7_75t_L``), the last at its clock
   pin: an SRAM clock pin is 25 fF in its Liberty view, 46 times an LVT
   ``DFFHQNx1`` clock pin, and joined directly to a tree net it would slow
   that net's driver and every register on it (``clock_sram_tap_direct_um``
   0). After the joins the parasitics are estimated and each SRAM's advance
   measured; an SRAM under the keep figure (43 ps) is joined again with its
   target earlier by its shortfall, up to three rounds. The existing SRAM
   trim then brings each SRAM that leads by more back to the keep figure.

Trial 1 put one tap buffer at each SRAM clock pin. Trial 2 puts one more
tap buffer for each 50 um of wire from the tree driver, evenly spaced
(``clock_sram_tap_segment_um``), since trial 1's wires of up to 136 um read
up to 133.9 ps of slew at SS at the tap buffers' inputs. The method of the
task was followed otherwise, with two changes that the code showed: tap
buffers at every SRAM (the 25 fF pin), and segments on long taps.

3. Figures
==========

Measured by ``flow/common/clock_figures.tcl`` on each database: SS and FF
loaded, the functional constraints read with the tree built, clocks
propagated, ``set_flow_rc``, ``estimate_parasitics -placement``, ``scan_en``
free as the stage frees it. The lines marked "stage report" are the
stage's own ``clock_slack.txt`` and ``sram_clock_advance.txt`` and the
hold repair's count in its log.

=============================================  ===========  ===========  ===========
Figure                                         lane-09      trial 1      trial 2
=============================================  ===========  ===========  ===========
registers' mean clock arrival at SS (inner     485.4 ps     390.8 ps     386.9 ps
latency)
registers' mean clock arrival at FF            296.0 ps     247.4 ps     244.0 ps
registers at SS, lowest to highest             433.6 to     330.9 to     344.5 to
                                               529.0 ps     430.2 ps     430.1 ps
registers at SS, 5% to 95%                     454.2 to     362.3 to     363.2 to
                                               522.9 ps     425.3 ps     413.5 ps
registers at FF, lowest to highest             267.2 to     209.7 to     218.6 to
                                               321.3 ps     273.5 ps     271.6 ps
SRAM advance at FF (this measure)              33.9 to      41.8 to      40.6 to
                                               51.9 ps      50.5 ps      50.3 ps
SRAMs under 40 ps (this measure)               2            0            0
SRAM advance at FF (stage report, before       43.3 to      43.1 to      43.1 to
the repair)                                    50.9 ps      49.7 ps      51.3 ps
worst setup at SS (stage report)               -50.73 ps    -33.61 ps    -23.73 ps
setup TNS (stage report)                       -145.55 ps   -50.34 ps    -29.31 ps
worst hold (stage report)                      +6.00 ps     +6.00 ps     +6.00 ps
worst setup at SS (this measure)               -48.01 ps    -31.82 ps    -18.84 ps
worst hold at SS (this measure)                +3.05 ps     -5.81 ps     -7.14 ps
worst hold at FF (this measure)                -9.21 ps     -12.14 ps    -16.36 ps
hold buffers                                   9,126        7,228        6,825
balance chain cells (``clkbal_N``)             348          15           15
SRAM trim cells                                37           28           26
SRAM tap buffers                               0            18           40
tree builder's delay buffers (``delaybuf``)    80           46           46
instances                                      69,649       67,385       67,005
clock slew at SS on the SRAMs' clock paths,    23.7 ps      133.9 ps     88.6 ps
above the SRAM pin (tap and trim cell inputs,
tree cell above)
clock slew at SS at the SRAM clock pins        54.8 ps      54.7 ps      54.6 ps
=============================================  ===========  ===========  ===========

The worst setup endpoint is ``u_window.u_cur_gate.u_icg/ENA`` in all three.
Before the setup repair it was -151.1 ps in trial 1 (350 failing
endpoints) and -125.1 ps in trial 2 (348), from the stages' logs; lane-09's
log was not at hand.

SRAM advance at FF by SRAM (this measure), in ps:

=====================  =======  =======  =======
SRAM                   lane-09  trial 1  trial 2
=====================  =======  =======  =======
bank 0                 47.7     41.8     49.1
bank 1                 47.6     44.4     42.7
bank 2                 46.2     43.6     40.6
bank 3                 44.8     43.3     46.2
bank 4                 43.3     42.9     50.2
bank 5                 43.0     42.0     44.8
bank 6                 49.3     43.8     44.6
bank 7                 50.6     42.2     42.2
bank 8                 46.8     47.6     44.6
bank 9                 50.6     48.3     49.4
bank 10                51.9     46.5     46.3
bank 11                47.9     50.5     47.8
bank 12                44.9     46.7     42.9
bank 13                33.9     43.7     44.5
bank 14                37.1     43.1     48.6
bank 15                43.7     45.1     47.6
segment buffer SRAM 0  50.0     46.8     46.3
segment buffer SRAM 1  49.8     47.7     50.3
=====================  =======  =======  =======

4. Reading
==========

* The inner latency falls by 98.5 ps at SS. The tree builder's tree without
  the SRAMs has its registers at 278.4 to 399.7 ps at SS before the
  balance, and the balance (no lead) adds 15 cells on the early branches
  (trial 2's ``clock_balance.txt``: 329.3 to 396.6 ps after it, mean
  368.6 ps); the taps and the stage's repairs then bring the mean to
  386.9 ps.
* The stage's timing holds and improves: setup -23.7 ps against -50.7 ps,
  setup TNS -29.3 ps against -145.6 ps, hold at the margin, and 2,301 fewer
  hold buffers (-25%).
* The two measures differ. The stage reports its slack after its detailed
  placement without a new parasitic estimate; estimated again, lane-09's
  database reads -9.2 ps of hold at FF (at ``bank_word[926]`` SI) and
  trial 2's -16.4 ps (``bank_word[216]`` SI), with -7.1 ps at SS at
  ``bank_word[2]`` D (lane-09: +3.1 ps). Trial 2 therefore reads 7.2 ps
  worse in hold at FF and 10.2 ps worse at SS on this measure. The same
  re-estimate puts lane-09's banks 13 and 14 at 33.9 and 37.1 ps of
  advance, under the 40 ps of the specification, where the stage read 45.6
  and 45.7 ps; lane-09's global route found them short as well (26.9 and
  30.9 ps, ``flow/hpf_lane/backend.tcl``, ``route_sram_untrim_ps``). Both
  trials keep every SRAM at 40.6 ps or more on it.
* The tap buffers' inputs in trial 2 read up to 53.1 ps of slew at SS
  (``clktap_sram_7_1``, on the trunk net ``net11656``). The 88.6 ps of the
  table is the trunk's other load, a tree cell: 82.8 ps in trial 1, where
  no tap hangs on that net, so the tap adds 5.8 ps there.

5. Weaknesses, misses and what was not run
==========================================

* Only the clock stage was run. The global route, the routed database, the
  ECO and sign-off were not run on either trial, and the lane's views were
  not written, so the top's latency and flat timing were not measured.
* Clock slew at TT, where sign-off's 60 ps limit stands, was not measured:
  the stage loads SS and FF only. Trial 2's SS figures (53.1 ps at tap
  buffer inputs, 88.6 ps on the trunk ``net11656``) are not a pass. The
  trunk's 82.8 ps is the tree's own, but a tap adds load to it.
* The taps are long: trial 2 joins banks 14 and 15 to nets 191.9 and
  205.3 um away through four and five tap buffers, since only nets high in
  the tree are early enough and the window prefers the nearest of them.
  The 40 tap buffers' wires load the upper tree nets after the balance,
  which measured the tree without them; the registers' spread at SS is
  85.6 ps in trial 2 against 95.4 ps in lane-09 all the same.
* The choice counts each tap buffer with its wire at 25 ps at FF. In
  trial 2's first round the advances came out from 22.6 ps under to
  10.5 ps over the advance aimed at (``clock_sram_taps.txt``). The segment
  buffer's two SRAMs, 37.0 and 37.7 ps, were joined again in round 2 to
  the same net, since the target moved by the shortfall left that net the
  nearest in the window, and round 3 mended them. An estimate corrected
  by each SRAM's measured error would converge sooner.
* The trim ran on placement estimates before legalization, as in lane-09;
  after the stage's detailed placement the advance reads 40.6 ps at bank 2
  (trial 2), 0.6 ps above the specification.
* The second balance at the global route (``clock_balance_at_global_route``,
  off in the lane) would count the SRAMs with the lead of the chains; it
  was not adapted to taps.
