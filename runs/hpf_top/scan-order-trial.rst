==========================================================================
Scan segments ordered by leaf clock buffer, trial on run top-15's stitch
==========================================================================

The specification caps the hold buffers at 10% of the standard-cell area
of each level ("Barramundi-HPF specification", section 6.4). Run top-15's
final database has 15.42%. The study "Hold buffers of the top: where they
go and what would cut them" (section 3) found that every one of the
top's hold cells on scan links sits on a link between flops on different
leaf clock buffers, and none on a link within one leaf, because the
stitch orders the chains by rows before the clock tree exists. Its cure
(b) orders the chains by leaf after the tree. This trial adds that order
to the clock stage and runs the stage on run top-15's stitched database.

Result: at the clock stage the links between leaves fall from 2,347 to 333
of 3,898, the hold cells on scan links from 1,736 to 52, and the stage
inserts 3,771 hold buffers where run top-15's inserted 5,187 (-1,416,
-27.3%). The hold-buffer share of the clock-stage database falls from
12.42% to 9.34%. The stage's own setup and hold figures are unchanged
(worst setup -178.09 ps, worst hold +6.03 ps against +6.02 ps). The links'
length falls by 27%, but the links over 10 um grow from 54 to 120. The
order is on for the top in branch ``wt-scanorder`` (``scan_leaf_order 1``
in ``flow/hpf_top/backend.tcl``). No stage after the clock stage was run,
so the final share is not known (section 5).

1. Inputs, code and runs
========================

* Input: run top-15's stitched database (``build/hpf_top/stitch.odb``),
  with run lane-09's abstract and timing views (``build/hpf_lane/abstract``)
  and lane-09's chain descriptions (``build/hpf_lane/scan_chains.txt``),
  which the top's stitch read.
* Baseline: run top-15's clock-stage output (``clock.odb``,
  ``clock_tree.odb``, the stage's reports and log), kept in the trial's
  build folder as ``build/top15/``. Top-15's stage ran at 8 threads in
  1,319 s.
