==========================================================================
Top hold in shift and capture: causes and a repair step, trial on top-12
==========================================================================

Run top-12's top global route database (``global_route.odb``) missed hold
in the test modes. This record lists the misses by cause, gives the flow
change made for them (``flow/common/mode_hold.tcl``, run by the top's
global route stage in the ``Makefile``) and the figures of one trial of
that change on a copy of the database. No global route stage, detailed
route or sign-off was run.

Every figure comes from a timing session on the database named, at
2 threads: the database, the SS and FF views with the lane views of run
lane-07, the constraints of the mode named
(``constraints/hpf_top.{func,shift,capture}.sdc``), propagated clocks and
global-route parasitics. "top-12" is run top-12's ``global_route.odb``; "trial" is the copy
after the three passes of the new step (commit "Global route stage of the
top: hold repair passes ..."), each pass run alone on the copy. Hold
misses are all endpoints under 0 ps; functional setup is at SS with
``scan_en`` and ``test_mode`` held at 0, and functional hold at FF with
the constraints' case analysis, except where the free ports are named.

1. Hold misses on top-12
========================

Endpoints under 0 ps and the worst slack, by mode and corner.

=======  ======  =========  ===========
Mode     Corner  Endpoints  Worst
=======  ======  =========  ===========
shift    SS      16         -63.2 ps
shift    FF      102        -31.8 ps
capture  SS      18         -107.9 ps
capture  FF      118        -31.8 ps
func     SS      16         -6.9 ps
func     FF      119        -19.5 ps
=======  ======  =========  ===========

With the free ports (``scan_en``, ``test_mode``, ``test_clk``) unset, as
the stage's hold repair times them, func has 126 endpoints under 0 at FF.

The misses fall in three groups.

A. Crossings between the core and AHB trees
   Launch and capture registers on different clock muxes:
   ``clone_1_u_clkmux_core.u_mux`` (a copy of the core mux made by the
   tree builder) and ``u_clkmux_ahb.u_mux``.

B. Paths inside the core tree
   Launch and capture registers both below ``u_clkmux_core.u_mux``:
   ``u_tailstore.s2_seq`` to ``beat_seq`` on D, and chain links between
   clk registers on SI. All 119 functional misses at FF are of this group,
   and 118 of their endpoints are among the capture misses at FF.

C. Scan checks that the mode does not use
   D of a scan flop in shift mode, SI of a scan flop in capture mode
   (section 3). They are counted in group A or B by their clocks as well.

==================  =======  ======  =========  ==========
Group               Mode     Corner  Endpoints  Worst
==================  =======  ======  =========  ==========
A, on D             shift    SS      1          -63.2 ps
A, on D and SI      shift    FF      3          -31.8 ps
A, on D             capture  SS      1          -63.2 ps
A, on SI            capture  SS      1          -107.9 ps
A, on D             capture  FF      2          -31.8 ps
A, on SI            capture  FF      2          -18.7 ps
B, on D             shift    SS      12         -6.9 ps
B, on SI            shift    SS      3          -3.7 ps
B, on D             shift    FF      30         -19.5 ps
B, on SI            shift    FF      69         -17.3 ps
B, on D             capture  SS      12         -6.9 ps
B, on SI            capture  SS      4          -3.7 ps
B, on D             capture  FF      41         -19.5 ps
B, on SI            capture  FF      73         -17.3 ps
==================  =======  ======  =========  ==========

The group A paths, with the clock latencies of each check (launch
latency early, capture latency late, derates included) and the
reconvergence pessimism removed:

.. list-table::
   :header-rows: 1
   :widths: 40 10 8 10 10 10 10

   * - Path
     - Mode
     - Corner
     - Launch
     - Capture
     - Removed
     - Slack
   * - ``u_cdc.core_busy_q`` to ``u_cdc.u_sync_core_busy.stage1/D``
     - both
     - SS
     - 822.3 ps
     - 1,215.4 ps
     - 203.3 ps
     - -63.2 ps
   * - ``u_cdc.core_busy_q`` to ``command_enable/SI``
     - capture
     - SS
     - 822.3 ps
     - 1,221.9 ps
     - 203.3 ps
     - -107.9 ps
   * - ``u_cdc.core_busy_q`` to ``command_enable/SI``
     - capture
     - FF
     - 588.5 ps
     - 841.8 ps
     - 203.3 ps
     - -6.9 ps
   * - ``u_cdc.ahb_reset_q`` to ``u_cdc.u_sync_ahb_reset.stage1/D``
     - both
     - FF
     - 576.4 ps
     - 849.2 ps
     - 203.3 ps
     - -31.8 ps
   * - ``u_cdc.request`` to ``u_cdc.u_sync_request.stage1/D``
     - both
     - FF
     - 574.9 ps
     - 848.4 ps
     - 203.3 ps
     - -23.1 ps
   * - ``u_ahb.wdata_q[3]`` to ``u_cdc.ahb_reset_c/SI``
     - both
     - FF
     - 573.3 ps
     - 847.8 ps
     - 203.3 ps
     - -18.7 ps

"Both" is shift and capture, with the same figures. The first line's
launch register is on the core copy and its capture register on the AHB
tree; the fourth to sixth lines run the other way.

2. Causes and the fix chosen for each group
===========================================

Group A: skew between the two trees in the test modes
-----------------------------------------------------

In shift and capture the core and AHB registers are both clocked by
``shift_clk4``, each through its own mux and tree ("Barramundi-HPF
specification", section 5.1). The functional constraints make hold
between ``clk`` and ``hclk`` false, since the two clocks are asynchronous,
so neither the clock stage's nor the global route stage's hold repair ever
timed these crossings.

The skew changes sign between the corners. Taken out of the derates, the
AHB mux's leg from ``u_testclk.u_phase4/Y`` (17 BUFx2 cells of the test
input balance, three placement and repair buffers) is 655.7 ps at SS and
346.6 ps at FF, 1.89 times; the core copy's leg (long wires, the
buffers ``wire15019`` to ``wire15021`` and ``wire20147`` to
``wire20150``, BUFx2 to BUFx16f, and three BUFx2 cells of the balance) is
393.2 ps at SS and 243.8 ps at FF, 1.61 times. A balance of the two test
inputs at one weighting of SS and FF therefore leaves the AHB tree late
at SS or the core copy late at FF; in top-12 it left both. A tree balance
was not tried for that reason.

