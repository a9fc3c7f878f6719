==========================================================================
lane-10, the lane with lane-09's misses taken to the global route
==========================================================================

This run took run lane-09's clock-stage database (RTL ``2ffa78b``, the
four-entry hit buffers; stages to the clock tree unchanged and kept) from
the global route to the final database, with the global route changed
for each miss of lane-09's sign-off (flow at commit ``d03dc35``):

* the lockup latches' clock (lane-09: 85.2 ps of clock-pin slew at TT
  after the port_clocks edit joined them to a trunk net): the edit now
  puts an own BUFx4 beside the moved pins, whose input climbs the tree
  while the pins stand over 15 ps after the mean
  (``flow/common/eco_cells.tcl``, ``port_clock_buffer``,
  ``port_clock_climb_ps``);
* the bank-queue slot gate enables (lane-09: -20.8 ps at SS, launched by
  registers 1.3 to 5.2 ps before the mean): launch moves from 20 ps before
  the mean (``launch_late_ps`` -20);
* ``cfg_wdata`` to ``u_lanecfg.cmd_wdata`` hold at FF (lane-09: -6.1 ps):
  15 ps more hold margin at those registers;
* the SRAM clock advance (lane-09: 27.3 ps at bank 13): the clock stage's
  trim cells taken back where the global route reads an SRAM under 43 ps
  at FF (``flow/common/sram_untrim.tcl``, in a session of its own);
* the final stage's setup swaps step a cell back to L before R, and undo
  one cell a path a pass (``flow/common/eco_swap.tcl``).

Two earlier tries of the global route were stopped: the first and second
stopped with EST-0104 in ``repair_design`` after the trim cells were taken
out in the stage's session, and the third read -41.4 ps of setup at the
window's gate enable behind ``hash_valid[2]`` (10.4 ps before the mean,
under that try's -10 ps launch threshold) and -9.7 ps of hold at
``u_lanecfg.cmd_wdata`` SI with 9 ps of margin; its detailed route was
stopped after 6 minutes. Stages ran at 8 threads, the detailed route at 12.
Excerpts are in ``lane-10-excerpts.txt``; the routed picture is
``final.png``.

1. Global route
===============

1,300 s, no overflow. The SRAM trim session took back nine trim cells of
six SRAMs (banks 13 and 14 read 26.7 and 30.4 ps of advance at FF; after
the stage every SRAM read 45.2 ps or more on its parasitics). The clock
edits (``reports/route_clock_edits.txt``): the eight lockup latches moved
to an own buffer, whose input climbed to ``clknet_2_2_0_clk_regs``: 38.2 ps
after the mean on the trunk net, -29.5 ps after the climb, 15.8 ps of
clock-pin slew at TT; four clock buffers to SL; 11 launch clock pins moved
(``hash``, ``hash_valid[2]``, ``hash_valid[4]``,
``u_xbar.accepted_q[1]``). The hold repair added 467 hold buffers
(lane-09: 1,583). After the stage's repair: setup -41.8 ps at SS (TNS
-131.1 ps) at ``u_window.u_cur_gate`` ENA, whose launching register
``hash_valid[4]`` got two R hold buffers (67 ps at SS) from the hold
repair after its launch move; hold -9.8 ps at FF.

2. Detailed route, ECO and final stages
=======================================

Detailed route 7,708 s at 12 threads, 0 markers at the end (passes:
64,242, 13,035, 10,209, 698, 48, 20, 20, 0), 559,375 um of wire. The ECO
stage (589 s) listed its edits and applied none. The final stage (588 s)
kept 77 setup and 547 hold swaps in six rounds; its own extracted timing:
setup -27.5 ps at SS in func (9 endpoints: seven slot gate enables,
``bank_free[41..42]``; ``u_window.u_cur_gate`` -2.9 ps), hold -9.8 ps at
FF in func and capture and -11.9 ps in shift (73 endpoints), at bank 0's
``window_probe`` registers, D and SI.

3. Sign-off and the project's checks
====================================

``make check-signoff-lane SIGNOFF_RUN_ARGS=--record`` (03:19 to 03:46
UTC): SIGNOFF FAIL, 25 checks passed; failed: clocks, electrical; open:
slack. The figures in ``runs/signoff.csv`` are this run's.

* Clocks: every item passes but one, which asks for the row
  ``hpf_lane:clocks`` to be removed, since nothing fails under it: the
  lockup latches' clock-pin slew and the port-register spread pass.
* Electrical: 13 pins over the 320 ps transition limit at FF in every
  mode, worst ``_80757_/C`` 339.9 ps (lane-09: none over, worst 314.5 ps).
  The final stage's own count was 13 pins as well.
* Slack: setup -27.5 ps in func at SS on 9 of 11,743 endpoints (85.1 ps
  in all), launched by ``hash[146]``, ``hash[31]`` and ``hash_valid[4]``
  into seven slot gate enables, ``bank_free[41..42]`` and
  ``u_window.u_cur_gate``; hold -9.8 ps at FF on 19 of 21,593 endpoints
  (53.6 ps in all) and -3.4 ps at TT on one, in func, shift and capture
  alike, from ``u_window.win_slice`` into bank 0's ``window_probe`` D and
  SI pins. Shift hold at FF is not met on this lane.
* Passed: routing (0 markers), drc, lvs, ir, bench, coverage, mutants,
  gatesim, equiv, crossings, sdc, constrained, exceptions, corners and the
  die-area goal (33,727 um2).

========================  ====================================================
Check                     Result (run lane-10)
========================  ====================================================
chain descriptions        PASS, 8 chains walked, equal to the stitch's
scan flush                PASS, 8 chains
scan enable               PASS
four-state reset          PASS, 3 control outputs known after their reset
SLVT share                PASS, 12.03% (at most 25%)
hold-buffer share         PASS, 8.60% (under 10%)
utilization               PASS, 55.64% (53% +/- 3 points)
SRAM clock advance        FAIL, least 39.9 ps (bank 3), 0.1 ps short; banks
                          13 and 14 at 46.1 and 47.9 ps (lane-09: 27.3 and
                          34.6 ps)
========================  ====================================================

The IR checks were not run on lane-10.

4. What the run shows
=====================

* The lockup latches' clock and banks 13 and 14's advance are mended at
  the global route. Bank 3, which the global route read at 47.9 ps, came
  out at 39.9 ps extracted: the route moves single SRAMs by up to 8 ps
  either way, so a keep figure of 43 ps on the global route does not hold
  40 ps everywhere.
* The slot gate enables are a path class that launch moves do not mend: a
  gate's clock pin leads its registers by its own branch (about 136 to
  160 ps at SS), and the hold repair after a launch move puts hold buffers
  on the moved register's outputs, which the enable paths share. A trial
  of the clock stage with the SRAMs on early taps, and without the lead
  chains on the register branches, read -23.7 ps of setup after the tree
  against -50.7 ps (``runs/hpf_lane/sram-tap-trial.rst``).
* Hold at FF moved from ``u_lanecfg.cmd_wdata`` (met to +1.3 ps on the
  final stage's timing) to bank 0's ``window_probe`` registers, behind the
  moved hash registers.
