================================================================================
top-13, the top's grid pairs, test-mode constraints, hold passes and grid origin
================================================================================

Run top-13 took the top from synthesis to its global route on run lane-07's
routed lane (the lane views of run top-12, with the M6 supply pins in
pieces), on main at ``c7c7bb2`` with branch ``wt-top13``:

* the grid's extra M5 pair outside each pin-edge via clearance
  (``flow/hpf_top/pdn_pairs.tcl``, commit ``c49db0f``, already on main but
  not laid out before this run);
* ``rst_n`` to the top's lane reset registers on phases 0 to 3 timed in the
  test modes with one shift period more for setup, since the tester holds
  ``test_clk`` low until 12 ns after the rise of ``shift_clk4`` in step 5
  ("Barramundi-HPF specification", section 5.1; commit ``1f1024f``);
* hold repair passes in the functional, shift and capture constraints after
  the global route stage's own repair, each in its own session
  (``flow/common/mode_hold.tcl``, commit ``435e027``, from the trial in
  ``topcdc-trial.rst``).

The lane's stages were marked current in the run's build folder (``make
final-lane OPENROAD=true``), as in run top-12. Stages ran at 6 threads,
beside a lane ECO route at 8 threads. The global route ran while the lane's
ECO round 1 routed (``runs/hpf_lane/lane-07.rst``, section 12); the detailed
route followed at 12 threads once the lane's route had ended, with the
route stage's grid origin at the die's origin (commit ``409fc05``,
``edge-markers.rst``). The earlier stages were marked current for that
commit (``make groute-top OPENROAD=true``), since the setting is read by the
route stage alone.

1. Grid
=======

The grid stage (265 s) placed one M5 pair beside each pin-edge clearance,
at the places that the study found on run top-12's floorplan
(``ir-causes.rst``, section 10):

==================  ====================  ==========================
Pair (VDD x)        M2-M3 vias a strap    Vias in a clearance zone
==================  ====================  ==========================
26.270 um           1,354                 0
52.622 um           1,354                 0
63.144 um           1,354                 0
==================  ====================  ==========================

The figures are the stage's own check after pdngen (``logs/pdn-top.log``).
The drop on this grid is not measured yet: the route stage's via clearance,
which the pairs answer, is made in the route stage, so a drop read on the
global route database would count stacks that the route removes.

2. Clock stage
==============

The clock stage (1,480 s) gave run top-12's figures to the last digit:
setup -119.83 ps at SS after the repair (TNS -29,183.4 ps), hold +6.00 ps,
the ``in_*`` port registers -9.8 to +20.7 ps from clk's mean at SS and -18.6
to +4.6 ps at FF (``reports/clock_port_registers.txt``). The grid pairs did
not change placement or the tree.

3. Global route
===============

No overflow (usage 8.55% over all layers, 704,698 um). The stage ran twice:
first without the hold passes (1,018 s), then with them (1,310 s), from the
same clock database.

Test modes on the first global route database (a timing session of its own
for each mode at SS and FF, global-route parasitics, 08:08 UTC):

==========================================  ======================  ======================
Check                                       top-13, first global    top-12, global route
                                            route
==========================================  ======================  ======================
``rst_n`` to ``lane0_rst_n``, setup, SS,    +9,623.7 ps             -422.3 ps (one period)
shift and capture                           (multicycle 2)
setup, every other path, shift and          no endpoint under 0     no endpoint under 0
capture, SS and FF
hold, shift                                 3 endpoints at SS,      -63.2 ps at SS,
                                            8 at FF                 -31.8 ps at FF
hold, capture, SS                           -67.3 ps,               -107.9 ps
                                            ``u_cdc.core_busy_q``
                                            to ``command_enable``
                                            SI
hold, capture, FF                           -52.9 ps,               -31.8 ps
                                            ``u_cdc.ahb_reset_q``
                                            to its synchronizer
==========================================  ======================  ======================

The hold passes on the second run of the stage (``reports/route_hold_*.txt``):

=========  =============================  ==============  ======================
Pass       Before (endpoints under 0,     Cells added     After
           worst)
=========  =============================  ==============  ======================
func       SS 2, -4.7 ps; FF 18, -4.0 ps  101             none under 0 at SS
                                                          and FF
shift      SS 1, -21.7 ps; FF 3,          29              none under 0
           -52.9 ps
capture    SS 1, -67.4 ps; FF none        20              none under 0
=========  =============================  ==============  ======================

