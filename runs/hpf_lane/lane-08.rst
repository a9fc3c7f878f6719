==========================================================================
lane-08, the lane with its clock edits and margins at the global route
==========================================================================

This run took the lane from synthesis to its routed, final database on a
new machine, with the RTL of run lane-07 (``bc2fbe3``) and the flow of the
branch ``wt-lane08`` (commits ``03f007c`` to ``8281376``). It carries one
change of method against lane-07: the misses that lane-07's routed ECO had
to mend (runs/hpf_lane/lane-07.rst, sections 9 to 13) are met before the
detailed route instead, at the global route, where a repair is routed with
every other net in the one full route:

* the ECO stage's clock-pin edits, made on the global route's parasitics
  (``flow/common/route_edits.tcl``): the lockup latches' clock pins up one
  buffer, leaf clock buffers over 52 ps at TT to the SL flavour, and the
  launch-clock advance of late launching registers;
* margins in the global route's repair (settings in
  ``flow/hpf_lane/backend.tcl``): transition and capacitance 25%, setup
  20 ps, and 9 ps more hold margin at the segment buffer's ``buf_tail`` and
  ``desc_head`` registers and 6 ps more at ``bank_word``, with the TT
  corner loaded beside SS and FF.

Stages ran at 8 threads.

1. Synthesis to clock tree
==========================

Synthesis, placement and the clock stage repeated run lane-07 exactly:
placement +3.9 ps worst setup at SS with no failing endpoint (425 s), and
after the clock stage's repair -68.2 ps setup (TNS -581.8 ps) and +6.0 ps
hold (1,196 s). The machine was new, so every stage ran from an empty
build folder.

2. Global route: three tries
============================

Each try ran the global route stage on the same clock-stage database. The
global route itself gave no overflow (641,061 um of wire; M2 41.1%, M3
33.4%, M4 30.3%, M5 13.9%, M6 13.0%).

=====  ==========================  ==================================  ==============================================
Try    Settings                    Result                              Decision
=====  ==========================  ==================================  ==============================================
1      setup margin 20 ps, hold    port-register tolerance 35 ps       stopped at 22:35 UTC in the hold repair
       margin 15 ps at every       moved 267 clock pins up a buffer:
       register, transition 25%,   the 8 lockup latches and 259 of
       corners SS, TT, FF          the segment buffer's input
                                   registers, which then stood about
                                   60 ps before the mean; hold before
                                   the repair -95.4 ps
                                   (``u_segbuf.buf_tail[92]`` D)
2      as 1, port-register         8 latches moved, 9 clock buffers    not routed: the hold buffers alone would take
       tolerance 44 ps             to SL, 3 launch pins moved;         the hold-buffer share over the
                                   about 5,570 hold buffers (+2.6%     specification's 10% (8.15% in lane-07)
                                   cell area); setup -33.1 ps at the
                                   ``in_data`` port registers, hold
                                   -4.0 ps at FF (2,986 s)
3      as 2, hold margin 6 ps      569 hold buffers (+0.9%); setup     routed
       with 9 ps more at           -28.9 ps at ``u_segbuf.in_tail[23]``
       ``buf_tail`` and            D, hold -12.3 ps at FF at
       ``desc_head`` and 6 ps      ``u_lanecfg.cmd_wdata[14]`` SI, TNS
       more at ``bank_word``       -230.1 ps (1,554 s)
=====  ==========================  ==================================  ==============================================

The clock edits of try 3 (``reports/route_clock_edits.txt``): the eight
lockup latches from 583.2 to 583.4 ps at SS, 59.7 to 59.9 ps after the
port registers' mean of 523.5 ps, to the input net of their leaf buffer
(538.7 ps there); nine leaf clock buffers to SL, among them the driver of
``u_window.seg_entry[0..2]`` (56.8 ps at TT on this stage's parasitics,
63.4 ps extracted in lane-07); and three launching registers
``u_xbar.accepted_q[2,3,6]``, 15.2 to 20.1 ps after the mean, up one
buffer. The setup repair with its 20 ps margin resized 909 cells (858 to
a faster flavour) and added 5 buffers, and left 44 endpoints inside the
margin, the worst 0.1 ps under 0.

Two effects remain after the hold repair of try 3, which had ended with
every endpoint at its margin:

* the worst setup paths are the input ports' paths into the segment
  buffer's port registers. ``seg_tail[23]`` reaches ``in_tail[23]`` through
  seven hold buffers (about 290 ps at SS), which the hold check of the port
  at FF asks for against the port registers' clock;
