==========================================================================
lane-13, the lane with the route stage's preparation at the global route
==========================================================================

This run took run lane-12's clock database (the stitch and clock stages
unchanged and kept; RTL ``2ffa78b``) through the global route, the detailed
route, the ECO stage and the final stage, with these changes against run
lane-12 (flow at commit ``4bbdc07``):

* the global route stage runs the detailed route stage's preparation first
  (``flow/common/route_prep.tcl``: SRAMs on the tracks, cells set out of
  the keep-outs in front of the macro pin edges and legalized, power vias
  cleared in front of those edges), so that its repairs and hold passes
  read the placement and grid that the route stage routes;
* no fanout limit at the global route; signal nets of more than 64 loads
  are split by location into groups of at most 32, one BUFx4f each
  (``flow/common/net_split.tcl``).

Why, from run lane-12's databases (``lane-12.rst``, sections 4 and 5):

* Its 78 hold misses at FF lay behind one clock net,
  ``clknet_1_0__leaf_u_segbuf.gen_desc[0].u_first_gate.gclk``: 16.7 ps of
  wire delay at FF on the global route stage's estimate and 50.3 ps
  extracted (a probe of every clock net's wire delay, driver to latest
  load, at FF on both; no other of the 1,511 clock nets grew more than
  9.6 ps). The global route stage had routed it down the channel between
  the segment buffer's two SRAMs; the route stage, whose preparation had
  moved 2,160 cells after the repairs, routed it again from scratch round
  SRAM 1 on M5 and M6 (its saved guides), and the detailed route followed
  that.
* Its 646 pins over the transition limit lay on the nets of the fanout
  limit's buffers: BUFx2 cells, each driving 48 loads spread over the box
  of the net they came from, 340 to 360 ps at SS extracted.

Stages ran at 8 threads, the detailed route at 12.

1. Global route
===============

1,329 s with the hold passes and the trim. The preparation set 1,696
cells (the untrim session) and 1,407 cells (the stage's session) out of
the keep-outs; its SRAM moves and via clearance found nothing left to do
in the second session. The net split took 17 nets of 65 to 101 loads
into 66 groups (``reports/route_net_split.txt``); ``repair_design`` then
mended 16 slew misses with 24 buffers in 14 nets and resized 2 cells.
The setup repair started at -43.4 ps on 318 endpoints. The clock edits
put 44 port-register delay cells and swapped 5 clock buffers; no launch
move was made. The hold repair added 2,921 hold buffers; the hold passes
added 118 (func), 1 (shift) and 1 (capture) cells and left no hold miss
at SS or FF in any mode; the trim took no cell.

After the stage, functional setup at SS +6.2 ps (lane-12 -23.0 ps). The
SRAM untrim read bank 3 at 43.3 ps at the first estimate (no trim cell)
and 40.0 ps after the stage, the least of the 18 SRAMs.

A probe of the same database compared every clock net's wire delay at
FF on the stage's saved guides and on a global route run as the route
stage runs it (preparation, route with its grid origin): across 1,502
clock nets the largest difference was 4.9 ps; the segment buffer's
first-gate nets read 29.4 and 28.3 ps (lane-12's stage: 16.7 ps).

2. Detailed route
=================

7,124 s at 12 threads, peak 28.6 GB, 0 markers (passes: 64,242, 13,051,
10,598, 777, 81, 47, 47, 3, 3, 2 in passes 9 to 22, 0), 560,124 um of
wire (lane-12: 7,492 s, 562,209 um). The route stage's preparation set
2,091 cells out of the keep-outs.

3. Timing of the routed database
================================

The ECO stage's sessions on ``route.odb`` with its extraction (430 s,
edits listed and not applied): functional setup at SS -15.4 ps on 4
endpoints; hold -11.8 ps at SS on one (``entry_seq[91]`` SI), -3.6 ps at
TT on 2 and -13.0 ps at FF on 60, the segment buffer's ``desc_head`` and
``buf_tail`` D and SI pins first; 6 pins over the transition limit at SS
(326.0 ps at ``_68155_/A1``); port registers within 44.6 ps of the mean
at SS; clock-pin slew 56.5 ps at SS. Lane-12's route read -39.0 ps,
-17.2 ps and 2,593 pins.

The worst hold path at FF, ``u_window.cur_row[71]`` to ``desc_head[248]``
SI, read +15.8 ps on the global route stage's estimate and -13.0 ps
extracted: the launch clock came 26 ps earlier extracted, and the
capture's leaf buffer ``clkbuf_leaf_14`` of the ``gen_desc[1]`` first
gate took 67.2 ps against 44.2 ps, the wire of
``clknet_1_0__leaf_u_segbuf.gen_desc[1].u_first_gate.gclk`` in the same
channel. The global route now agrees with the route stage's; the
detailed route still differs from both on this net.

4. Final database before the clock leaf swaps
=============================================

The final stage (247 s) kept 341 swaps; on its own extraction functional
setup at SS +2.5 ps, hold at FF -4.5 ps on 4 endpoints in func and
capture (+1.0 ps in shift), no pin over the transition limit, SLVT
11.75%. Its swaps left ``desc_head[248]`` SI (-4.5 ps), ``desc_head[186]``
SI (-2.8 ps) and ``buf_tail[87]`` SI and D (-1.6 and -1.1 ps), each with
three to five R cells on the path already.

``signoff run signoff/hpf_lane.toml --only timing -j 6 --out
build/signoff/lane13_timing`` (sign-off 1.6d, 198 s):

=======  ======  ==================  ====================================
Mode     Corner  Worst setup         Worst hold
=======  ======  ==================  ====================================
func     SS      +2.5 ps             +7.3 ps
func     TT      +96.4 ps            +7.9 ps
func     FF      +113.5 ps           -4.5 ps, 4 of 21,593 endpoints
shift    SS      +826.9 ps           +7.3 ps
shift    TT      +927.8 ps           +7.9 ps
shift    FF      +966.4 ps           -4.5 ps, 4 of 21,557 endpoints
capture  all     as shift            as func
=======  ======  ==================  ====================================

* Setup is met in every mode at every corner (+2.5 ps at SS).
* Hold misses at FF by up to 4.5 ps on 4 endpoints, alike in every mode
  (``u_window.cur_row[71]`` QN to ``desc_head[248]`` SI the worst); lane-12
  missed by 10.1 ps on 78.
* No pin is over the transition limit; sign-off's electrical group fails
  only because its pending row ``hpf_lane:electrical`` no longer covers a
  miss, and asks for the row to go.

5. Routed ECO tried, and the clock leaf swaps
=============================================

The cell-adding ECO stage's round 1 with its edits applied was tried on a
copy of this run's build (its settings with ``apply_edits 1`` and round 1
alone; not committed): 20 port-register delay cells, 1 repeater and 124
hold cells on 117 endpoints, 1,139 to 1,149 touched nets with the clock
tree's rule nets. Each of three routes stopped with DRT-1231, a pin
without an access point on a cell with no new cell beside it:
``desc_head[180]`` D in pass 0 (6 min), then, with that cell's nets routed
again too, ``gen_bank[14].u_bankq.gen_slot[3].probe_q[7]`` SE in pass 0,
then, with that one too, ``u_hitcol.gen_hitbuf[4].u_hitbuf.entry_data[44]``
D in pass 2 after 7,885 and 383 markers (30 min). The trial was stopped
there; the stage lists its edits and applies none, as in lane-12.