Fix: a hold repair pass in each test mode on the global route database.
The synchronizer first stages (``stage1``) are plain flops, left out of
the chains ("Barramundi-HPF specification", section 5), so their D paths are sampled in
shift and capture alike, and their setup in the functional mode is the
crossing's bound of 909 ps (``set_max_delay``), with more than 600 ps of
slack after the repair (section 4). The chain links ``core_busy_q`` to
``command_enable/SI`` and ``wdata_q[3]`` to ``ahb_reset_c/SI`` are the
shift paths of those chains.

Group B: the functional repair's slack moves after it
-----------------------------------------------------

The global route stage's hold repair ended at +6.0 ps at FF (top-12's
stage log) on the parasitics of the open incremental route; after the
detailed placement and the end of the incremental route the saved
database missed functional hold by 19.5 ps at FF (stage report and the
table above). The test modes see the same paths because the tree below
``u_clkmux_core.u_mux`` is common to both modes.

Fix: a functional hold repair pass on the saved database, first, with
the free ports unset as in the stage's repair.

Group C: scan checks the mode does not use
------------------------------------------

The kit's scan flop Liberty was read in three of its files: cell
SDFHx1_ASAP7_75t_L in ``asap7sc7p5t_SEQ_LVT_FF_nldm_220123.lib`` (every
pin), cells SDFHx1 to SDFHx4_ASAP7_75t_R in
``asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib`` and cells SDFHx1 to
SDFHx4_ASAP7_75t_SL in ``asap7sc7p5t_SEQ_SLVT_TT_nldm_220123.lib`` (the
D and SI hold checks and ``next_state``). In every one of these cells:

* D carries three ``hold_rising`` checks: ``when "(!SE * SI)"``,
  ``when "(!SE * !SI)"`` and one with no condition.