* the scan inputs of ``u_lanecfg.cmd_wdata``, sized up to SDFHx4 by the
  setup repair, read hold down to -12.3 ps at FF on the saved database,
  after the legalization and the incremental global route that follow the
  hold repair: the launch ``bank_word[387]`` is clocked at 308.0 ps and the
  capture at 373.8 ps. Their leaf buffer ``clkbuf_leaf_72_clk_regs`` takes
  58.9 ps there against 34.8 ps on the clock stage's database (placement
  estimate, hold +8.4 ps on the same path), so the capture clock came
  24 ps later. The stage has no hold pass after the legalization; a second
  hold pass on the legalized, rerouted database is the next change to the
  stage.

Try 3 went to the detailed route at 00:11 UTC: it carries the clock edits
and the transition margin aimed at lane-07's clocks and transition misses,
a fourth try would have left no time to route in this session, and the
final stage's flavour swaps take small hold and setup misses.

3. Detailed route
=================

The route took 8,584 s (00:11 to 02:34 UTC) at 8 threads and peaked at
28.4 GB. Markers after each pass: 67,175, 13,768, 10,911, 1,063, 412, 219,
81, 29, 29 and 0 at the end (lane-07: 66,299, 13,588, 10,772, 766, 52, then
39, 38, 38 and 0). 558,724 um of wire.

4. ECO stage: the misses of the extracted route
===============================================

The cell-adding ECO stage (``make eco-lane``, edits listed and not applied,
663 s) timed the extracted ``route.odb`` as sign-off reads each mode
(``reports/eco_cells_round1.txt``), before the final stage's flavour swaps.
Against lane-07's same figures (runs/hpf_lane/lane-07.rst, section 9):

=============================  ==================================  ==================================
Extracted route.odb, func      lane-07                             lane-08
=============================  ==================================  ==================================
Setup at SS                    -39.7 ps, 55 endpoints              -52.4 ps, 68 endpoints
Hold at SS                     -4.2 ps, 7 endpoints                -9.5 ps, 2 endpoints
Hold at TT                     -5.3 ps, 10 endpoints               -7.0 ps, 2 endpoints
Hold at FF                     -14.7 ps, 131 endpoints             -4.7 ps, 17 endpoints (396 under
                               (585 under 6 ps)                    6 ps)
Pins over 320 ps               25 at SS, 27 at FF                  2 at SS (331.7 ps), none at FF
Port registers from the mean   lockup latches 57.1 to 57.6 ps      at most 41.6 ps (SS), none over
                               (SS), over 45.45 ps                 45.45 ps
Clock pins over 60 ps at TT    3 (63.4 ps)                         none (58.1 ps)
=============================  ==================================  ==================================

The clock edits and the transition and hold margins did what they were
made for: the port registers and the clock-pin slew are within sign-off's
bounds on the extracted route, the transition misses fell from 27 pins to
2, and the hold misses at FF from 131 endpoints to 17. Setup is worse. Its
two classes, from the stage's setup edits of round 2
(``reports/eco_cells_round2.txt``):

* the read-back path into the ``cfg_rdata`` output port registers, -52.4 ps
  at ``cfg_rdata[17]``, launched by ``u_lanecfg.read_bank[0]`` through
  AO21x1 R cells at 190 to 260 ps of output slew at SS; the stage's sizing
  to AO21x2 takes each of them over 0 on its own session's timing;
* the input ports' paths into the segment buffer's port registers,
  -42.7 ps at ``u_segbuf.in_data[22]`` and -40.6 ps at ``in_tail[30]``,
  which carry the hold buffers that the ports' hold check at FF asks for
  (section 2); sizing leaves most of them.

The stage's own figures for the clock-gate enables, lane-07's worst class,
are within 26 ps: the late launches ``hash_valid[2..6]``,
``u_xbar.accepted_q[7]`` and bank 6's ``read_ptr[0]`` move up a buffer in
its list, and ``u_window.u_win_gate`` reads -26.0 ps before them.
The stage lists 414 hold cells on 411 endpoints, 1 repeater and 1 clock
buffer swap in round 1; they are not applied (``apply_edits 0``).

5. Final stage: the flavour swaps
=================================

The final stage (392 s) kept 666 swaps: 288 setup swaps to SL, 392 hold
swaps to a slower flavour and 1 transition swap, with 15 hold swaps undone
(``reports/eco_swap.txt``). On its own extracted timing:

==============================  ===========================  ===========================
Extracted, func                 before the swaps             after the swaps
==============================  ===========================  ===========================
Setup at SS                     -52.4 ps, 68 endpoints       -19.5 ps, 5 endpoints
Hold at SS                      -9.5 ps, 2 endpoints         +1.6 ps
Hold at TT                      -7.0 ps, 2 endpoints         +2.0 ps
Hold at FF                      -4.7 ps, 17 endpoints        +0.2 ps
Pins over 320 ps                2                            0
SLVT share                      11.95%                       12.38%
==============================  ===========================  ===========================

