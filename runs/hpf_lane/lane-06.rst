==========================================================================
lane-06, the lane with its new pins, SRAM clock lead and routed ECO
==========================================================================

This run took the lane from synthesis to its routed, final database, its
views and a full sign-off run. It carries the changes committed for it after
run lane-05: pins on every third M4 track on the west edge (``b1b2598``), the
SRAM clock lead by delay chains (``ad46268``), the outline as fixed numbers,
the functional-mode setup exception on scan data, the routed ECO in the
router's session, and the RTL change of the stall decision and the hit
collection (``5ee0b1a``, reviewed as CR-1 to CR-5 in "Design review",
section 2). Stages ran at 8 threads.

1. Synthesis to placement
=========================

=============================  ==================================================
Figure                         Run lane-06
=============================  ==================================================
Synthesis                      51,857 cells, 15,500.2 um2 with the SRAMs
Scan swap                      9,302 flops to SDFH; 172 clock gates to ICGx1 SL
Outline                        die 216.86 x 155.52 um (33,726.7 um2), core
                               214.70 x 153.36 um, fixed in the settings
Utilization at the floorplan   52.9% with the hold-buffer budget (50.9% placed
                               without it)
Placement, ideal clocks, SS    +3.2 ps worst setup, no failing endpoint
=============================  ==================================================

The worst placed paths run from the segment table's record entry into the
hit collection's FIFO data (23 levels). The window's clock-gate enable from
the stall decision is +2.8 ps with ideal clocks.

2. Clock tree
=============

The balance (``flow/common/clock_balance.tcl``, tolerance 30 ps, SRAM lead
170 ps at SS) put the 9,328 sinks at 429.9 to 541.0 ps at SS (mean 491.3 ps)
and 236.5 to 324.7 ps at FF with 349 delay cells. The SRAM trim
(``clock_balance::sram_trim``, new in this run) added one BUFx2 to banks 8,
12 and 13; a second cell would have taken each under 55 ps. SRAM clock
advance at FF after the stage: 40.7 ps (``u_segbuf.u_sram1``) to 81.6 ps
(bank 1); none short of 40 ps (DR-10; every SRAM was short in lane-05).

After the stage's repair: setup -63.4 ps at SS (TNS -3,997.8 ps), hold +6.0
ps, 8,258 hold buffers.

3. Global route
===============

No overflow; usage 40.2% on M2, 32.3% on M3, 30.1% on M4, 13.8% on M5 and
13.2% on M6. Before repair: setup -103.6 ps, hold -26.8 ps. The first
attempt of the stage lost bank 9's write data to the repair: its first ten
moves (two buffers removed, one gate cloned) took that path to -663.1 ps and
the repair ended at -472.4 ps; the stage was stopped. With buffer removal and
gate cloning off at this stage (``21d0c18``) the setup repair ended at -42.7
ps (334 endpoints) and the stage saved -69.4 ps setup, -3.3 ps hold, TNS
-6,938.5 ps.

The worst paths after the stage are the stall decision into the window's
row clock gate (hash register to ``u_window.u_cur_gate``), the SRAM address
and write data of banks 5, 6, 9 and 13, and the registered ``seg_ready``
output. The row clock gate's clock pin comes 100 ps before its 256
registers (gate 20 ps, three buffer levels below it), and the launching hash
register, itself behind the hash unit's gate, is clocked at the late end of
the tree: at the clock stage the gate's clock pin stood 191 ps before the
launch at SS.

4. Trials that were not taken
=============================

Each on this run's stitched database, clock stage only, in a worktree of
its own:

=====================================  ==========  ==========  ====================================
Trial                                  Setup (ps)  TNS (ps)    Result
=====================================  ==========  ==========  ====================================
this run (tolerance 30, no split)      -63.4       -3,997.8    taken
clock gates split at 16 loads          -78.1       -4,712.4    518 gate copies; the enable nets
                                                               grew and the stall decision got
                                                               worse; not taken
balance tolerance 10 ps                -76.0       -9,779.8    sinks 521.7 to 564.6 ps; more chain
                                                               cells under the 5% derate; 9,150
                                                               hold buffers; not taken
RTL before 5ee0b1a (first clock run)   -110.5      not read    the change was made
=====================================  ==========  ==========  ====================================

5. Detailed route and the routed ECO
====================================

The route stage (``flow/common/detail_route.tcl``) moved the SRAMs onto the
tracks, set 2,651 cells outside the keep-outs, removed 2,560 power vias in
front of the SRAM pin edges and routed M2 to M6 at 8 threads:

================  ==========  ==========
Pass              Markers     Time
================  ==========  ==========
0                 66,706      30 min
1                 12,549      33 min
2                 10,428      26 min
3                 929         15 min
4                 98          4 min
5, 6 (guides)     71          
7 (stubborn)      0           
================  ==========  ==========

The route took 2 h 15 min (02:16 to 04:31) and peaked at 34.2 GB. The stage
saved the router's result as ``route_drt.odb`` and started the timing ECO in
the router's session (``flow/common/route_eco.tcl``). On the extracted
routed database before the ECO: setup -67.6 ps at SS, TNS -5,126.2 ps, hold
-15.4 ps at FF, three pins over the transition limit. The edits ran:

* port registers: 668 clock pins, none more than 35 ps before the mean;
* hold: 770, 185 and 10 endpoints under 6 ps in three rounds, 962 cells,
  one endpoint left for its setup slack;
* transition: ``_64219_`` OR3x1 to OR3x2, ``_65429_`` OR4x1 to OR4x2 and
  ``place10161`` BUFx3 to BUFx4, then BUFx5.