* SI carries three: ``when "(D * SE)"``, ``when "(!D * SE)"`` and one
  with no condition.
* The flop's ``next_state`` is ``(!D * !SE) + (!D * !SI) + (SE * !SI)``.

So the checks are conditioned on SE, but each pin also has an
unconditioned check, which case analysis on ``scan_en`` does not remove
(``report_edges`` in shift mode shows the two D checks "Disabled by
constant" and the unconditioned one enabled). With SE at 1 the flop
takes SI alone, with SE at 0 D alone; ``tests/formal/scan_si.sby`` proves
both for every SDFH master of the flow's flavours.

* D in shift mode: not a path of the mode. The shift pass makes hold to
  the D pins of the 3,846 scan flops whose SE the timer holds at 1 false
  in its own session, so that it adds no cell for them. The same paths
  are timed on D by the functional and capture passes. The constraints
  files are not changed.
* SI in capture mode: not a path of the mode, but kept in the capture
  pass, because shift mode does not time the chain links of gated
  registers (section 3). The capture check has the shift check's clock
  paths and data path, and the unconditioned check's values are the
  larger of the two conditioned on SE (``command_enable`` at SS and FF),
  so it is the only timing of those links.

One false path is made, in the shift pass's session only, and it has the
proof above. No exception was added to a constraints file.

3. Findings outside the misses
==============================

* One session holds one set of constraints. ``read_sdc -mode shift`` on a
  session with the functional constraints did not make a second mode
  (``get_modes`` empty): the shift file's commands went into the
  functional constraints and stopped with "in_fin already has an input
  delay with a reference pin, which OpenSTA can't replace or unset", and
  the worst hold slack then read INF. Each pass therefore has its own
  OpenROAD session.
* Shift mode times no hold path to or from the 1,418 scan flops behind
  clock gates (ICG cells): their SI and D pins have no hold slack (INF) in
  shift mode, nor have the SI pins of the 166 ungated flops whose chain
  link starts at a gated flop (1,584 SI and 1,730 D pins of 3,846 scan
  flops in all). The timer finds no setup path to ``command_enable/SI``
  in shift either, and ``report_checks -unconstrained`` reports
  ``core_busy_q`` to ``command_enable/SI`` as unconstrained, though the
  clock at its CLK pin is ``shift_clk4`` and no exception names it.
  Capture mode times every scan flop's SI and D. The cause in the timer
  was not found. The shift-mode figures of this record therefore leave
  out those chain links; the capture pass covers their hold.
* ``sta::find_logic_constants`` after the constraints were read left SE
  of ``command_enable`` unknown where the timer had held it at 1, and the
  capture-like SI check appeared in shift mode. The shift pass reads the
  timer's values without calling it.
* ``wire20147`` to ``wire20150`` on the core copy's test leg are not in
  top-12's ``clock.odb``: the global route stage's ``repair_design``
  added them after the test input balance, as the clock stage's repair
  did to the phase nets in run top-11. Their delay, 156.9 ps early at SS,
  is part of the leg above; what the leg was before them was not
  measured.
* The test clock path from ``test_clk`` to ``u_testclk.u_phase4/Y`` has
  the same arrivals in the SS and the FF reports (8,176.0 ps early,
  8,379.3 ps late in the period of the check); the removed reconvergence
  pessimism, 203.3 ps, is exactly their difference. Not examined further.

4. Trial of the step on a copy of top-12
========================================

The step's three passes were run on a copy of top-12's
``global_route.odb`` in the build folder, each with the step's script
alone (thread count held at 2), in the stage's order: func, shift,
capture. Each pass's own report (before its repair and after its
legalization and incremental route, in its session):

=======  ===================  ===================  =====  ====================
Pass     Before, SS / FF      After, SS / FF       Cells  Functional setup SS
=======  ===================  ===================  =====  ====================
func     16, -6.9 ps /        0 /                  325    -178.7 ps before,
         126, -19.5 ps        6, -2.6 ps                  -189.4 ps after
shift    1, -63.2 ps /        0 / 0                18
         3, -31.8 ps
capture  1, -108.0 ps /       0 / 0                19
         1, -7.0 ps