* Branch ``wt-scanorder``. The trial ran the code of commit ``1395028``
  (the step is commit ``e540701``, the top's setting ``1395028``). The
  figures below were measured with ``flow/scan/leaf_order_figures.tcl`` of
  commit ``8a0cd07``, ``flow/common/clock_figures.tcl`` and
  ``scripts/hold_share.py``, each in its own OpenROAD session at 1 thread.
* Trial: one clock stage from the worktree root,
  ``FLOW_LEVEL=hpf_top FLOW_SDC=constraints/hpf_top.func.sdc
  FLOW_THREADS=1 openroad -no_init -exit -threads 1 flow/common/clock.tcl``:
  1,448 s, at most 1,755 MB resident. The step itself took 1.6 s. Its
  database, reports and log are in ``build/trial/``.
* Baseline at 1 thread: the same command with ``scan_leaf_order 0`` (the
  setting was 0 in the worktree while the session read
  ``flow/hpf_top/backend.tcl``, and was put back at once; it was never
  committed): 1,641 s, at most 1,737 MB. Its ``clock.odb`` is byte for byte
  run top-15's, and so are its log's repair figures and its slack report.
  The trial's ``clock_tree.odb`` is byte for byte run top-15's too, and its
  balance reports (``clock_balance.txt``, ``clock_balance_test.txt``) are
  the same. The two differ by the step alone, and the thread count does
  not change the stage's result.

2. The step
===========

``flow/scan/leaf_order.tcl``, called by ``flow/common/clock.tcl`` after the
tree is built and balanced (and after the test-input balance), before the
constraints are read again for the repair, when the level sets
``scan_leaf_order 1``. The setting is off unless set; the lane does not set
it.

* The walk. Each of the top's eight segments is walked on the database
  from the last lane's ``scan_out`` pin to the ``scan_out`` port, through
  buffers only (an inverter on a link stops the step, as would a fork or a
  dead end). A flop's leaf is the driver of its clock pin's net. The tree
  above a leaf is found by following each driver back: buffers and
  inverters on ``A``, clock gates on ``CLK``, clock muxes on ``A1`` (the
  functional clock), to a port net; ``clk`` and ``hclk`` hang from one
  common root.
* The order. The first flop (on the lane's ``scan_out``) and the last flop
  (a register of the core clock mux, which drives the ``scan_out`` port
  buffer) stay. The walk starts at the first flop's leaf, climbs to the
  tree node where the first and the last flop's clock paths part, visiting
  on the way every branch that hangs off the climb; it then visits the
  other branches of that node and every branch above it, and comes down to
  the last flop's leaf, visiting the branches that hang off the descent.
  A branch is visited depth first, the branches at one node nearest first
  (by the centroid of their flops from the last flop placed), and within a
  leaf the flops nearest first. A segment with L leaves so has L - 1 links
  between leaves.
* The rewiring. Each SI pin whose flop has a new predecessor moves onto
  the net of that predecessor's QN; the stitch's repair buffers on old
  links are removed when they drive nothing (17 in the trial). No other
  pin moves. Each segment keeps its flops, so the chains' lengths,
  polarities (every SDFH inverts through QN), clock domains and shift
  phase are the stitch's. The segments are walked again after the rewiring
  and must give the order placed.
* The descriptions. The step writes the chain descriptions of the new
  order in the stitch's line format, and the stitch's own order as found
  on the database; after the stage saves ``clock.odb`` they become
  ``build/hpf_top/scan_chains.txt`` and ``scan_chains.stitch.txt``. So
  ``make chains-top`` (``mk/scanchk.mk``) compares the routed chains with
  the order that the netlist has, and the flush reads the description that
  ``make chains-top`` writes from it. The report is
  ``build/hpf_top/reports/scan_order.txt``.
* Tests: ``tests/test_leaf_order.py`` (in ``make test-scanchk`` and
  ``test-scripts-scan``) on ``tests/cases/leaf_order_mini.v``, one segment
  of eight flops on four leaves under two branches: the order that the
  walk must give, the stale link buffer removed, the chain walk of
  ``flow/scan/chains.tcl`` passing against the new description and failing
  against the stitch's; and ``tests/cases/leaf_order_inverted.v``, an
  inverter on a link, which stops the step. The three tests pass
  (1.5 s); ``tests/test_scan_chains.py`` passes too (7 tests).

Chain structure on the trial's ``clock.odb``: ``make chains-top
CHAINS_TOP_DB=build/trial/clock.odb CHAINS_TOP_STITCH=build/trial/scan_chains.txt
CHAINS_TOP_BLOCK=build/hpf_lane/scan_chains.txt
CHAINS_TOP_OUT=build/trial/scan_chains.clock_walk.txt
SCANCHK_DIR=build/trial/scanchk CHAINS_JOBS=1`` (1.1 s) walked the
eight chains from ``scan_in`` to ``scan_out`` through the four lanes, all
the same as the step's description (lengths 5,412 to 5,416, top-15's
polarities, 3,906 own flops on ``shift_clk4``, the four lane reset
registers off the chains, 22 flops resized since the step). The same walk
against the stitch's order (``scan_chains.stitch.txt``) fails at cell 1 of
chain 0, as it should. The chain lines and block lines of the new
description equal top-15's, and each segment has top-15's flops and ends.

3. Figures
==========

The step's own report, on the balanced tree before the repair (trial):

========  =====  ======  =======================  =====================
Segment   Flops  Leaves  Links between leaves     Link length (um),
                         (stitch, by leaf)        stitch, by leaf
========  =====  ======  =======================  =====================
0         489    37      331, 36                  1,981.2, 1,349.0
1         488    50      329, 49                  1,972.1, 1,157.5
2         488    39      309, 38                  1,761.2, 1,304.9
3         488    32      254, 31                  2,592.5, 1,528.4
4         488    69      314, 68                  1,800.8, 1,644.4
5         488    39      364, 38                  1,856.9, 1,063.1
6         488    43      267, 42                  1,955.6, 2,221.3
7         489    32      179, 31                  2,019.4, 1,397.4
all       3,906  341     2,347, 333               15,939.6, 11,665.9
========  =====  ======  =======================  =====================

There the nets that hold the SI pins have 52,469.1 um of half-perimeter in
the stitch's order and 50,805.9 um in the new one (-3.2%). Link length is
the Manhattan distance from the QN pin to the next SI pin.

The clock-stage databases. "Stage" figures are the stage's log and its
``clock_slack.txt``; the others are ``leaf_order_figures.tcl``,
``scripts/hold_share.py`` and ``clock_figures.tcl`` on each database
(placement parasitics estimated again):

=============================================  ================  ================
Figure                                         top-15            trial
=============================================  ================  ================
hold buffers inserted (stage)                  5,187             3,771
hold-failing endpoints before the repair,      1,935;            946;
hold TNS (stage)                               -53,844.9 ps      -47,249.2 ps
worst setup, setup TNS (stage)                 -178.09 ps,       -178.09 ps,
                                               -42,473.16 ps     -42,382.45 ps
worst hold (stage)                             +6.02 ps          +6.03 ps
slew repair after the hold repair (stage)      29 buffers on 9   52 buffers on
                                               nets              18 nets
instances                                      39,434            38,021
hold-buffer share (``hold_share.py``)          12.42%            9.34%
links between leaves, of 3,898                 2,347             333
hold cells on scan links (between a QN net     1,736             52
and the next SI pin)
hold cells on links within one leaf            0                 0
link length                                    15,764.0 um       11,412.1 um
links over 10 um; over 20 um                   54; 25            120; 46
longest link                                   405.2 um          329.4 um
half-perimeter of the nets that hold the SI    45,448.0 um       47,670.4 um
pins
=============================================  ================  ================

Hold cells by class (``leaf_order_figures.tcl``): a cell fed from an
``in_*`` port through buffers is an ``in_*`` cell; otherwise a cell whose
buffers end at any SI pin is a scan cell; any other counts at its first end
pin by name. This rule is not the study's (which counts every cell at its
first end pin), so the classes differ from the study's table.