The four hold misses lie on paths whose cells are all R, launch registers
included. Their capture registers hang on two leaves of the ``gen_desc[1]``
first gate, ``clkbuf_leaf_14`` and ``clkbuf_leaf_15``. A timing session
of the final database with sign-off's FF extraction, with those two
BUFx8 leaves swapped from L to SL, read the four endpoints at +0.2, +1.9,
+3.6 and +4.1 ps (from -4.5, -2.8, -1.6 and -1.1 ps). The final stage now
makes these two swaps after its flavour swaps (``flow/hpf_lane/eco.tcl``,
each name checked against its master), and the final database, views and
sign-off below are that stage's.

6. Final database and sign-off
==============================

The final stage again (254 s) with the two leaf swaps after the flavour
swaps; the lane's views and GDS from it (``make lane``). ``make
check-signoff-lane SIGNOFF_RUN_ARGS=--record`` (sign-off 1.6d, -j 6,
ending 21:50 UTC), with the pending rows ``hpf_lane:slack`` and
``hpf_lane:electrical`` removed: **SIGNOFF PASS hpf_lane**, 28 checks
passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
(``runs/signoff.csv`` written). A first full run on the final database
before the swaps (20:35 to 21:02 UTC) read SIGNOFF OPEN, 27 passed, open:
slack (section 4). Excerpts are in ``lane-13-excerpts.txt``, the routed
picture is ``lane-13.png``.

=======  ======  ==================  ==================
Mode     Corner  Worst setup         Worst hold
=======  ======  ==================  ==================
func     SS      +2.5 ps             +7.3 ps
func     TT      +95.7 ps            +7.9 ps
func     FF      +113.5 ps           +0.2 ps
shift    SS      +827.6 ps           +7.3 ps
shift    TT      +928.5 ps           +7.9 ps
shift    FF      +966.3 ps           +0.2 ps
capture  all     as shift            as func
=======  ======  ==================  ==================

The worst hold path at FF in every mode is ``u_window.cur_row[71]`` to
``desc_head[248]`` SI, +0.16 ps: a margin of a fraction of a picosecond.

Project checks on the final database (``make check-hold-lane
check-slvt-lane check-util-lane check-sram-advance-lane
check-chains-lane check-flush-lane check-scan-enable-lane
check-reset-lane``):

========================  ====================================================
Check                     Result (run lane-13)
========================  ====================================================
hold-buffer share         PASS, 7.79% (under 10%)
SLVT share                PASS, 11.76% (at most 25%)
utilization               PASS, 55.31% (53% +/- 3 points)
SRAM clock advance        PASS, least 41.5 ps (bank 3), 0 short of 40 ps
chains                    PASS, 8 chains walked, equal to the stitch's
flush                     PASS, 8 chains
scan enable               PASS
four-state reset          PASS
========================  ====================================================

The project's IR scripts (``make shift-vcd-lane ir-lane-func
ir-lane-shift``): functional load VDD 1.089% and VSS 1.273%, shift slot
VDD 0.501% and VSS 0.597%, within the lane's 1.4% (lane-12: 1.090%,
1.273%, 0.499%, 0.596%).

7. What the run shows
=====================

* With the route stage's preparation at the global route, the global
  route stage's clock routes agree with the route stage's (4.9 ps at most
  over 1,502 clock nets), and its repairs met setup at SS before the
  detailed route (+6.2 ps; lane-12 -23.0 ps).
* Split by location, the nets of many loads leave no pin over the
  transition limit, where the fanout limit left 646.
* The detailed route still draws one branch net of the segment buffer's
  ``gen_desc[1]`` first gate about 23 ps slower at FF than the global
  route estimates; two leaf swaps in the final stage closed the last four
  hold endpoints, by +0.16 ps at the worst. The swaps name lane-13's tree.
* The cell-adding ECO with its edits applied did not route on this lane
  in three tries (DRT-1231 each time, section 5).
* No top run used lane-13's views.