=======  ===================  ===================  =====  ====================

Endpoints under 0 ps and the worst slack; func with the free ports
unset, shift without its D pins.

Every mode measured on the trial database afterwards, in separate
sessions, with each mode's constraints as they stand:

=======  ======  ===============  ==================  ===========================
Mode     Corner  top-12           trial               trial's least hold slack
=======  ======  ===============  ==================  ===========================
shift    SS      16, -63.2 ps     0                   +7.6 ps
shift    FF      102, -31.8 ps    0                   +5.7 ps
capture  SS      18, -107.9 ps    0                   +7.5 ps
capture  FF      118, -31.8 ps    0                   +5.7 ps
func     SS      16, -6.9 ps      0                   +7.5 ps
func     FF      119, -19.5 ps    3, -1.6 ps          -1.6 ps
=======  ======  ===============  ==================  ===========================

The three functional misses left at FF are ``in_data[102]``,
``in_data[173]`` and ``in_data[14]`` to ``u_ingress.port_beat`` (-1.6,
-1.1 and -1.0 ps). They missed in top-12 too (-1.6, -1.0 and -1.0 ps);
the repair, which does not cross failing setup paths, left them.

Setup in the test modes is unchanged: worst +519.5 ps at SS
(``u_lane3/cand_valid`` to ``lane_cand_ready[3]``) and +916.0 ps at FF
(``u_lane3/seg_ready`` to ``u_dispatch.ready_q[3]``) in shift and in
capture, in top-12 and in the trial.

Functional setup at SS (``flow/common/case_timing.tcl`` on each
database): worst -178.7 ps in top-12 and -188.2 ps in the trial, both at
``in_data[10]`` to ``u_ingress.port_beat[10]``; setup TNS -38,694.5 ps and
-40,163.7 ps. On that path no cell was added: the data arrival grew by
5.6 ps and the capture clock came 3.7 ps earlier. The other ``in_`` ports'
paths lost up to 14.7 ps. The crossings of group A lost 67.5 to 130.3 ps
against the 909 ps bound and keep 619.9 ps or more.

Cells added: 362 BUFx2_ASAP7_75t_R, 26.39 um2, 0.84% of the 3,149.4 um2
of top-12's 23,558 standard cells (lanes, SRAMs, taps and fill left
out); no cell was removed or resized.

Earlier versions of the step, on the same copy, not kept:

* Shift, capture and func in that order, with the stage's repair
  (``repair_hold_capped``, which crosses failing setup paths) and SI in
  capture made false as well: 165, 141 and 72 cells; the functional pass
  took functional setup at SS from -189.4 to -202.1 ps, and the capture
  pass did not repair the miss into ``command_enable/SI`` (-107.9 ps).
* The functional pass at a 0 ps margin: 132, 91 and 117 cells, 19
  functional endpoints under 0 at FF after the pass (-4.0 ps) and
  functional setup at SS -185.5 ps after it; the test passes then
  repaired more.

The step's input checks were seen to fail: ``HOLD_MODE`` unset, ``HOLD_MODE``
set to an unknown mode, a missing database, and the shift pass run with
the capture constraints on a copy ("no scan flop has SE held at 1 (3846
scan flops)"), each ending the session with an error and the database
unchanged.

5. Not done, and weaknesses
===========================

* The global route stage itself was not run with the step; only the step
  was run, on a copy. The stage runs it at 8 threads.
* The detailed route and sign-off were not run on the trial database; the
  misses may move again at extraction.
* The functional pass leaves 6 endpoints under 0 ps at FF with the free
  ports unset (-2.6 ps, the resizer's "Unable to repair all hold checks
  within margin"), 3 with the constraints' case analysis.
* Functional setup at SS is 9.5 ps worse at its worst path and 1,469.2 ps
  worse in TNS, on ``in_`` port paths that miss setup already; the cause of
  their moved arrival and clock was not found.
* Shift mode does not time the registers behind clock gates (section 3).
  Their chain links' hold is covered only by the capture check; their
  shift setup is not timed by any mode.
* The hold-buffer cap of each pass counts anew from the pass's own
  instance count; the specification's 10% is measured on the final
  database only.