What it left are five clock-gate enables at SS whose path cells are SL
already: the window's group gate ``u_win_gate`` (-19.5 ps), bank 6's and
bank 10's slot-2 queue gates (-17.1 and -10.1 ps), the hash unit's data gate
(-1.6 ps) and the window's current-group gate (-0.7 ps).

6. Final database, sign-off and the project's checks
====================================================

``signoff run signoff/hpf_lane.toml -j 8 --record`` on the final database
(``make check-signoff-lane``, 03:10 UTC): SIGNOFF FAIL, 25 checks passed;
failed: clocks and electrical, each only because its pending row had
nothing left under it ("nothing fails under the pending row ...: remove the
row"); open: slack. The rows ``hpf_lane:clocks`` and
``hpf_lane:electrical`` are removed. ``signoff run signoff/hpf_lane.toml
-j 6`` again with the rows removed (03:13 to 03:43 UTC, its own ``--out``):
SIGNOFF OPEN, 28 checks passed (clocks, electrical, mutants, lock and
record among them); open: slack. Routing (no router marker), drc, lvs, ir (1.265% against 1.4%),
gatesim, equiv, rtl, bench, coverage (100% lines and branches), structure,
crossings and the die-area goal (33,727 um2) pass. The figures in
``runs/signoff.csv`` are this run's. Excerpts are in
``lane-08-excerpts.txt``; the routed picture is ``final.png``.

=======  ======  ==================================  ==================================
Mode     Corner  Setup                               Hold
=======  ======  ==================================  ==================================
func     SS      -19.5 ps (22 of 11,263 endpoints,   +3.2 ps
                 86.6 ps in all)
func     TT      +93.1 ps                            +2.0 ps
func     FF      +115.4 ps                           -0.24 ps (1 endpoint)
shift    all     met                                 as func
capture  all     met                                 as func
=======  ======  ==================================  ==================================

The setup misses are the three gate enables above and the ``seg_data``
input ports into the segment buffer's port registers (-4.6 ps at
``seg_data[83]``), whose paths carry the hold delay of the ports' hold
check at FF. The one hold miss is ``cfg_anchor_len[1]`` to
``anchor_len[1]`` D, whose three cells are R already (the final stage's
report read +1.3 ps there). Clocks: port-register spread 41.3 ps at SS
against 45.45 ps, clock-pin slew 58.1 ps at TT against 60 ps. Electrical:
no pin over a limit in any mode and corner.

The project's checks on the same database (``make check-*``, one line each
in ``build/summary/``):

========================  ====================================================
Check                     Result (run lane-08)
========================  ====================================================
chain descriptions        PASS, 8 chains walked, equal to the stitch's
scan flush                PASS, 8 chains
scan enable               PASS
four-state reset          PASS, 3 control outputs known after their reset
SLVT share                PASS, 12.38% (at most 25%)
hold-buffer share         PASS, 8.61% (under 10%)
utilization               PASS, 54.76% (53% +/- 3 points)
SRAM clock advance        PASS, least 45.6 ps, none short of 40 ps
IR, functional            1.227% VDD, 1.046% VSS (lane's share 1.4%)
IR, shift slot            0.628% VDD, 0.565% VSS
========================  ====================================================

The IR figures are from ``make ir-lane-func`` and, after ``make
shift-vcd-lane`` (a gate-level shift simulation of the routed netlist with
the SRAMs idle), ``make ir-lane-shift`` on the final database; they equal
lane-07's but for the shift slot's VDD (0.593% there). A first
``ir-lane-shift`` run made before the shift simulation used the stand-in
activity and read 1.099% VDD and 1.219% VSS; the figures above replace
it.

7. What follows
===============

* The five gate-enable misses need their launching registers clocked
  earlier. The ECO stage lists those moves (``hash_valid[2..6]``,
  ``u_xbar.accepted_q[7]``, bank 6's ``read_ptr[0]``, each clock pin up one
  buffer, no new cell); routed, they touch only the clock nets they leave
  and join. At the global route the stage made such moves only for
  registers 15 ps or more after the mean, where ``hash_valid`` stood at
  14.9 ps; a lower threshold there takes them before the full route.
* The one hold miss at ``anchor_len[1]`` needs one delay cell; the hold
  extra margin of the global route can name the register.
* A second hold pass after the global route's legalization (section 2).
* The top on lane-08's views (run top-14, started at 03:02 UTC).
