===============================================================
top-08, the top rebuilt from synthesis, routed and judged again
===============================================================

This run took the top from synthesis through scan stitching, the clock
tree, global and detailed routing, the ECO stage, GDS and sign-off, on the
views of the routed lane of run lane-05 (the lane's stages were held: ``make
LANE_SOURCE_STAGE= top``). The layout is built at commit ``7bbc2f6``.

1. What changed since top-07
============================

* RTL: the configuration register stages (``hpf_cfgstage``, one per lane in
  each direction; commits ``26a239e`` and ``e686295``), and the scan joins
  between the levels written in the top's RTL (``734e1f0``): ``scan_in`` to
  lane 0, each lane's ``scan_out`` to the next lane's ``scan_in``, lane 3's
  ``scan_out`` to ``scan_out``. Top synthesis: 11,793 cells.
* Scan stitch: the joins are checked, not made; each top segment starts at
  lane 3's pin and ends at the ``scan_out`` port buffer, and the last flop of
  each segment is a ``clk`` register (``7bbc2f6``).
* Clock stage: the setup repair no longer clones gates
  (``-skip_gate_cloning``, added after top-07).
* Detailed route: a rail piece whose every power via stack stands in a pin
  edge's via clearance keeps its farthest stack (``734e1f0``); the router
  ends at pass 24, with the keep-out and via clearance at the lanes' west
  edges, as in top-07's second route.

A first attempt of this run, with the stitch of ``734e1f0``, moved the loads
of lane 3's ``scan_out`` nets to each segment's end. Those loads were the
first of placement's repair buffers between lane 3 and the ports, so each
segment's end went back to lane 3 and down again: ``scan_out[0]`` missed
setup by 1,903.4 ps in func at SS at the global route, and the attempt was
stopped at the start of its detailed route. The stitch of ``7bbc2f6``
removes those repair buffers instead; the run was taken again from the
stitch on.

2. Scan stitch
==============

``reports/scan_chains.txt`` of the stitch stage (16 s): eight chains of
5,079 to 5,084 elements, 479 or 480 top flops each, a spread of 0.10%; 3,838
top scan flops. The four lane reset registers are left out as flops of other
shift phases. Segment 0's last flop was a register of another clock root,
and ``u_cdc.read_lane[1]`` moved from position 396 to the segment's end.

3. Clock tree and balance
=========================

``reports/clock_balance.txt`` and ``reports/sram_clock_advance.txt`` of the
clock stage (151 s):

==========================================  ==================================
Figure                                      After the tree and balance
==========================================  ==================================
Lane offset (inner clock latency)           323.8 ps at SS, 209.2 ps at FF
clk sinks, SS (lanes with inner latency)    712.7 to 762.8 ps, mean 741.3 ps
clk sinks, FF                               420.0 to 513.3 ps, mean 466.2 ps
hclk sinks, SS                              294.7 to 317.0 ps
SRAM clock advance at FF, lead 140 ps       39.1 to 67.5 ps, one short
                                            (``u_tailstore.u_sram2``)
Hold buffers after the tree                 3,731
Setup WNS at SS, scan ports free            -363.7 ps, TNS -24,816.8 ps
Hold WNS, scan ports free                   +6.0 ps
==========================================  ==================================

The clk sinks spread over 50.1 ps, against 195.8 ps in top-07. The tree
builder itself still copies clock cells: ``clone_1_u_clkmux_core.u_mux``,
``clone_1_u_clkmux_ahb.u_mux``, ``clone_1_u_clkmux_lane3.u_mux`` and
``clone_1__17490_`` (a clock gate) are in ``clock_tree.odb`` but not in
``stitch.odb``. The setup repair made none (``-skip_gate_cloning``); the
tree builder of this OpenROAD moves and copies clock gaters and has no
option that turns this off. The balance walks the copies as it walks the
originals, so the functional tree stays balanced.