=====================================  ========  ========
Class                                  top-15    trial
=====================================  ========  ========
``in_*`` port paths                    2,570     2,570
scan SI                                1,736     52
scan SI cells also ending at other     429       6
pins
register D                             409       459
lane pins                              55        62
logic inputs                           417       628
total (without the line above)         5,187     3,771
=====================================  ========  ========

Links between leaves by where the two clock paths part (the larger number
of clock-tree cells below the last cell that both share; 1 means two
leaves on one net), with the hold cells on them:

===========================  ==================  ==================
Cells below the split        top-15              trial
===========================  ==================  ==================
1                            358 links, 32       138 links, 5
2                            312, 0              73, 0
3 to 5                       539, 82             69, 6
6 to 10                      578, 515            27, 12
11 to 20                     426, 791            14, 17
21 or more                   134, 316            12, 12
===========================  ==================  ==================

Timing on the estimate again (``leaf_order_figures.tcl`` with
``FIGURES_SDC``, and ``clock_figures.tcl``):

=============================================  ================  ================
Figure                                         top-15            trial
=============================================  ================  ================
func, test inputs held: worst setup at SS      -195.46 ps        -201.34 ps
                                               (``port_beat      (``port_beat
                                               [115]`` D)        [202]`` D)
func, test inputs held: setup TNS              -44,584.7 ps      -44,498.5 ps
func, test inputs free: worst hold             +1.11 ps          +1.23 ps
func: hold-failing endpoints                   0                 0
func: SI pins timed; under the 6 ps margin     3,882; 83         3,900; 7
shift: worst hold; hold-failing endpoints      -41.97 ps; 2      -43.86 ps; 3
shift: SI pins timed; worst SI hold; under     2,267; +4.64 ps;  2,405; +5.43 ps;
the 6 ps margin                                11                2
registers' clock arrival at SS, highest        1,088.9 ps        1,098.2 ps
SRAM advance at FF                             47.6 to 68.0 ps   47.1 to 67.4 ps
=============================================  ================  ================

4. Reading
==========

* The order does what it was made for. 333 links between leaves are left,
  the number of leaves less one in each segment (341 - 8): no segment's
  first and last flop share a leaf, so the walk reaches the least that
  fixed ends allow. The 333 links mostly part low in the tree: 211 of them
  on leaves one or two cells below the split, against 670 of top-15's
  2,347.
