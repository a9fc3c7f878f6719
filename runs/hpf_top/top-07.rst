=====================================================================
top-07, the top rebuilt on the routed lane's views, routed and judged
=====================================================================

This run took the top (RTL ``1695b32``, unchanged since top-01; frozen at
``272a405``) from its power grid through placement, scan stitching, the
clock tree, global and detailed routing, the ECO stage, GDS and sign-off.
Every stage reads the views that ``make views-lane`` wrote from the routed
lane of run lane-05, so the top is built and judged against the same lane.
The chain was one ``make top`` call (log ``build/hpf_top/logs``); the lane's
stages were held with ``-o`` (the lane's databases are those of lane-05).

1. Why the top was rebuilt
==========================

The pre-route databases of run top-06 were placed against the lane views of
the lane's global route, and routed against the routed lane. The two
abstracts have the same 604 pins but not the same obstructions: the routed
lane's M1 to M6 obstruction reaches 154.883 um, the global-route lane's
154.463 um, on a 155.52 um tall outline (both read with OpenROAD from the
LEF and from top-06's ``global_route.odb``). A top route in the 0.42 um strip
between them could meet the lane's own wires in the merged GDS. The power
grid stage of top-06 had also left no record of its inputs, so make rebuilt
the top from there on.

2. Clock tree and balance
=========================

``reports/clock_balance.txt`` and ``reports/sram_clock_advance.txt`` of the
clock stage (142 s):

==========================================  ==================================
Figure                                      After the tree and balance
==========================================  ==================================
Lane offset (inner clock latency)           323.8 ps at SS, 209.2 ps at FF
clk sinks, SS (lanes with inner latency)    694.6 to 890.4 ps, mean 870.1 ps;
                                            5% of sinks below 857.1 ps
clk sinks, FF                               434.9 to 581.4 ps, mean 535.6 ps
hclk sinks, SS                              294.8 to 315.6 ps
SRAM clock advance at FF, lead 140 ps       43.8 to 81.4 ps, none short
Hold buffers after the tree                 4,053
Setup WNS at SS, scan ports free            -345.9 ps
Hold WNS, scan ports free                   +6.0 ps
==========================================  ==================================

The spread of the clk sinks is wider than in top-06 (825.3 to 872.8 ps): the
balance's fourth round still found sinks at 694.6 ps that no chain reached.
Clock arrivals grouped by the first cell of the tree that is not a buffer
(an OpenSTA session on ``clock.odb`` at SS, placement parasitics) show why:
the clock stage's setup repair cloned clock cells. ``clone_1_u_clkmux_core.u_mux``,
``clone_2_`` and ``clone_3_u_clkmux_core.u_mux`` (copies of the core clock
mux, 98, 20 and 5 sinks, from 783.0 ps), ``clone_1_u_clkmux_lane3.u_mux``
(lane 3's clock pin) and ``clone_1__16655_`` (a clock gate) were made after
the balance had walked the tree, and sinks behind them start 100 ps or more
early. The repair of the clock stage and the global route must not clone
gates (``-skip_gate_cloning``); that is a change for the next run. The four
lane reset registers, on the lanes' clock muxes, arrive at 543.4 to 557.2 ps
at SS, as they stand beside the lane's clock pin without the lane's inner
latency.

3. Global route
===============

No overflow. Usage 6.3% on M2, 13.7% on M3, 4.3% on M4, 9.2% on M5, 2.7% on
M6 and 3.6% on M7; 654,568 um of wire. The stage's repair added 1,133
buffers in 508 nets for transition, sized 234 cells for setup (160 of 640
failing endpoints taken, the repair stopped at its iteration cap) and added
310 hold buffers. Stage time 2,462 s, most of it in hold repair, which held
at -71.5 ps on ``u_cdc.core_reset_q``'s scan input for over 500 iterations
while the total fell.

Timing on the global route's parasitics, func at SS with ``scan_en`` and
``test_mode`` at 0 (``flow/common/case_timing.tcl`` on ``global_route.odb``,
reports ``build/hpf_top/reports/case_groute_*.txt``):

* setup WNS -698.1 ps, TNS -126,517.2 ps, 330 of the 400 endpoints read;
* hold WNS -3.6 ps with the scan ports free.

The failing classes are those of top-06: the configuration broadcast to
lanes 3 and 2 (-698.1 ps at ``u_lane3/cfg_enable``, -691.7 ps at
``u_lane3/cfg_bank[2]``), a top chain's end to ``scan_out[3]`` (-645.3 ps),
the ingress slot registers' scan inputs (-624.0 ps), a clock gate's enable
(``clone_1__16655_/ENA``, -551.5 ps), the lanes' ``scan_in`` from the
previous lane's lockup latch (-403.4 ps), and ``ahb_hrdata`` (-407.4 ps).

4. Detailed routing
===================

The routing stage moved the four tail-store SRAMs onto the tracks, set cells
back from their pin edges and removed the power vias in front of them, as in
top-06, and routed on M2 to M7, clocks from M5. The router now writes its
marker report every fifth pass (``reports/route_drc.rpt-N.rpt``). Markers by
pass (``logs/route-top.log``):

======  ========  ======  ========  ======  ========
Pass    Markers   Pass    Markers   Pass    Markers
======  ========  ======  ========  ======  ========
0       81,191    10      207       30      133
1       5,825     15      178       35      104
2       3,290     20      176       38      58
3       364       25      171       40      55
5       257       28      163       43      88
======  ========  ======  ========  ======  ========

The first five passes took 70 minutes; after pass 35 each took 1 to 8
minutes, as the few tiles left run one at a time.

Where the markers stand
-----------------------

Every one of the 207 markers of pass 10 stands within 0.63 um of a lane's
west edge (a short script over ``route_drc.rpt-10.rpt``, each marker's centre
against the four lane outlines of ``reports/floorplan_macros.txt``): 169
shorts on M2 to M7, 9 end-of-line keep-outs on M4, 15 spacing and 2
end-of-line spacing markers on M4, M6 and M7, and 12 cut-spacing markers on
V6; 69 at lane 0, 60 at lane 1, 47 at lane 2 and 31 at lane 3. Each lane has 340 pins on its west edge, M4 rectangles 0.084 um long
at a 0.096 um pitch (every second M4 track), grouped in three bands of 83 to
104 pins. The shorts are of two kinds:

* a top net's access to a lane pin, with a via stack up to M5 or M6 that
  stands inside the lane's outline and so meets the lane's obstruction on
  those layers (``inst:u_lane0 net:net16343`` and the like);
* two top nets side by side on M4 just west of the edge (x 67.56 to
  67.86 um), where all 340 wires leave the edge on alternate tracks.

This first route was stopped at pass 45 (88 markers, every one at a lane's
west edge), since each late pass took 1 to 8 minutes and the stage writes no
database before its end.

The top's standard cells and its M2 to M5 power via stacks stood right up to
the lanes' west edges. The route stage now gives the lanes' west edges the
keep-out and via clearance that the SRAM pin edges have (``pin_edge_blocks``
in ``flow/hpf_top/backend.tcl``), and the top's router ends at pass 24
(``route_end_iteration``). A trial of the stage without the detailed route,
on this run's global-route database, set 3,941 cells back, removed 14,309
power vias in front of the eight pin edges, legalized every cell and routed
globally without overflow (6.7% on M2, 14.7% on M3).

Second route
------------

The route stage was run again from the same global-route database with
these changes (commit ``ddfec84``; 5,656 s, 22.1 GB peak, 8 threads):

======  ========  ======  ========  ======  ========
Pass    Markers   Pass    Markers   Pass    Markers
======  ========  ======  ========  ======  ========
0       80,485    5       194       15      157
1       5,221     8       174       20      136
2       2,919     10      172       24      131
3       336       12      166
======  ========  ======  ========  ======  ========

The keep-out did not change the outcome. All 131 markers at the end
(``reports/route_drc.rpt``: 112 shorts, 6 end-of-line keep-outs, 6 spacing
and 7 cut-spacing markers) again stand at the lanes' west edges, 36 at lane
0, 38 at lane 1, 18 at lane 2 and 39 at lane 3. 104 of them are a top net
against a lane's obstruction: the router reaches a pin from above, with a
via stack from M4 to M5, M6 or M7 whose centre stands 0.1 to 0.45 um inside
the lane's outline (for example ``net9781`` at (68.12, 540.58) um, lane 3's
edge at x = 67.776 um), where the pin is only 0.084 um long and the lane's
obstruction covers M1 to M6 all round it. The rest are two top nets side by
side on M4 just west of the edge, or on M7 above it. The cause is the lane's
pin pattern, not the top's cells: 340 pins on alternate M4 tracks leave no
track free beside a pin for a wire to turn, so the router climbs at the
pin. The fix is in the lane's pin plan (pins every fourth track, or on two
layers, or longer pins with the obstruction cut back around them) and needs
a new lane; it is listed in ``signoff/pending`` under the top's drc row.

5. Final database
=================

The ECO stage removed 2,466 power fill patches cut from their via stacks in
front of the pin edges and made no timing edit. ``final.odb``: 20,643
standard cells (2,998.5 um2), utilization 62.8% of the core as the
specification counts it, 623,074 um of wire and 310,814 vias. Hold buffers
are 11.43% of the standard-cell area (4,701 cells, 342.7 um2;
``scripts/hold_share.py``), over the specification's 10%; SLVT cells are
4.98% (``scripts/vt_share.py``). ``final.png`` beside this record is the
routed top.

6. Scan flush of the routed netlist
===================================

``make flush-top`` on ``final.v`` with the lane's ``final.v`` in each copy
(zero-delay Verilator runs of ``scripts/scan_flush.py``, seeds 1 and 2):
every chain passes, lengths 5,006 to 5,010 scan flops and polarity as
described in ``scan_chains.txt``; no net bit without a driver or with two;
and no SRAM's ``ce_in`` or ``we_in`` seen high while ``scan_en`` is 1 at any of
the 76 macros (DR-07).

7. Sign-off
===========

``signoff run signoff/hpf_top.toml --record -j 8`` on ``final.odb`` and
``final.gds`` (commit ``ddfec84``, the RTL before the configuration stage;
run from a worktree of that commit with this build folder).

Verdict SIGNOFF FAIL after 3,588 s, 16 checks passed: lock, design, size,
structure, placement, bench, parasitics, corners, exceptions, constrained,
sdc, coverage, macros, power, mutants, goals. Not applicable: rebuilt,
frozen, antenna (the kit has no antenna rules), faults, record (16 figures
written to ``runs/signoff.csv``). Failed, each a row of ``signoff/pending``
with its cause: gatesim, equiv, rtl, crossings, grid, routing, drc, lvs,
slack, clocks, electrical, levels (the lane's own run fails); ir stopped with
an error (VDD and VSS not in one piece). The drc deck ran on 504 of the
die's 2,516 windows and found 8 markers, all at the lanes' west edges.
Power at the functional load: 436.5 mW.

Timing from the run's reports (``timing/MODE/CORNER/sta.tsv``), worst slack
and the endpoints listed with negative slack:

========  ======  =========================================  ==========================================
Mode      Corner  Setup                                      Hold
========  ======  =========================================  ==========================================
func      SS      -624.8 ps, ``u_lane3/cfg_bank[2]`` (616)   -15.4 ps, ``u_lane0/scan_in[2]`` (8)
func      TT      -442.0 ps, ``scan_out[3]`` (216)           -15.0 ps (1)
func      FF      -318.6 ps, ``scan_out[3]`` (49)            -15.8 ps (13)
shift     SS      -45.8 ps, ``lane0_rst_n`` from ``rst_n``   -440.4 ps, ``u_ahb.rdata_hi[8]/SI`` (295)
shift     FF      +196.3 ps                                  -297.8 ps (322)
capture   SS      -45.8 ps                                   -440.4 ps (295)
capture   FF      +196.3 ps                                  -297.8 ps (322)
========  ======  =========================================  ==========================================

The shift-mode hold misses are the largest finding of this run. The worst
path (``timing/shift/SS/hold.rpt``) runs from ``u_cdc.busy_q[2]``, clocked
through ``clone_3_u_clkmux_core.u_mux``, to the scan input of
``u_ahb.rdata_hi[8]``, clocked through ``clone_1_u_clkmux_ahb.u_mux``. In
shift mode both copies take ``shift_clk4`` from ``u_testclk.u_phase4``, but
the second is reached through nine repair buffers and long wires and its
register's clock comes 551 ps later (9.294 ns against 8.743 ns at SS).
Both muxes are copies that the clock stage's setup repair made after the
balance (section 2), and the balance itself counts only the functional
roots, clk and hclk, not the shift clock's path from the phase gate to the
muxes. The top's repair no longer clones gates; the balance has still to
take the shift clock's paths into account.

The gate-level runs from all ones failed because the top bench judged
records before reset had acted; the bench is fixed (commit ``fbc6a30``)
and ``signoff run --only bench,gatesim`` on this run's netlists then passed
16 of 16 and 22 of 22 (``build/signoff/top_benchfix``).

8. Flat timing
==============

``make flat-top`` (``flow/common/flat_sta.tcl``, six OpenSTA sessions on the
top's and the lane's final netlists and extracted SPEF from the two sign-off
runs, all four lane copies, propagated clocks; ``scripts/flat_summary.py``):

========  ======  ===================  =======  ===================  =======
Mode      Corner  Setup WNS, TNS (ns)  Failing  Hold WNS, TNS (ns)   Failing
========  ======  ===================  =======  ===================  =======
func      SS      -0.677, -147.932     955      -0.025, -1.010       93
func      FF      -0.293, -5.299       55       -0.009, -0.870       294
shift     SS      -0.046, -0.046       1        -0.440, -45.691      295
shift     FF      +0.198, 0.000        0        -0.298, -41.656      544
capture   SS      -0.046, -0.046       1        -0.440, -45.691      295
capture   FF      +0.198, 0.000        0        -0.298, -41.655      544
========  ======  ===================  =======  ===================  =======

The flat setup WNS in func at SS (-676.8 ps) is 52 ps worse than sign-off's
hierarchical figure (-624.8 ps), the hold WNS in func at SS 9.6 ps worse
(-25.0 against -15.4 ps), and the flat run counts 955 failing endpoints, as it
sees the paths that end inside the lanes; shift and capture agree with
sign-off to the picosecond.

9. IR
=====

``make ir-top-func`` on ``final.odb`` stopped with PSM-0069: VDD is not
connected at the endcaps of the rows in the 6.0 um channels between the
paired tail-store SRAMs (``PHY_EDGE_ROW_1765_2_Left_377`` at x = 22.464 um
and others), the same cut as sign-off's grid check. No IR figure of the
routed top exists yet; top-06's figures on the global-route database stand
(``ir/`` beside top-06's record).