In shift mode the copies matter. An OpenSTA session on ``clock.odb`` with
the shift constraints (placement parasitics) finds the registers of
``shift_clk4`` from 746.1 to 1,031.0 ps at SS, by mux: the AHB mux's 56
registers at 746 to 749 ps, its copy's 157 at 912 to 995 ps, the core mux's
2,065 at 775 to 1,031 ps and its copy's 170 at 847 to 942 ps. The worst
shift hold there is -312.7 ps at SS (92 failing endpoints). The clock
stage now balances the muxes' test inputs (commit ``a29f01c``, not in this
run): on a copy of this run's ``clock.odb`` it put 25 BUFx2 on the test
inputs, brought the four muxes' latest registers to 631.2 to 642.5 ps, and
the worst shift hold on ``shift_clk4`` to -126.2 ps.

4. Global route
===============

No overflow after the router's extra iterations. Usage 5.8% on M2, 13.3% on
M3, 4.7% on M4, 9.6% on M5, 3.2% on M6 and 4.1% on M7; 659,503 um of wire.
The stage's repair added 1,019 buffers in 483 nets for transition, sized 135
cells and added 18 buffers for setup (121 of 486 failing endpoints taken,
stopped at its iteration cap) and added 1,478 hold buffers (595 endpoints).
Stage time 2,388 s.

Timing on the global route's parasitics, func at SS with ``scan_en`` and
``test_mode`` at 0 (``flow/common/case_timing.tcl``, reports
``build/hpf_top/reports/case_groute_*.txt``): setup WNS -721.0 ps, TNS
-94,917.2 ps; hold WNS -33.3 ps with the scan ports free.

The failing classes by their worst endpoint:

* the read-back, 64 ``core_rdata`` bits down to -721.0 ps. The worst path
  starts at the lane select ``u_cdc.read_lane[1]``, crosses the die in
  1.2 ns of buffered wire to the select gates beside the four stages and
  comes back to ``core_rdata``. The stages now gate their words by a
  registered one-hot select, so that the engine ORs the four words with no
  select (commit ``677eab1``, not in this run);
* the lanes' ``scan_in`` from the previous lane's lockup latch, -537.6 ps
  (shift paths timed at the functional clock, as ``scan_en`` is free here);
* the ingress registers ``u_ingress.port_beat`` from the ``in_*`` ports,
  -202.5 ps on 172 D pins, and one scan input at -526.1 ps;
* ``ahb_hrdata``, -514.4 ps: the read multiplexer's select and data spread
  between the AHB registers and the south edge's ports;