The functional pass reads setup at SS before and after: -183.4 ps on 352
endpoints before, -192.9 ps on 353 after. The stage's timing report after
the passes (``reports/route_case_*.txt``) gives setup -192.85 ps at SS in
func (TNS -41,204.9 ps, the ``in_*`` window of the three attempts in
``top-12.rst``, section 3) and hold +5.05 ps.

Layout scripts on the global route database:

=============================  =====================  ==================
Script                         top-13, global route   Limit
=============================  =====================  ==================
``scripts/hold_share.py``      7,260 hold buffers,    below 10%
                               534.240 um2, 16.76%
                               of 3,187.975 um2
``scripts/vt_share.py``        SLVT 4.51%             at most 25%
=============================  =====================  ==================

The hold buffers are over the limit. The clock stage bought 4,995 of them,
2,689 on the ``in_*`` paths alone: the hold delay that the input window
needs at FF, the cause recorded in ``top-12.rst``, section 3.

4. Detailed route
=================

The route stage (2,626 s at 12 threads, peak 21.8 GB) removed 19,079 power
vias and pads in front of the 8 macro pin edges, as before, and the router's
passes left 9,930, 2,412, 1,909, 106, 4, 4 and 0 markers: no marker after
the seventh pass (``reports/route_drc.rpt`` is empty; 666,718 um of wire,
272,299 vias). Runs top-10 and top-11 ended with 53 and 166 markers at the
lanes' west edges. So the grid origin at the die's origin removed the edge
markers, as ``edge-markers.rst`` predicted; the traced layout's shorts
(lvs) are to be read by sign-off on the final database.

The project's IR script and the ECO stage stopped on this routed database
at first; both are mended in section 5 and section 6, and the run went on
to its final stage and a partial sign-off (section 7).

5. IR on the routed grid
========================

The project's IR script stopped on its own input check, since the lane's
load pieces were written on the lane's whole M6 straps and the lane's
abstract gives each strap as 1.8 um pieces. The script now lays each load
piece on the pin pieces it overlaps (``flow/common/ir_loads.tcl``, commit
``e77257e``). The runs of ``ir-top-13.rst`` on this route database, with run
lane-07's loads: the top's share at the lanes' pins is 0.641% to 0.849% on
VDD and 1.139% to 2.125% on VSS (functional load; the shift slots read
alike), against the specification's 1.0%; ``make ir-sum`` fails every VSS
row, and six of the eight VSS sums are over 2.4%. The worst VSS point lies
where lane-07's load is densest (lane x 76 to 108 um, y 50 to 88 um), under
the VDD bump straps and between the VSS strap groups on M8 and M9. The grid
change for it is studied on this database (``ir-grid-vss.rst``, when
written); it is not laid out in this run.

6. Cell-adding ECO stage
========================

The stage's edit session stopped three times on this database, each on a
case that the lane's database does not have:

* "no clock arrival at u_clkmux_lane3.u_mux/B2 at SS": the port-register
  step moves a late register's clock pin up to the input of its leaf
  buffer, and ``lane3_rst_n`` is driven by lane 3's clock multiplexer
  (an AO22), whose last input is a select. A clock pin now moves only past
  a one-input cell; the register is listed as left.
