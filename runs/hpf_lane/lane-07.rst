==========================================================================
lane-07, the lane with per-bank stall decision, command copies and trim
==========================================================================

This run took the lane from synthesis to its routed, final database, its
views and a full sign-off run, at commit ``bc2fbe3`` for the RTL and the
flow. It carries the changes committed after run lane-06: the per-pair
command registers and decode beside the SRAMs, the registered hit-buffer
head valid and the parallel round-robin search of the hit collection
(``747d049``), the per-bank stall decision (``f05b966``, reviewed as CR-6 to
CR-12 in "Design review", section 3), the clock stage's test-clock build and
port-register report (``7f044e8``, no effect in the lane, which has neither),
and the SRAM trim with three masters to 43 ps (``03cf15a``, ``bc2fbe3``).
Stages ran at 8 threads.

1. Synthesis to placement
=========================

=============================  ==================================================
Figure                         Run lane-07
=============================  ==================================================
Synthesis                      53,612 cells, 15,652.7 um2 with the SRAMs
                               (51,857 cells in lane-06)
Scan swap                      9,386 flops to SDFH; 173 clock gates to ICGx1 SL
Outline                        die 216.86 x 155.52 um (33,726.7 um2), core
                               214.70 x 153.36 um, fixed in the settings
Utilization at the floorplan   53.5% with the hold-buffer budget of 779.8 um2
                               (51.2% placed without it)
Placement, ideal clocks, SS    +3.9 ps worst setup, no failing endpoint
Placement congestion           no overflow; M2 38.4%, M3 30.9%, M4 26.5%
=============================  ==================================================

The worst placed paths run from the hash register ``hash[31]`` through the
bank fields to the bank queues' free-slot registers and slot clock gates (18
to 24 levels).

2. Clock tree
=============

The balance (tolerance 30 ps, SRAM lead 170 ps at SS) put the 9,412 sinks at
473.0 to 552.7 ps at SS (mean 508.0 ps) and 255.8 to 335.6 ps at FF in four
rounds. The SRAM trim (``clock_balance::sram_trim``, masters BUFx2 L, BUFx4
SL and BUFx12f SL, slowest first, keep 43 ps) added 51 cells in 7 rounds and
left every SRAM 43.2 ps (bank 4) to 51.8 ps (bank 8) ahead of its earliest
driving register at FF on placement parasitics, against 40.7 to 81.6 ps in
lane-06.

After the tree, before repair: setup -169.8 ps at SS on 1,583 endpoints, all
of the worst at clock-gate enables (bank-queue slot gates, the window's row
and current-group gates). After the stage's repair (1,533 cells resized, 1,490
of them by threshold flavour, 24 buffers): setup -68.2 ps (TNS -581.8 ps, 26
endpoints), hold +6.0 ps with 8,540 hold buffers.

3. Global route
===============

No overflow after 9 extra iterations; usage 41.2% on M2, 33.5% on M3, 30.3%
on M4, 13.8% on M5 and 12.9% on M6; 641,327 um of wire. Before repair: setup
-104.4 ps, hold -30.8 ps. After the stage's repair (588 cells resized, 5
buffers, 13 hold buffers): setup -19.1 ps at SS in func (TNS -53.8 ps, 8
endpoints), hold -5.3 ps at FF; in shift and capture setup passes and hold is
-4.2 ps and -7.4 ps. The hold repair stopped at its cap ("Unable to repair
all hold checks within margin").

The eight setup endpoints at the global route (func, SS):

==========================================================  ========  ========================================
Endpoint                                                    Slack     From
==========================================================  ========  ========================================
``u_hash.u_data_gate.u_icg/ENA``                            -19.1 ps  ``u_xbar.accepted_q[6]``
``cfg_rdata[30]`` port register D                           -10.8 ps  ``u_lanecfg.read_bank[0]``
``u_window.u_cur_gate.u_icg/ENA``                           -10.1 ps  ``u_segbuf.issue_buffer``
``u_window.u_win_gate.u_icg/ENA``                           -8.4 ps   ``u_xbar.accepted_q[6]``
bank 9 SRAM ``ce_in``                                       -1.8 ps   ``cmd_rst_n``
hit buffer 14 entry 2 gate ENA                              -1.8 ps   bank 14 ``bit_b[0]``
bank 1 SRAM ``ce_in``                                       -1.5 ps   ``u_lanecfg.pair_bank[3]``
``u_hitcol.fifo_data[51]``                                  -0.3 ps   ``record_entry[1]``
==========================================================  ========  ========================================

The clock gates' enables remain the lane's worst class. On the global
route's parasitics each gate's clock pin leads its own registers by the
subtree below it: ``u_hash.u_data_gate`` at 364.8 ps against its 244
registers at 482.1 to 495.5 ps, ``u_window.u_cur_gate`` at 408.8 ps against
256 registers at 517.3 to 525.8 ps, and the 40-register bank-queue slot gates
by about 75 ps. The path to ``u_hash.u_data_gate`` is launched by
``u_xbar.accepted_q[6]`` at 581.4 ps, on the late end of the tree, and
captured at 340.3 ps after the edge, so 241 ps of the cycle go to the clock.
The hold endpoints are the segment buffer's input registers (``in_tail``,
``in_data``, D and SI) and ``row_data`` D pins, 228 endpoints over the three
modes.