* the configuration broadcast, -447.5 ps (``cfg_anchor_len``), -445.5 ps
  (the engine's ``cfg_valid`` registers, placed beside the stages) and
  -415.9 ps (lane 3's stage, ``lane_cfg_bank[13]``): the engine's registers
  still reach the far stages within one cycle. top-07 missed here by
  -698.1 ps;
* ``scan_out``, -411.6 ps.

5. Detailed routing
===================

The routing stage (3,809 s, 20.2 GB peak, 8 threads) moved the four
tail-store SRAMs onto the tracks, set 3,824 cells back from the eight pin
edges, removed 14,147 power vias and landing pads in front of them and kept
4,932 as their rails' last stacks, and routed on M2 to M7, clocks from M5.
Markers by pass (``logs/route-top.log``):

======  ========  ======  ========  ======  ========
Pass    Markers   Pass    Markers   Pass    Markers
======  ========  ======  ========  ======  ========
0       73,491    5       300       17      313
1       4,598     10      231       20      202
2       2,731     12      210       22      199
3       406       15      209       24      197
======  ========  ======  ========  ======  ========

All 197 markers at the end (``reports/route_drc.rpt``: 155 shorts, 26
spacing, 10 cut-spacing and 6 end-of-line keep-out markers) stand within
1.4 um of a lane's west edge (x 67.60 to 69.14 um, the edges at 67.776 um):
65 at lane 2's edge and 23 just inside it, 53 and 10 at lane 0, 36 at lane 1
and 10 at lane 3. 20 of them are top nets against the lanes' M6 supply
straps. The cause is the one found in top-07, the lane's pin pattern; the
lane's pins now go on every third track (commit ``b1b2598``), which needs a
new lane.

6. Final database
=================

The ECO stage removed 1,233 power fill patches cut from their via stacks in
front of the pin edges and made no timing edit. ``final.odb``: 22,081
standard cells (3,244.1 um2), utilization 62.94% of the core as the
specification counts it (``scripts/utilization.py``). Hold buffers are
11.71% of the standard-cell area (5,209 cells, 379.7 um2;
``scripts/hold_share.py``), over the specification's 10%: 3,731 came from
the clock stage and 1,478 from the global route. SLVT cells are 5.20%
(``scripts/vt_share.py``). ``final.png`` beside this record is the routed
top.

7. Scan flush of the routed netlist
===================================

``make flush-top`` on ``final.v`` with the lane's ``final.v`` in each copy
(zero-delay Verilator runs of ``scripts/scan_flush.py``, seeds 1 and 2):
every chain passes, lengths 5,079 to 5,084 scan flops and polarity as
``scan_chains.txt`` gives them, through the scan joins of the RTL; no net bit
without a driver or with two; and no SRAM's ``ce_in`` or ``we_in`` seen high
while ``scan_en`` is 1 at any of the 76 macros (DR-07), in 1,594,502 samples
a seed.

8. Sign-off
===========

``signoff run signoff/hpf_top.toml --record -j 8`` on ``final.odb`` and
``final.gds``, from a worktree of commit ``7bbc2f6`` with this build folder
(2,337 s for the drc check, about 45 minutes in all).

Verdict SIGNOFF FAIL, 16 checks passed: lock, size, structure, design,
placement, parasitics, corners, bench, macros, power, coverage, constrained,
exceptions, sdc, mutants, goals. Not applicable: frozen, antenna (the kit
has no antenna rules), rebuilt, faults, record (16 figures written to
``runs/signoff.csv``). Open, each a row of ``signoff/pending`` with its
cause: electrical, slack, clocks, lvs, ir, routing, drc, levels (the lane's
own run fails).

gatesim, equiv, rtl, crossings and grid failed on one item each: "nothing
fails under the pending row": every other item of each passed, and their
rows, written for top-07, are removed. ``signoff run --only
equiv,rtl,crossings,grid,gatesim`` with the rows removed, on the same
databases, is given below. What that means:

* equiv: the lanes' ``scan_in`` pins now match the synthesized netlist, as
  the scan joins are in the RTL;
* rtl: the final netlist matches the RTL. In top-07 the register matching
  on the AHB command path failed, with its cause not found; this run's
  netlist matches, and the difference between the two was not traced;
* crossings: every top chain ends on a ``clk`` register, so ``scan_out``
  starts no crossing from ``hclk``;
* grid: VDD and VSS are each in one piece; the route stage keeps each
  rail's last power stack in the tail-store channels;
* gatesim: the runs from all ones pass with the bench of ``fbc6a30``.

Power at the functional load: 438.1 mW, each lane at the 100.3 mW of its
own run.

Timing from the run's reports (``timing/MODE/CORNER/sta.tsv``), worst slack
and the endpoints listed with negative slack (outputs included):

========  ======  ===============================================  ===================================================
Mode      Corner  Setup                                            Hold
========  ======  ===============================================  ===================================================
func      SS      -547.8 ps, ``core_rdata[53]`` (541)              -33.9 ps, ``seg_data[211]/SI`` (91)
func      TT      -409.8 ps, ``scan_out[6]`` (165)                 -22.7 ps (86)
func      FF      -306.6 ps, ``scan_out[6]`` (87)                  -19.4 ps, ``u_ingress.slot[0][291]/SI`` (273)
shift     SS      -289.0 ps, ``lane0_rst_n`` from ``rst_n`` (1)    -301.0 ps, ``u_sync_hrst.stage1/D`` (288)
shift     TT      -94.4 ps (1)                                     -260.8 ps (280)
shift     FF      +24.7 ps                                         -224.7 ps (389)
capture   SS      -289.0 ps (1)                                    -301.0 ps (288)
capture   TT      -94.4 ps (1)                                     -260.8 ps (280)
capture   FF      +24.7 ps                                         -224.7 ps (389)
========  ======  ===============================================  ===================================================

Setup in func at SS, by class (worst endpoint): the read-back, -547.8 ps
from ``u_cdc.read_lane[1]`` to ``core_rdata`` (64 endpoints); ``scan_out[6]``,
-546.6 ps; the top segment's first scan input from lane 3, -482.5 ps; the
lanes' ``scan_in`` from the previous lane, -453.3 ps; ``ahb_hrdata``, -391.2
ps; the configuration broadcast to the stages, -347.5 ps
(``lane_cfg_wdata``, ``lane_cfg_row``); and ``in_data`` to the ingress port
registers, -180.9 ps on 297 endpoints. top-07's worst, the broadcast to lane
3 at -624.8 ps, is now -347.5 ps with the stages.

Shift hold improved from -440.4 to -301.0 ps at SS and from -297.8 to
-224.7 ps at FF. The worst is ``hresetn`` into its synchronizer's first
stage, an input with no minimum delay against a late ``shift_clk4``; the
next are scan inputs of registers behind the core clock mux fed from
registers behind the AHB clock mux (``u_ahb.rdata_hi[6]`` to
``core_rdata[28]/SI``, -286.7 ps), the copies' skew that section 3 shows.
The flow repairs hold in func only; shift hold has no repair of its own.

The electrical check finds transition over 320 ps on 52 to 59 pins in every
mode and corner; the worst are the ports ``scan_out[5]`` (716.7 ps at SS)
and ``scan_out[0]`` (597.1 ps). Placement's setup repair had removed their
port buffers, and the stitch kept the port nets' drivers, repair buffers,
208 um from the ports. The stitch now sets each port net's driver at its
port (commit ``40a7bae``, not in this run). The clocks check finds 10 of the
448 port registers up to 53.6 ps before their mean at SS (45.45 ps allowed;
173.0 ps in top-07) and five clock pins of the test clock's divider over
60 ps of slew at TT (157.3 ps). The drc deck, on 504 of the die's 2,516
windows, finds 24 markers, all at x 67.89 to 69.04 um: M7 spacing (20), M6
bends (2) and V6 spacing (2); lvs finds 13 shorts there, two of which join
VDD and VSS through top nets.

The five checks that failed only on their stale rows were run again with
the rows removed (``signoff run signoff/hpf_top.toml --only
equiv,rtl,crossings,grid,gatesim -j 4``, same worktree and databases, out
folder ``build/signoff/top08_rows``): equiv 6 of 6, crossings 11 of 11, rtl 6
of 6, gatesim 22 of 22 and grid 7 of 7 items passed (SIGNOFF PARTIAL, as
``--only`` gives at best).

9. Flat timing
==============

``make flat-top`` (``flow/common/flat_sta.tcl``, six OpenSTA sessions on the
top's and the lane's final netlists and extracted SPEF from the two sign-off
runs, all four lane copies, propagated clocks; ``scripts/flat_summary.py``,
``build/flat/summary.txt``):

========  ======  ===================  =======  ===================  =======
Mode      Corner  Setup WNS, TNS (ns)  Failing  Hold WNS, TNS (ns)   Failing
========  ======  ===================  =======  ===================  =======
func      SS      -0.548, -109.427     899      -0.034, -0.919       95
func      FF      -0.274, -5.849       88       -0.043, -5.617       650
shift     SS      -0.289, -0.289       1        -0.301, -30.192      288
shift     FF      +0.023, 0.000        0        -0.227, -27.967      638
capture   SS      -0.289, -0.289       1        -0.301, -30.192      288
capture   FF      +0.023, 0.000        0        -0.227, -27.967      638
========  ======  ===================  =======  ===================  =======

The flat figures agree with sign-off's hierarchical ones on the worst setup
in every mode at SS and on the worst shift hold at SS. At FF the flat run
reads hold 23.1 ps worse in func (-42.5 against -19.4 ps) and 1.8 ps worse
in shift, and counts more failing endpoints, as it sees the paths that end
inside the lanes. Its func setup at FF reads 32.8 ps better on the same
path (``cfg_rdata[175]`` to ``scan_out[6]``, -273.8 against -306.6 ps); that
difference is not traced.

10. IR
======

The grid is in one piece, so the routed top has IR figures for the first
time.

Sign-off's ir check (functional load, each lane at 100.3 mW): VDD 1.74%
(12.2 mV at lane 0), VSS 4.60% (32.2 mV at lane 2), against 2.4%. The check
puts each lane's load on the lane's centre line: its current report
(``build/signoff/hpf_top/ir/VSS.current.csv``) has one node at x = 176.208 um
on each of a lane's 29 M6 VSS straps, 116 for the four lanes, each carrying
about 5 mA, and no other load inside the lanes. VDD's bump column at
x = 175 um stands over that line; VSS's columns at x = 150 and 200 um stand
25 um off it. The project's IR run below spreads each lane's load over its
M6 pins along their length and reads 2.1 mV on VSS in the channel between
lanes 1 and 2 at x = 174 um, where the check reads 23 mV. The analysis that
both use draws a hardened block's whole current through one node at the
middle of each pin shape (``flow/common/ir.tcl`` says so and rebuilds the
lane's pins as 10.8 um pieces for that reason). The check therefore cannot
serve the top, and its row ``hpf_top:ir`` in ``signoff/pending`` is a
'tool:' row, with the project's runs standing in.

The project's IR runs on ``final.odb`` (``make ir-top-func``, ``make
ir-top-shift``, ``make ir-sum``; ``flow/common/ir.tcl`` and
``scripts/ir_sum.py``), each lane at the loads of the lane's own runs on
lane-05's ``final.odb``:

* functional load: worst 7.85 mV (1.122%) on VDD and 8.39 mV (1.199%) on
  VSS, at the lanes' pins 0.586% to 1.027% on VDD and 0.856% to 1.199% on
  VSS. With the lane's own 1.064% (VDD) and 0.989% (VSS), the sums are
  1.650% to 2.189%, all within 2.4%; three of the eight top shares are over
  the top's 1.0% (lane 2's VDD, lanes 0 and 3's VSS), so ``make ir-sum``
  fails on them, as on top-06's global-route database, whose figures these
  repeat to the hundredth (the grid has not changed);
* shift slots: a lane's slot (the top's logic holding, leakage only, a
  stand-in with no simulation) 0.222% to 0.274% at the shifting lane's pins,
  sums 0.638% to 0.782%; the top's own slot (every register output and clock
  pin one transition in the 2 ns slot, a stand-in) 1.216% on VDD and 1.167%
  on VSS, worst at the top's own cells;