The router's second call did not route only the touched nets: it assigned
tracks to all 302,719 vertical wires again and its first pass ended with
12,623 markers after 17 minutes, at the first route's pace. It was stopped
at the start of its second pass, since the whole route would have taken
about two more hours. The lane's ECO is off (``flow/hpf_lane/route_eco.tcl``)
and the route stage's output is the router's own result: ``route.odb`` is
``route_drt.odb``, and the stage was marked current with ``make route-lane
OPENROAD=true`` after the setting was changed, which is what the stage writes
with the ECO off. The ECO's edits are the fix for the hold and transition
misses below; the route after them is open.

6. Final database, views and GDS
================================

===========================  ==========================================
Figure                       final.odb (run lane-06)
===========================  ==========================================
Standard cells               63,836 (8,884.1 um2), without taps and fill
Flops and latches            9,302 scan flops, 8 lockup latches
Clock gates                  172, ICGx1 SL
Fill and decap cells         96,002 (14,063.2 um2)
Utilization                  54.3% (core 214.70 x 153.36 um)
Die area                     33,726.7 um2 (goal at most 33,730 um2)
Hold buffers                 8.38% of the cell area
SLVT share                   12.05% of the standard cells
Router markers               0
GDS                          112.1 MB
===========================  ==========================================

``make views-lane`` wrote the abstract, netlist, SPEF, constraint copies
and one Liberty view a corner, each corner in its own session (71, 71 and 67
s), and ``make gds-lane`` the GDS. The routed picture is ``final.png``
beside this record.

7. Sign-off and the project's checks
====================================

``signoff run signoff/hpf_lane.toml -j 6 --record`` on the final database
(``make check-signoff-lane``, 1,525 s): SIGNOFF FAIL, 25 checks passed,
slack and electrical open on their pending rows, and clocks failed only on
its stale pending row: "nothing fails under the pending row hpf_lane:clocks:
remove the row"; the row is removed. ``signoff run --only
clocks,slack,electrical`` on the same database with the row removed: clocks
PASS (15 of 15 items), slack and electrical OPEN on their rows. Every other
check passed, ir at the lane's 1.4% and the die-area goal among them. The
open failures:

=======  ======  ==============================  ==============================
Mode     Corner  Setup                           Hold
=======  ======  ==============================  ==============================
func     SS      -67.6 ps (296 endpoints)        -0.4 ps (4 endpoints)
func     TT      met                             -0.03 ps (1 endpoint)
func     FF      met                             -9.6 ps (164 endpoints)
shift    all     met                             as func
capture  all     met                             as func
=======  ======  ==============================  ==============================

The worst setup paths (``lane-06-excerpts.txt``): bank 0's reset register
into bank 1's write data (-67.6 ps), the hit collection from a hit buffer's
valid bit into the collect register (-66.0 ps; the change of ``5ee0b1a``
took the credit bit off this path, but the round robin and the 16-way hit
multiplexer still fill the cycle), the filter command's bank select into
bank 14 (-53.6 ps), and the stall decision into the window's row clock gate.
The worst hold endpoints at FF are SI pins in the segment buffer and the
``seg_`` port registers' D pins behind the 0 ps minimum input delay. Three
pins are over the 320 ps transition limit at SS (worst ``_64220_/B``, 370.3
ps). The port registers' clocks now pass the clocks check (``anchor_len[2]``
was 69.7 ps early in lane-05). The ir check passes at the lane's share of
1.4%, and the die area (33,726.7 um2) meets its goal.

The project's checks on the same database (``make check-*``, one line each in
``build/summary/``):

========================  ====================================================
Check                     Result (run lane-06)
========================  ====================================================
chain descriptions        8 chains walked from the routed database, equal to
                          the stitch's
scan flush                PASS, 8 chains; DR-07: 0 of 95,328 samples with an
                          SRAM enable high in shift, 18 macros
scan enable               PASS: every SE pin from ``scan_en``
four-state reset          PASS: 3 control outputs known in every cycle after
                          ``rst_n``, from an all-X start
SLVT share                12.05% (at most 25%)
hold-buffer share         8.38% (under 10%)
utilization               54.32% (53% +/- 3 points)
SRAM clock advance, FF    57.7 ps (``u_segbuf.u_sram1``) to 91.1 ps (bank
                          1), none short of 40 ps
IR, functional            VDD 1.200%, VSS 1.302% (share 1.4%)
IR, shift slot            VDD 0.572%, VSS 0.766%
========================  ====================================================

The IR maps are in ``ir/`` beside this record (``func_VDD.png``,
``func_VSS.png``, ``shift_VDD.png``, ``shift_VSS.png``), from
``make ir-lane-func`` and ``make ir-lane-shift`` with the shift slot from
``make shift-vcd-lane``.

8. Next
=======

* The routed ECO: the edits are right, but the router's second call in the
  same session redid the whole lane. An ECO route that keeps the routed
  wires (the router's incremental mode, or the edits made at the global
  route with hold margin for the routed parasitics) is the next step for the
  hold and transition misses.
* The stall decision and the clock gates: the row gate's clock pin comes
  100 ps before its registers. Splitting the gates by cluster and a tighter
  balance were tried and made setup worse (section 4). The next step is in
  the RTL: the window's row and window registers loaded through a
  multiplexer at D on the stall decision, with a clock gate that looks one
  cycle ahead, so that the decision ends at a flop's D; it needs a review
  before its RTL.
* The SRAM write data and address: the trim brings an SRAM back only in
  steps of one BUFx2 (about 31 ps at FF), so most SRAMs lead by 60 to 90 ps
  where 40 are needed; a finer step (the balance's BUFx8 driver cell) would
  return about 20 to 40 ps of setup to each.
* The hit collection: the round robin and the 16-way multiplexer into the
  collect register fill the cycle; a two-level choice (four groups of four)
  with a registered group grant is the next structure to review.
