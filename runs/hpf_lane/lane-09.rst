==========================================================================
lane-09, the lane with four-entry hit buffers
==========================================================================

This run took the lane from synthesis to its routed, final database on a
new machine with the RTL of commit ``2ffa78b``: the hit buffer of each bank
holds four entries instead of three (``HPF_HITDEPTH`` 4 in
``rtl/hpf_pkg.sv``, a three-bit free count in ``rtl/hpf_hitbuf.sv``), so a
bank reads one probe a cycle while its probes hit. The flow is run
lane-08's with two settings of the global route changed
(``flow/hpf_lane/backend.tcl``, commit ``21cd90e``), each from a miss of
lane-08's sign-off:

* the launch edit moves launching registers from 12 ps after the clock's
  mean (15 ps in lane-08, where ``hash_valid[2..6]`` stood at 14.9 ps and
  the window's gate enable missed setup by 19.5 ps);
* 3 ps more hold margin at the ``anchor_len`` registers (lane-08: hold
  -0.24 ps at FF at ``anchor_len[1]``).

Stages ran at 8 threads and the detailed route at 12 (``OPENROAD_ROUTE``,
commit ``0f6577e``; the stage's inputs are unchanged by it). The flow at the
route and after is commit ``0f6577e``. Excerpts of the reports are in
``lane-09-excerpts.txt``; the routed picture is ``final.png``.

1. Synthesis to clock tree
==========================

=========================  ===========================  =============================
Stage                      lane-09                      lane-08
=========================  ===========================  =============================
synthesis                  55,344 cells, 9,850 flops    RTL without the fourth entry:
                                                        53,612 cells, 9,386 flops
                                                        (same flow, scratch synthesis)
placement, SS              +3.4 ps, no failing          +3.9 ps
                           endpoint (330 s)
clock tree, after repair   -50.7 ps setup (TNS          -68.2 ps, +6.0 ps
                           -145.6 ps), +6.0 ps hold;
                           9,126 hold buffers (784 s)
=========================  ===========================  =============================

The fourth entries add 464 flip-flops (16 banks of 28 data bits and one
valid bit) and 1,732 cells at synthesis. The placed utilization is 52.0%
(53% is the outline's figure).

2. Global route
===============

One try (855 s), no overflow (647,781 um; M2 41.8%, M3 33.9%, M4 29.9%,
M5 14.1%, M6 12.7%). The clock edits (``reports/route_clock_edits.txt``):
the eight lockup latches, 44.3 to 46.2 ps after the mean of 506.2 ps at
SS, moved to ``clknet_3_5__leaf_clk_regs``, the input net of their leaf
buffer (478.3 ps there); four leaf clock buffers to SL; no launch move,
since every launching register of a gate enable stood 1.3 to 5.2 ps before
the mean (``hash[206]``, ``hash[176]``, ``hash[174]``,
``u_xbar.accepted_q[1]``). The hold repair, with its margins on
``buf_tail``, ``desc_head``, ``bank_word`` and ``anchor_len``, added 1,583
hold buffers (lane-08: 569). After the stage's repair: setup -26.5 ps at SS
(TNS -135.0 ps), hold -15.4 ps at FF. Hold-buffer share on the stage's
database 8.40% (``scripts/hold_share.py``).

3. Detailed route
=================

6,877 s at 12 threads (lane-08: 8,584 s at 8), 0 markers at the end.
Markers per pass: 63,752, 12,905, 10,472, 712, 34, 13, 7, 0. 559,157 um of
wire.

4. ECO and final stages
=======================

The ECO stage listed its edits and did not apply them (``apply_edits 0``):
among them a swap of ``clkbuf_3_5__f_clk_regs`` to SL for the lockup
latches' clock pins at 84.9 to 85.2 ps at TT, and hold cells for the
``bank_word`` and ``row_data`` pins. The final stage (282 s) kept
flavour swaps in five rounds (round 1: 32 setup and 458 hold swaps). Its own
extracted timing after the swaps: setup -20.8 ps at SS in func on 8
endpoints, hold -3.7 ps at FF in func on 9 (``u_lanecfg.cmd_wdata``, every
path's cells R already), and in shift -12.8 ps at FF on 68.

5. Sign-off and the project's checks
====================================

``make check-signoff-lane SIGNOFF_RUN_ARGS=--record`` (19:46 to 20:09
UTC): SIGNOFF FAIL, 26 checks passed; failed: clocks; open: slack. The
figures in ``runs/signoff.csv`` are this run's. With the row
``hpf_lane:clocks`` added to ``signoff/pending`` the same results read
SIGNOFF OPEN; that run was not repeated.

=======  ======  =====================================  =====================================
Mode     Corner  Setup                                  Hold
=======  ======  =====================================  =====================================
func     SS      -20.8 ps (8 of 11,743 endpoints,       +0.07 ps
                 85.8 ps in all)
func     TT      +72.1 ps                               +3.3 ps
func     FF      +98.2 ps                               -6.1 ps (25 endpoints, 65.5 ps in all)
shift    SS      +825.3 ps                              +0.07 ps
shift    FF      +968.7 ps                              -6.1 ps (25 endpoints)
capture  all     as shift                               as func
=======  ======  =====================================  =====================================

* Setup: seven bank-queue slot clock gates' enables, from ``hash[206]``
  and ``u_xbar.accepted_q[1]``, and ``bank_free[58]`` D; the path cells are
  SL already. The launching registers are at or before the mean, so the
  class is the path's length, not the launch.
* Hold: every miss is ``cfg_wdata`` to ``u_lanecfg.cmd_wdata`` (D or SI),
  the same in all three modes. The global route read this class at -12.3 ps
  in lane-08 (its leaf clock buffer slowed by the setup repair's upsized
  flops), and no hold margin of the stage names it.
* Clocks: clock-pin slew 85.2 ps at TT at the eight lockup latches (limit
  60 ps). The port_clocks edit joined them to a trunk net whose extracted
  slew is 85 ps; the edit reads the arrival it gives and not the slew of the
  net. Port-register spread 14.95 ps at SS (at most 45.45 ps).
* Passed: routing (0 markers), drc, lvs, electrical (worst transition
  314.5 ps at FF), ir (VDD 1.225%, VSS 1.380% against 1.4%), bench,
  coverage (100% lines and branches), mutants, gatesim, equiv, crossings,
  the die-area goal (33,727 um2) and the others listed in the summary line.

The project's checks on the same database (``make check-*``, one line each
in ``build/summary/``):

========================  ====================================================
Check                     Result (run lane-09)
========================  ====================================================
chain descriptions        PASS, 8 chains walked, equal to the stitch's
scan flush                PASS, 8 chains
scan enable               PASS
four-state reset          PASS, 3 control outputs known after their reset
SLVT share                PASS, 12.09% (at most 25%)
hold-buffer share         PASS, 8.40% (under 10%)
utilization               PASS, 55.58% (53% +/- 3 points)
SRAM clock advance        FAIL, least 27.3 ps (bank 13); banks 14 (34.6 ps),
                          8 (39.5 ps) and 3 (39.9 ps) also under 40 ps
IR, functional            1.106% VDD, 1.298% VSS (``make ir-lane-func``)
IR, shift slot            0.508% VDD, 0.606% VSS (``make shift-vcd-lane
                          ir-lane-shift``)
========================  ====================================================

The SRAM clock advance is the specification's design target for the SRAMs'
hold (DR-10); sign-off's hold at the SRAM pins passes at every corner. The
shift slot's IR takes its activity from the gate-level shift simulation of
the routed netlist with the SRAMs idle (``build/flush/hpf_lane/shift_slot.vcd``,
the 2 ns window from 252,000 to 254,000 ps).

6. What follows
===============

* Hold at FF on ``cfg_wdata`` to ``u_lanecfg.cmd_wdata``: a hold margin of
  the global route on those registers (6 ps more, as ``bank_word``).
* The lockup latches' clock slew: the port_clocks edit should read the slew
  of the net it joins at TT, or give the latches a buffer of their own.
* The slot-gate enables from the hash registers (-20.8 ps): a path-length
  class that the launch edit cannot reach; not tried.
* The SRAM clock advance of banks 3, 8, 13 and 14 at FF.
* The top on lane-09's views (run top-15).
