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

Not measured in this run: the drop on the routed grid, and sign-off. The
project's IR script (``make ir-top-func`` with lane-07's functional loads,
``make ir-lane-func`` first) stopped on its own input check: "load piece
VDD (1.0800, 1.8330) - (11.8150, 2.1210) lies on no M6 pin of hpf_lane; the
lane's loads are of another layout". The lane views of this run write the
M6 supply pins in pieces (commit ``7af132e``), and the lane's load pieces
are not matched to them; the script needs that match before it reads the
top. The cell-adding ECO stage (``eco-top``, its edits off at the top) stopped
in its edit session: "eco_cells: no clock arrival at
u_clkmux_lane3.u_mux/B2 at SS" (``eco_cells/edit.log``), so the final
stage and sign-off of this run were not reached. The cause is not found
yet.

5. What follows
===============

* The IR script's match of the lane's load pieces to the pieced M6 pins,
  then the drop on this routed grid.
* The top's final stage and sign-off on the lane's views after its ECO
  rounds: the drop, the traced layout and the routed test-mode hold.
* The hold-buffer share follows the input window: both wait for less clock
  latency at the top.