4. Detailed route
=================

The route took 8,491 s (2 h 21 min, 15:10 to 17:32 UTC) at 8 threads and
peaked at 28.7 GB. Markers after each pass: 66,299, 13,588, 10,772, 766, 52,
then 39, 38, 38 in the guide passes and 0 at the end. The router's timing ECO
in its own session stays off (``flow/hpf_lane/route_eco.tcl``).

5. Final stage: the timing ECO by threshold-flavour swaps
=========================================================

The final stage runs the new timing ECO (``flow/common/eco_swap.tcl``,
settings in ``flow/hpf_lane/eco.tcl``). In the kit's cell LEFs the L, R and
SL flavours of each of the 212 cells have the same size, pins and
obstructions and differ only in their implant layers; the ECO checks this
for every stem before it swaps, so a swap moves no cell and changes no wire.
It chooses swaps in the stage's session on extracted parasitics, times the
three modes at SS, TT and FF in sessions of their own, and undoes a swap that
breaks another mode. Its report is ``reports/eco_swap.txt``; the figures
below are from it (the stage gave the same report at 4 and at 8 threads).

==============================  ===========================  ===========================
Extracted, func                 before the ECO               after the ECO
==============================  ===========================  ===========================
Setup at SS                     -39.7 ps, 55 endpoints       -23.0 ps, 6 endpoints
Hold at SS                      -4.2 ps, 7 endpoints         -0.8 ps, 3 endpoints
Hold at TT                      -5.3 ps, 10 endpoints        -3.3 ps, 4 endpoints
Hold at FF                      -14.7 ps, 131 endpoints      -14.1 ps, 69 endpoints
Pins over 320 ps                31                           26
SLVT share                      11.60%                       11.94%
==============================  ===========================  ===========================

It kept 225 setup swaps to SL, 473 hold swaps to a slower flavour and 2
transition swaps, and undid 13. What it left, with the reasons it gives:

* setup: the bank-queue slot gate of bank 6 (-23.0 ps, 13 cells on the path
  already SL), the window's group gate ``u_win_gate`` (-13.1 ps), three
  command-copy registers ``u_lanecfg.pair_bank`` (-9.3 to -6.3 ps, the faster
  cells would take hold under the margin) and the hash unit's data gate
  (-3.0 ps);
* hold at FF: 69 endpoints under 0, the segment buffer's ``buf_tail`` D and
  SI pins and ``desc_head`` D pins (worst -14.1 ps at ``buf_tail[10]``),
  whose two or three cells are R already and whose remaining cell has setup
  slack under the 20 ps keep figure; a swap adds about 3 ps, so these need a
  delay cell, which moves cells and wires;
* transition: 26 pins at FF on the nets of ``_79604_`` and ``_79592_`` and a
  BUFx10 already SL; a stronger or added driver moves cells.

The first final database of this run lost the router's wire patches: the
ECO extracted the parasitics in the stage's own session, and
``extract_parasitics`` drops the patches from that session's database, which
the stage saved as ``final.odb``. Sign-off's routing check then found 20,712
minimum-area violations on M2 and 11,625 corner-spacing violations on M2 to
M6 that the router had left clean. The extraction now runs in a session of
its own (``ab6df82``) and the stage was run again.