* The hold repair met 989 fewer failing endpoints and inserted 1,416 fewer
  cells. The scan links lost 1,684 cells (1,736 to 52), as the study's
  estimate (b) expects of the clock stage's 1,736. The register D, lane
  pin and logic classes gained 268. Of top-15's 1,736 link cells, 429 also
  fed other pins; the likely reading is that these shared cells held
  functional paths from the same QN nets, which now get cells of their
  own. This was not traced path by path.
* The clock-stage share falls from 12.42% to 9.34%. Run top-15 went from
  12.42% here to 15.42% at its final database, with 1,715 cells from the
  global route stage, 644 of them on scan links (2,283 at the final
  database against 1,639 at the clock stage, by the study's class rule).
  The trial did not run the global route, so how many of those would come
  back is not known. The study's estimate for (b) at the final database is
  2,088 to 2,420 cells.
* Wire. The links are 27% shorter in all, but a jump between branches can
  be long: 120 links are over 10 um (54 before) and 46 over 20 um (25). The
  stitch's order had long links of its own, at band ends (longest
  405.2 um). The stage's slew repair after the hold repair fixed 18 nets
  where top-15's fixed 9, likely those long links; this was not checked
  net by net. The half-perimeter of the SI nets falls 3.2% at the step but
  reads 4.9% higher on the saved database: there top-15's SI pins sit on
  the short nets of their 1,736 hold cells, the trial's on the QN nets.
* Timing. The stage's own figures do not move. On the estimate again the
  worst functional setup (an ``in_*`` port register, the input window,
  which the order does not touch) reads 5.9 ps worse and the setup TNS
  86 ps better. The latest register's clock at SS is 9.3 ps later. The
  step changed no clock net; the likely cause is the stage's detailed
  placement, which moves cells otherwise after a different repair. This
  was not traced. Hold is met in func on this measure. In shift the SI
  pins all have positive slack. The 2 and 3 failing shift endpoints are
  not SI pins; the global route's shift pass is the stage that repairs
  shift hold.

5. Weaknesses, misses and what was not run
==========================================

* Only the clock stage was run. No global route with its mode passes, no
  detailed route, ECO, final stage or sign-off, so the final hold-buffer
  share, the routed scan wires and sign-off's timing of the new links are
  not known. The flush simulation was not run: it needs the final
  netlists and the description that ``make chains-top`` writes from the
  final database.
* The long links (120 over 10 um, the longest 329.4 um, from
  ``u_ingress.port_beat[297]`` to ``u_ahb.wdata_q[6]``) are left to the
  stage's repairs. The walk weighs nearness in the tree only. Between
  branches it picks the nearest centroid, not the nearest flop, and a
  leaf's flops start near the previous flop but end anywhere. An order
  that also bounds link length was not tried.
* Nearness in the tree is counted in tree levels, not in clock delay below
  the split, which sets the pessimism. The 52 cells left sit on links that
  part higher in the tree.
* A flop's leaf is read after the balance and before the stage's detailed
  placement. A later change of the tree (a second balance at the global
  route, off at the top) would change leaves without a new order.
* Shift mode was timed on placement parasitics only, and capture mode not
  at all. In shift, 2,267 and 2,405 of the 3,906 SI pins were timed for
  hold on the two databases; why the others were not timed was not
  looked into.
* The 268 cells gained by the other classes are read as cells that
  top-15's link cells used to share. This was not checked path by path.
* The clock stage now writes ``build/hpf_top/scan_chains.txt``, which the
  stitch also writes. A run of the stitch alone leaves a description of
  the stitch's order beside a clock database of the leaf order until the
  clock stage runs again (make runs it, since its inputs change).
* ``flow/common/clock.tcl`` and the clock stages' input lists in the
  ``Makefile`` changed, so the next ``make lane`` runs the lane's clock
  stage and every lane stage after it again, with the step off.
* The tests cover one segment without placement (every distance zero),
  without blocks and without a lockup latch. The lane's lockup latches and
  a segment whose first and last flop share a leaf are not tested. The
  top's blocks are covered by the trial only.