* The port-register step counted the lanes' clock pins as port registers
  (``u_lane0/clk`` at 445.5 ps against the top's mean of 877.4 ps at SS,
  the lane's inner latency) and put a delay cell ahead of it. Macros are
  no longer port registers; their clock pins still count in the mean. The
  fan-in of an output from an input port (shift mode's feed-through) lists
  the top instance, which has no database instance; it is skipped.
* Two leaf clock nets had no guides after the incremental global route,
  once the ``lane0_rst_n`` and ``lane1_rst_n`` clock pins had moved off
  them (``clknet_1_1__leaf_lane0_clk``, ``clknet_1_0__leaf_lane1_clk``).
  Such a net stops a stage that applies its edits; the top does not apply
  them (``apply_edits 0``), so it is listed.

The stage then ran (590 s) and listed 2 port-register clock moves, 107
repeaters, 2 clock-buffer swaps to SL and 214 hold cells on 202 endpoints
(75 left), not routed; ``eco.odb`` is ``route.odb``. Its extracted timing
of ``route.odb`` (``reports/eco_cells.txt``):

=========  =========================  =========================  ===================
Mode       Setup SS / FF              Hold SS / FF               Transition pins SS
=========  =========================  =========================  ===================
func       -218.2 ps / +40.5 ps       -13.6 ps / -18.6 ps        138
shift      +584.2 ps / +908.0 ps      -13.6 ps / -64.4 ps        138
capture    +584.2 ps / +908.0 ps      -13.6 ps / -64.4 ps        138
=========  =========================  =========================  ===================

So the route took back part of what the hold passes had met on the global
route database (no hold miss in any mode there, section 3).

7. Final stage and sign-off
===========================

The final stage (349 s) swapped 925 cells between flavours: functional
setup at SS from -218.2 to -183.2 ps in its own session, hold at SS from
-13.6 to -4.1 ps, 101 pins over the transition limit (139 before), SLVT
7.72% of standard cells. ``make gds-top`` wrote the GDS. The picture
``runs/hpf_top/final.png`` is this run's final database.

``signoff run signoff/hpf_top.toml --only timing -j 2`` (its own ``--out``,
481 to 743 s a check) on the final database:

* corners, constrained, exceptions, sdc: pass.
* clocks: passes every item; the check then fails only on the pending row
  ``hpf_top:clocks``, under which nothing fails any more, so the row is
  removed. The port registers' spread is 63.1 ps by sign-off's figure
  ``port_skew_ns``, within its bound, and the clock-pin slew 57.2 ps at TT.
* slack: setup -219.4 ps in func at SS (``in_data[94]`` to
  ``u_ingress.port_beat[94]``, 311 of 5,890 endpoints), -55.5 ps at TT; hold
  -4.1 ps at SS (7 endpoints) and -18.6 ps at FF (7) in func; in shift and
  capture -64.4 ps at FF on 10 endpoints.
* electrical: 52 to 97 pins over the 320 ps transition limit a mode and
  corner, worst ``place13776/A`` 431.4 ps at SS.

The shift-mode hold misses at FF (``runs/hpf_top/top-13-excerpts.txt``):
two clock-domain crossings into synchronizer first stages
(``u_cdc.request`` to ``u_cdc.u_sync_request.stage1``/D, -64.4 ps;
``u_cdc.ahb_reset_q`` to ``u_sync_ahb_reset.stage1``/D, -61.6 ps), which are
no scan flops, so their D is sampled in shift; the chain link
``u_ahb.wdata_q[3]`` to ``u_cdc.ahb_reset_c``/SI, -60.0 ps, from the AHB
clock multiplexer's tree to the core's; and five SI pins between -6.4 and
-1.3 ps. In shift both domains take ``shift_clk4``: the AHB path's clock
runs through 11 balance buffers and the AHB multiplexer, the core path's
through three long-wire buffers and the core multiplexer, 188 ps later at
the capture register. These need hold cells in the test modes on the routed
database; the ECO stage's hold step works in the functional constraints
alone.

The project's own checks on the final database (``make -k check-slvt-top
check-hold-top check-util-top check-sram-advance-top check-scan-enable-top
check-chains-top``): SLVT 7.72% (pass), hold buffers 16.76% of cell area
(fail, under 10% wanted), the four tail-store SRAMs at least 72.9 ps ahead
of their registers at FF (pass), every scan flop's SE from ``scan_en``
(pass), the eight chains walked on the routed database equal to the
stitch's (pass). The other checks of sign-off (function, logic, layout,
decks, project) were not run on this database: its lane views are run
lane-07's, which the lane's ECO rounds replace.

A trial of the stage with the hold step in the test modes as well
(``hold_modes {func shift capture}``, one planning session a test mode,
``flow/hpf_top/eco_cells.tcl``; commit ``9c865b6``, 16:23 UTC, 1,654 s) on
the same ``route.odb``: the shift plan asked for 117 cells and the capture
plan for 241; the edit session kept 241 cells on 205 endpoints, with 7 cells
ahead of each synchronizer first stage and 8 ahead of
``u_cdc.ahb_reset_c``/SI. On the edit database's estimated timing, before
any route, hold at FF in shift and capture went from -64.4 ps (32
endpoints) to -30.0 ps (5), and every mode at SS read -54.2 ps on 2
endpoints (``beat_seq[3]`` to ``seg_seq[3]``/D, through the new repeater
``eco_slew_3322452``; not explained yet). The edits were not applied.

8. What follows
===============

* The top's edits, with the test modes' hold cells, applied and routed,
  for the shift-mode misses above; the five misses that the estimate
  leaves explained first.
* The grid change for the VSS drop, laid out in the next top run.
* The next top run on the lane's views after its ECO rounds.
* The hold-buffer share follows the input window: both wait for less clock
  latency at the top.