The GDS stream of the first final database also failed: OpenROAD writes a
stacked via pair as two via names after one point, and the stream's via
count took only the first (50,802 pairs). The count is fixed (``c9fe405``,
with a test case of a stacked pair that the old count fails).

6. Final database, views and GDS
================================

===========================  ==========================================
Figure                       final.odb (run lane-07, second final stage)
===========================  ==========================================
Cell area                    8,974.2 um2 (sign-off's figure)
Utilization                  54.60% (``scripts/utilization.py``)
Die area                     33,727 um2 (goal at most 33,730 um2)
Hold buffers                 8.15% of the cell area
SLVT share                   11.94% of the standard cells
SRAM clock advance at FF     at least 43.3 ps, none of 18 short
Router markers               0
Wire length                  556,667 um (sign-off's figure)
===========================  ==========================================

``make views-lane`` wrote the abstract, netlist, SPEF, constraint copies and
one Liberty view a corner, each corner in its own session, and ``make
gds-lane`` the GDS. The routed picture is ``final.png`` beside this record.

7. Sign-off and the project's checks
====================================

``signoff run signoff/hpf_lane.toml -j 8 --record`` on the second final
database (``make check-signoff-lane``, 972 s): SIGNOFF FAIL, 25 checks
passed; failed: clocks; open on their pending rows: slack and electrical.
Routing, drc and lvs pass, ir passes at the lane's 1.4%, structure passes with
the candidate record's lane field allowed as constant (``c09625d``), and the
die-area goal is met. On the first final database, which had lost its wire
patches and its GDS, sign-off also failed routing, drc, lvs and structure
(section 5). The figures in ``runs/signoff.csv`` are this run's.

=======  ======  ==================================  ==================================
Mode     Corner  Setup                               Hold
=======  ======  ==================================  ==================================
func     SS      -23.0 ps (29 endpoints)             -0.8 ps (2 endpoints, SRAM reads)
func     TT      met                                 -3.3 ps (4 endpoints)
func     FF      met                                 -14.1 ps (68 endpoints)
shift    all     met                                 as func (sign-off's reading)
capture  all     met                                 as func
=======  ======  ==================================  ==================================

The worst setup paths (``lane-07-excerpts.txt``): bank 6's read pointer into
its queue's slot-2 clock gate (-23.0 ps), the ``cfg_bank[1]`` input port into
the command-copy registers ``u_lanecfg.pair_bank`` (-16.7 to -13.8 ps; the
ECO's own session read -9.3 to -6.3 ps on these, so its reading of the input
ports' paths differs from sign-off's), and the stall decision into the
window's group gate (-13.1 ps). The worst hold paths at FF run from the
segment buffer's input registers into ``buf_tail``. Transition: 26 pins at FF,
worst ``_79604_/B`` at 341.5 ps. Clocks: the port register
``u_lockup6.u_latch`` is clocked 57.4 ps from the port registers' mean at SS
(8 of 718 over 45.45 ps), and three clock pins have 63.4 ps of slew at TT
(``u_window.seg_entry[1]``, limit 60 ps); both passed in run lane-06. Sign-off
reads the shift mode's hold as the func mode's, while the ECO's shift session
read +5.8 ps at FF; the difference is not explained yet.

The project's checks on the same database (``make check-*``, one line each in
``build/summary/``):

========================  ====================================================
Check                     Result (run lane-07)
========================  ====================================================
chain descriptions        PASS, 8 chains walked, equal to the stitch's
scan flush                PASS, 8 chains
scan enable               PASS
four-state reset          PASS, 3 control outputs known after their reset
SLVT share                PASS, 11.94% (at most 25%)
hold-buffer share         PASS, 8.15% (under 10%)
utilization               PASS, 54.60% (53% +/- 3 points)
SRAM clock advance        PASS, least 43.3 ps, none short of 40 ps
IR, functional            1.227% VDD, 1.046% VSS (lane's share 1.4%)
IR, shift slot            0.593% VDD, 0.565% VSS
========================  ====================================================

The IR figures are from ``make ir-lane-func ir-lane-shift`` on the second
final database; the first gave the same figures.

8. What follows
===============

* A routed ECO that adds delay cells and stronger drivers: new cells placed
  in the fill with every other cell fixed, only the touched nets' wires
  removed, and the router's incremental mode on the saved database. The hold
  misses at FF (-14.1 ps, 68 endpoints), the transition misses and the
  command-copy registers' setup need it.
* The clock-gate enables: each gate's clock pin leads its registers by the
  subtree below it. Gates of fewer registers, or a balance that delays a
  gated group ahead of its gate, would give the enable paths back 50 to
  100 ps.
* The top on lane-07's views with the top-10d floorplan and grid.

9. Trial of the cell-adding ECO stage on route.odb
==================================================

The stage ``eco-lane`` (``flow/common/eco_cells.tcl``, settings in
``flow/hpf_lane/eco_cells.tcl``) sits between the route and the final
stage. It was run on this run's ``route.odb``; each step ran in an OpenROAD
session of its own, timed by ``/usr/bin/time``.

Figures of the extracted ``route.odb`` as sign-off reads each mode (the
stage's measure sessions, before the flavour swaps of section 5):

=======  ======  ====================  ==================================  ==============
Mode     Corner  Setup                 Hold (under 0, under 6 ps)          Over 320 ps
=======  ======  ====================  ==================================  ==============
func     SS      -39.7 ps (55)         -4.2 ps (7, 41)                     25 pins
func     TT      met                   -5.3 ps (10, 66)                    21 pins
func     FF      met                   -14.7 ps (131, 585)                 27 pins
shift    FF      met                   +0.9 ps (0, 15)                     27 pins
capture  FF      met                   -14.7 ps (131, 585)                 27 pins
=======  ======  ====================  ==================================  ==============

Port registers in func at SS: 725, against the mean of all 9,412 clock
pins (492.4 ps, sign-off's 492.6 ps); the eight lockup latches' falling edge
at 549.5 to 550.0 ps, 57.1 to 57.6 ps after it. Clock pins at TT: 3 over
60 ps, worst ``u_window.seg_entry[1]`` at 63.4 ps.

The edit session (112 s, 4.0 GB) made:

* 699 hold cells (R flavour BUFx2) on 629 endpoints under 6 ps at any
  corner, in three rounds (618, 80 and 1 cells); two endpoints left, one for
  its setup slack;
* 2 repeaters (BUFx6f) ahead of the 27 and 4 load pins over the limit on
  the nets of ``place9469`` and ``place10185``;
* the eight lockup latches' clock pins moved from their leaf net to the
  input net of its leaf buffer, at 507.4 ps at SS (timed at 496.7 ps before
  the route);
* 2 clock buffers to the SL flavour for the clock pins over 57 ps at TT.

The 701 new cells were legalized with the other 65,122 instances FIRM; none
of those moved (the stage's check, tested in ``tests/test_eco_cells.py``).
The incremental global router gave guides to the 1,272 nets whose pins
changed; they lost their wires, and every other net lost its guides.

The route session (22:13 to 22:34 UTC): pin access 2 min 58 s at 1.0 GB;
7,898 guides read, track assignment of 3,518 vertical and 2,630 horizontal
wires in 4 s (run lane-06's second call assigned 302,719 vertical wires).
The
first pass, in the router's incremental rip-up mode, still built every work
box of the die: 17 min 37 s, 25 to 26 GB at 8 threads (the router's peak
26.2 GB; 26.8 GB maximum resident by ``/usr/bin/time`` over the session), and it
ended with 1,904 markers (the whole lane's first pass in section 4: 29 min
15 s, 66,299 markers, 26.1 GB peak; 28.7 GB over the whole route). The
router's table of the 1,904: shorts 597 (308 on M2, 147 on M3, 94 on M4),
metal spacing 717 (228 on M1, 419 on M2), end-of-line keep-out 413, recheck
54, end-of-line 59 and cut spacing 64; total wire length 557,664 um. The
second pass started in the same mode over the whole die, and the session
was stopped when the machine's available memory fell under 4 GB with other
runs beside it. No routed ECO database exists.

The stage now lists the edits and passes ``route.odb`` on as ``eco.odb``
(``apply_edits 0``); the final stage of this trial, from that ``eco.odb``,
gave the same flavour-swap report as section 5 (687 swaps, hold -14.1 ps at
FF on 69 endpoints). Open: the cause of the 1,904 markers, and a route of
the edits that ends with no marker in a bounded time.

10. Setup edits of the cell-adding ECO stage, before the route
==============================================================

The stage's edit session now makes setup edits before its hold step
(``flow/common/eco_cells.tcl``, settings in ``flow/hpf_lane/eco_cells.tcl``,
commit ``f1a619f``): the launch-clock advance first, then driver sizing.
The launch move comes first because the gate-enable misses are launched by
registers clocked after the mean, and the move gives back a leaf buffer's
delay with no new cell; sizing then takes the port paths, which have no
launching register, and what is left. The edit session ran on this run's
``route.odb`` and its extraction (02:44 to 02:47 UTC, 197 s, 4.03 GB). The
edit database was then timed in every mode at SS, TT and FF, each mode in
a session of its own: the 608 touched signal nets and the 711 new nets
estimated from the placement, every other net on the extraction. All
figures of this section are before any route; no routed ECO database
exists.

Edits of the session:

* 7 launch clock pins moved to the input net of their leaf buffer, in
  rounds: ``gen_bank[6].u_bankq.read_ptr[0]`` (34.3 ps after the mean at
  SS; the slot-2 gate's enable -22.9 to +16.5 ps),
  ``gen_bank[8].u_bank.read_valid`` (the SRAM's ``ce_in`` -6.2 to +7.6 ps),
  and ``u_xbar.accepted_q[7]``, ``accepted_q[6]``, ``hash_valid[7]``,
  ``hash_valid[5]`` and ``hash_valid[4]`` (18.7 to 20.2 ps after the mean;
  0.6 to 3.8 ps each on the window's and the hash unit's gate enables,
  since each move hands the worst path to the next register of the
  enable). ``u_lanecfg.read_bank[0]`` (11.4 ps after the mean) was left.
* 15 cells resized, each to a larger drive of its function and flavour:
  among them ``place11629`` BUFx3 SL to BUFx6f SL and ``hold12823`` BUFx2 R
  to BUFx3 R on the ``cfg_bank[1]`` path (``pair_bank[17]`` -9.3 to
  +15.9 ps), ``place7621`` BUFx6f SL to BUFx12f SL (the window's group gate
  -21.4 to -14.9 ps), ``place7670`` BUFx4f SL to BUFx6f SL (the hash unit's
  data gate -11.3 to -4.6 ps), and three AO21x1 R to AO21x2 R on the
  ``cfg_rdata`` paths. These slacks are the edit session's own reading.
* 708 hold cells on 629 endpoints, 3 endpoints left; 2 repeaters; the 8
  lockup latches moved; 2 clock buffers to SL.
* 710 new and 15 resized cells legalized with 65,107 instances FIRM, none of
  which moved; the resized cells moved 0 to 0.81 um.

Figures of the edit database (before the route, estimated touched nets):

=======  ======  ====================  ==================================
Mode     Corner  Setup                 Hold (under 0, under 6 ps)
=======  ======  ====================  ==================================
func     SS      -29.4 ps (38)         -42.6 ps (7, 14)
func     TT      met                   -38.3 ps (11, 22)
func     FF      met                   -35.3 ps (37, 105)
shift    SS      met                   +18.7 ps (0, 0)
shift    TT      met                   +5.0 ps (0, 2)
shift    FF      met                   -5.8 ps (3, 10)
capture  SS      met                   -42.6 ps (7, 14)
capture  TT      met                   -38.3 ps (11, 22)
capture  FF      met                   -35.3 ps (37, 105)
=======  ======  ====================  ==================================

No pin is over the transition limit in any mode or corner. The 38 setup
misses at SS are the input-port paths ``seg_data`` and ``seg_tail`` into
``u_segbuf.in_data`` and ``in_tail`` (-29.4 ps at ``in_data[76]``, chains
of R-flavour hold buffers under the sizing's 50 ps slew figure) and the
window's current-group gate (-1.7 ps from ``accepted_q[5]``). The four
groups that sign-off left after the flavour swaps read, in the same
timing: the bank 6 slot-2 gate +16.2 ps, the window's group gate +28.5 ps,
the hash unit's data gate +27.5 ps, ``pair_bank[17]``, ``[21]`` and
``[29]`` +104.7 to +107.2 ps.

Open points:

* The ``pair_bank`` figure differs from the edit session's +15.9 ps by
  89 ps. The input port's touched nets are estimated from the placement in
  this timing, and the estimate has not been compared with an extraction;
  the figure is not taken as a result.
* Hold: the worst hold endpoint at SS and FF is
  ``gen_bank[9].u_bankq.gen_slot[0].probe_q[22]`` SI, fed from
  ``scan_in[0]`` (-42.6 ps at SS). The hold step's one cell there lowered
  its hold slack by 27.3 ps in the edit session, and the cause is not
  known. Hold misses at FF on the ``cfg_bank[1]`` paths into
  ``u_lanecfg.pair_bank`` (to -13.9 ps) appear in this timing, on the same
  estimated port nets; the edit session's keep rule read no loss under
  0 ps there, and which edit takes this hold is not checked.
* A moved clock pin joins a net whose extracted wires stay in this timing,
  so its own wire delay is read as 0 until the route; the leaf buffer input
  beside the lockup latches had 10.7 ps at SS (section 9).

11. Routes of the cell-adding ECO's edits on route.odb
======================================================

Three routes of the stage's edits, and a fourth for its marker report
(section 9: 699 hold cells, 2 repeaters,
8 lockup-latch clock moves, 2 clock-buffer swaps) ran on this run's
``route.odb`` with the edits applied (``apply_edits 1``, the router's last
pass 24), each stage run in a build folder of its own with the lane's
stages up to the route marked current. The edit session made the same
701 cells in each (109 to 118 s, 4.0 GB). Each route session ran at 8
threads; the router's first passes each built every work box of the lane.

=====  ==============================  ===============================  ====================================
Route  Nets routed again               Markers after each pass          End
=====  ==============================  ===============================  ====================================
1      1,273 touched                   1,904; 796; third pass stopped   DRT-1231 at
       (01:42 UTC)                     at 90%                           ``u_segbuf.buf_tail[33]/SE`` and
                                                                        ``u_segbuf.in_data[225]/SI`` after
                                                                        43 min
2      2,599: the touched nets and     9,853; 1,244; third pass         DRT-1231 at
       1,326 nets of the cells that    stopped at 70%                   ``u_segbuf.in_data[225]/SI`` after
       abut a new cell in its row                                       55 min
       (``neighbour_reach_um``
       0.054 um, 02:41 UTC)
3      2,605: as 2 and the 6 nets of   9,821; 1,284; 1,042; 684; 647;   stopped after 78 min in the seventh
       the two cells named in          643                              pass: the markers stood at 226 M1
       ``reroute_insts`` (03:45 UTC)                                    and 374 M2 metal spacing and 40 M2
                                                                        shorts from the fifth pass on
=====  ==============================  ===============================  ====================================

The passes of route 3 took 21 min 23 s, 20 min 45 s, 9 min 51 s, 7 min
33 s, 6 min 6 s and 5 min 51 s, at 24 to 27.2 GB. ``u_segbuf.in_data[225]``
has no new cell beside it in its row; the nearest, ``eco_hold_49422224``,
stands four rows up (0.27 um rows) and 1.0 um east. Its pins' nets were
untouched in routes 1 and 2, so the router's first passes took their wires
as routed, and a later pass that ripped the SI net up found no access
point for the pin. With its nets routed again (route 3) the router passed
its third pass, but the M1 and M2 markers did not change from the fifth
pass on. M1 carries no signal wire in this lane (0 um on M1 in every
pass), so the 226 M1 markers lie at the cells' pins, between pin shapes
and the vias' landings on them; which shapes they are is not known, since
the router's marker report is written only at its end. The router's
checker on the edit database before the route (``drt::check_drc``, box x 5
to 25 um, y 100 to 120 um, around the segment buffer's hold cells) found
no marker there. The route was stopped at 05:04 UTC, since 17 more passes
at about 6 min had not taken the markers down in the two passes before.

A fourth route of the same edits (as route 3, with the router's marker
report written after every pass, ``-drc_report_iter_step 1``; 05:17 UTC)
gave the markers' places after its second pass: 9,821 then 1,284 markers,
with 226 M1 and 387 M2 metal spacing markers, the counts that stood in
route 3. All 226 M1 markers and 376 of the 387 M2 ones lie between a
supply rail (VDD or VSS) and one of the 353 nets that carry a clock-tree
non-default rule (``CTS_NDR_*``: the clock tree's root nets, such as
``clknet_0_gen_bank[13].u_bank.u_word_gate.gclk``); none of the 153 nets
behind the M1 markers was touched by the edits. The full route of run
lane-07 ended with no marker on the same nets and rules. So the router's
incremental passes read the untouched clock nets' existing wires against
their non-default spacing at the cells' pins, where its full route had
not left a marker, and it does not mend them. The route was stopped after
its second pass (06:08 UTC). The router's checker on the edit database
before the route (``drt::check_drc`` over the whole lane) reported 947
markers, 2 of them M1 spacing; on ``route.odb`` it was stopped by the
machine's memory limit (29 GB), so the checker's own reading of the
unedited route is not known.

The stage's edits stay off (``apply_edits 0``); it lists them and passes
``route.odb`` on. The next route of the edits should route the 353 nets
with a non-default rule again as well (they keep their guides), as the
full route did, or take the rule off the untouched ones for the route
session, and show that the markers of the clock nets are gone.

12. Round 1 of the cell-adding ECO, with the rule nets and the covering nets
============================================================================

The stage now runs in two rounds (``flow/hpf_lane/eco_cells.tcl``): round 1
the hold, transition and clock edits, round 2 the setup edits on round 1's
extraction. Round 1 ran twice on this run's ``route.odb`` (branch
``wt-laneeco``, 8 threads, the lane's stages marked current as before).
Its edit session made the same edits as the routes of section 11 without
the setup edits: 8 lockup-latch clock pins moved, 2 repeaters, 2 clock
buffers swapped to SL and 699 hold cells on 629 endpoints, 701 new cells
legalized with 65,122 instances held FIRM (``reports/eco_cells_round1.txt``).

=====  ==================================  ===============================  ==============================
Route  Nets routed again                   Markers after each pass          End
=====  ==================================  ===============================  ==============================
5      2,956: as route 3 and the 351 nets  12,641; 996; 535; ...; 86; 84;   stopped after 70 min in the
       with a non-default rule             84 (stubborn-tile passes from    ninth pass
       (``reroute_rule_nets``, 06:52 UTC)  the eighth)
6      3,688: as route 5 and the 733       18,618; 1,357; 659; 102; 36;     the last pass (24): 5 markers
       untouched nets whose wires cross a  29; 29; 4; 4; 3; 3; 3; 3; 3;     after 5,125 s
       new cell on M1 or M2                5; 5; 5; 5; 5; 5; 5
       (``reroute_over_layers``,
       08:10 UTC)
=====  ==================================  ===============================  ==============================

With the rule nets routed again, the M1 markers of section 11 are gone:
route 5's 84 markers were 40 M2 shorts, 29 metal spacing and 6 end-of-line
markers on M2 to M5 and no M1 marker. The marker report after route 4's
first pass had put 90 M2 shorts between a touched and an untouched net, so
route 6 also took the untouched nets whose wires cross a new cell on M1 or
M2 (``covering_nets``, by a query of every wire's shapes in 2 um buckets,
6.5 s). Route 6's marker report after every pass (``route_report_step``
1) shows every marker from the second pass on between a touched net and an
untouched net, a supply rail or another touched net; the passes took 17 min, 20
min, 9 min, 5 min, then 2 to 3 min each, at 23.2 to 26.5 GB.

Route 6 ended with these markers (``eco_cells/round1/eco_route_drc.rpt``):

* M5 metal spacing between the clock net
  ``clknet_0_u_segbuf.gen_desc[1].u_first_gate.gclk`` (routed again) and
  ``net10931`` at x 38.52 um, y 82.10 um;
* three M2 end-of-line markers between ``net10637`` and ``net10636`` at x
  176.03 um, y 130.25 um;
* an M2 short between ``seg_data[35]`` and ``u_segbuf.in_data[82]`` at x
  3.48 um, y 40.03 um, beside the lane's west pins;

and one touched net without a wire, ``eco_hold_674_net22404``. That net
and its cell ``eco_hold_674`` are not in ``eco_round1.odb``: the hold step
made the cell and removed it again, and its net's name stayed in the list
of touched nets, so the route left 5 markers and no open net. The route
session now lists such names apart from unrouted nets. The stage stops on
markers, so round 2 did not run.
The router also changed the wires of 66 of the 64,132 nets that were not to
be routed (their wire length or entry count differs), which the stage
reports and does not stop on.

So the route of the edits came from 643 markers (section 11) to 5. The
next step is a short route on round 1's routed database
(``eco_round1.odb``) of the 6 nets in these markers, the untouched ones
with guides again: the stage's mend step (``mend_rounds``, 2 for the lane)
does this, and a trial of its edit part on ``eco_round1.odb`` (10.6 s,
0.83 GB) left those 6 nets with guides and no wire and every other net
with its wire and no guide; its route has not run yet. Then round 2. Until a round ends clean
the stage's edits stay off (``apply_edits 0``) and ``route.odb`` goes on,
so the lane's sign-off figures are still those of section 7.

13. Round 1 again, with its edits applied, and its mends
=========================================================

The lane's settings now apply the edits (``apply_edits 1``, with
``mend_rounds 2``). ``make eco-lane`` on run lane-07's ``route.odb`` (branch
``wt-lane08eco``, 8 route threads) ran round 1 again: its edits were the
same (701 new cells), and its route passes read 18,618, 1,357, 659, 102,
36, 29, 29, 4, 4, 3 ... 5 markers, the figures of section 12 pass for pass
(5,022 s in the router, peak 27.5 GB): at a fixed thread count the route
repeats. The route left the same 5 markers on 6 nets.

Mend 1, as first written, routed those 6 nets alone (their guides kept or
given by the incremental global route), every other net fixed. Its passes
read 709, 676 and 637 markers, about 16 min a pass over the whole lane, and
it was stopped. Of the 637, 620 were metal spacing on M1 and M2 between a
supply rail and an untouched clock net with the clock tree's non-default
rule, the markers that the rule nets' route had removed in round 1 (section
11): the router cannot mend them while those nets are fixed. Under
``reroute_rule_nets`` the mend now routes the rule nets again too (352
nets, 358 with the marker nets; ``mend.txt``). The stage was restarted at
the mend with ``FLOW_ECO_RESUME_ROUTE=1`` (``resume_route``: the edit and
route sessions taken from the run above, the extraction and timing before
the edits run again).

That mend's passes read 3,840, 304, 157, 92, 77, 76, 76, 27, 25, 25, 13,
13, 4, 3, 3, 3 and then 2 markers to the 24th pass (5,943 s in the router,
1:39:08 wall, peak 34.7 GB, more than round 1's 27.5 GB). The 76 left after
the sixth pass lay between the routed rule nets and untouched signal nets on
M2 to M6, around the bank queues' slot gates of banks 5, 9 and 12 and the
segment buffer's first descriptor gates (``mend1/eco_route_drc.rpt-6.rpt``);
the router mended them by moving the rule nets. No untouched net's wire
changed (0 of 67,461). The 2 markers left (``mend1/eco_route_drc.rpt``):

* an M2 short between ``u_segbuf.in_data[82]`` (a marker net of round 1)
  and ``net16673`` at x 3.12 um, y 39.64 um, beside the lane's west pins,
  where round 1 also left its M2 short;
* M3 metal spacing between ``_12941_`` and the rule net
  ``clknet_0_gen_bank[1].u_bankq.gen_slot[1].u_gate.gclk`` at x 125.19 um,
  y 66.25 um.

The stage then stopped before mend 2: its reader of ``/usr/bin/time``'s
wall time took the "08" of 1:39:08 as a bad octal number ("can't use
invalid octal number as operand of +"). The reader now takes each part as
a decimal (``wall_seconds``, with tests). Mend 2 and round 2 did not run;
the lane's edits stay off (``apply_edits 0``) and its sign-off figures
remain those of section 7.

Next: the mend with the rule nets costs a route of about 1.6 h on the lane
(its first pass over the whole lane), so mend 2 on mend 1's database, then
round 2, take about 5 h more. A restart that takes mend 1's routed database
as well as round 1's route would save 1.6 h; ``resume_route`` takes round
1's route only.