* the column ends (DR-11): on the functional load, lane 0's south bank row
  0.300% and north bank row 0.381% on VDD, against 0.586% at its band;
  ``func_summary.txt`` in ``ir-top-08/`` gives every copy.

The maps are in ``ir-top-08/`` beside this record: ``func_VDD.png`` and
``func_VSS.png`` for the functional load, ``shift_lane0_VDD.png`` for lane
0's slot and ``shift_top_VDD.png`` for the top's own slot. On the
functional maps the hot spots are the four lanes' bands at x = 176 um.

11. What the next run takes
===========================

Commits after ``7bbc2f6`` that this run does not have, each with its trial:

* ``a29f01c``: the clock muxes' test inputs balanced for shift mode;
* ``677eab1``: the read-back gated by a registered lane select in each stage;
* ``b1b2598``: the lane's pins on every third track (a new lane);
* ``ad46268``: the lane's delay-chain balance for the SRAM clock lead
  (DR-10; a new lane);
* ``40a7bae``: each ``scan_out`` port's driver set at its port.

Still without a fix: the configuration broadcast (-347.5 ps), ``ahb_hrdata``
(-391.2 ps), ``in_data`` to the ingress port registers (-180.9 ps), the
lanes' ``scan_in`` timed at the functional clock, hold repair in shift mode,
the hold-buffer share (11.71%), and the cause of sign-off's VSS figure.
