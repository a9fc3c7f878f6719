=====================================================================
top-15, the top with the command and test-timing repairs
=====================================================================

Run top-15 took the top from synthesis on run lane-09's routed views
(``make top`` at commit ``d6eefc0``, in run lane-09's build folder, whose
lane stages make kept as unchanged). Against run top-14 it carries:

* the filter word as a register loaded when a command is passed to the
  core side, so ``hresetn`` no longer zeroes a word that the engine has
  still to take (``rtl/hpf_ahb.sv``, ``rtl/hpf_cdc.sv``);
* the command engine held in reset until the handshake is reset on both
  sides, so a command that the slave ends with ERROR after a core reset is
  not issued after it (``rtl/hpf_cdc.sv``);
* the test-mode input delays of the functional inputs and the resets,
  4,000 ps least and 5,000 ps most from ``shift_clk4``'s mean arrival
  (``constraints/hpf_top.shift.sdc``, ``hpf_top.capture.sdc``), where they
  were 1,000 ps from the same mean while the tester changed them 1,000 ps
  after the ``test_clk`` edge at the port;
* lane-09's views (four-entry hit buffers).

Flow settings are top-14's. Stages ran at 8 threads and the detailed route
at 12.

1. Figures by stage
===================

========================  ==========  ===========  ==========  ==========================
Stage                     Setup (ps)  TNS (ps)     Hold (ps)   Other
========================  ==========  ===========  ==========  ==========================
synthesis                                                      12,080 cells, 3,922
                                                               flip-flops (top-14's RTL
                                                               11,847 and 3,858)
placed, ideal clocks      +77.6       0.0          not timed   top-14: +57.1 ps
clock tree, after repair  -178.1      -42,473.2    +6.0        5,187 hold buffers; the
                                                               four tail-store SRAMs 43.1
                                                               to 68.0 ps ahead at FF
                                                               (1,320 s)
global route, after the   -223.6      -61,156.1    0.0 at SS   no overflow (8.89% usage,
stage's repair and the                 (before     and FF in   732,193 um); hold passes
hold passes                            the         every mode  136 cells (func), 15
                                       passes)                 (shift), 308 (capture)
                                                               (1,231 s)
========================  ==========  ===========  ==========  ==========================

The clock stage's port-register report (``reports/clock_port_registers.txt``,
before its repair): 309 ingress port registers within -15.0 to +15.5 ps of
the clock's mean at SS and -9.1 to +7.6 ps at FF; worst setup from the
``in_*`` ports +34.4 ps at SS.

2. Global route
===============

The stage's transition repair with 25% in hand inserted 446 buffers on 291
nets, and its setup repair sized 281 cells up; setup before the repair
-225.6 ps at ``u_ingress.port_beat[115]`` D, after it -206.7 ps, on 529
endpoints. After the hold passes the functional setup at SS reads
-223.6 ps on 417 endpoints, every worst endpoint an ingress port register:
the input window (``hpf_top:slack``), 103.8 ps worse than top-14's
-119.8 ps at the same stage.

Hold before the passes: func -32.2 ps at FF on 31 endpoints; shift
-127.9 ps at FF on one (``u_cdc.u_sync_core_busy.stage1`` D); capture
-234.1 ps at FF on 100, the worst at ``command_lane[0]`` SI and
``command_wdata[62]`` SI, scan links into the command registers of
``hpf_ahb``. The passes left no hold miss in any mode at SS or FF on the
stage's parasitics. The functional hold pass needed 136 cells (top-14:
2,408 with the same transition margin).

3. Detailed route, ECO and final stages
=======================================

The detailed route (20:38 to 21:25 UTC, 2,771 s at 12 threads, peak
22.9 GB) ended with 0 markers; markers per pass 9,640, 2,254, 1,737, 74, 3,
3, 0. The ECO stage (860 s) listed its edits and applied none, as at the
top since top-13; among them the ``u_merge.next_data`` port registers,
64 to 66 ps after the clock's mean at SS, which it could not move. The
final stage's flavour swaps left, on its own extracted timing: setup
-190.2 ps at SS in func (310 endpoints); hold -20.2 ps at FF in func (29),
-6.0 ps at FF in shift (4), -35.8 ps at SS and -9.9 ps at FF in capture
(70 and 21). Hold-buffer share on the final database 15.42%
(``scripts/hold_share.py``; top-13 16.76%), over the 10% limit.

4. Sign-off's timing on the final database
==========================================

``signoff run signoff/hpf_top.toml --only timing -j 6 --out
build/signoff/top15_timing`` (392 s, ending 21:50 UTC): SIGNOFF FAIL; failed:
clocks; open: slack, electrical; corners, constrained, exceptions, sdc and
parasitics pass. The other checks were not run.

=======  ======  ======================================  =========================================
Mode     Corner  Setup                                   Hold
=======  ======  ======================================  =========================================
func     SS      -203.1 ps, ``in_data[208]`` to          +4.0 ps
                 ``u_ingress.port_beat[208]``, 310 of
                 5,977 endpoints
func     TT      -42.4 ps, 181 endpoints                 +1.8 ps
func     FF      met                                     -20.2 ps, 43 of 9,783 endpoints
                                                         (``ahb_hwdata`` to ``u_ahb.wdata_q``
                                                         among the worst)
shift    SS      met                                     -35.8 ps, 70 of 9,890 endpoints
shift    TT      met                                     -18.9 ps, 22 endpoints
shift    FF      met                                     -9.9 ps, 21 endpoints
capture  all     met                                     as shift
=======  ======  ======================================  =========================================

* The test-mode hold misses read in the reports' worst paths are register
  to register: ``command_wdata`` (the new filter word register, on
  ``hclk``'s side of ``hpf_cdc``) to ``cfg_wdata`` D at SS and to scan links
  (``u_merge.slot`` SI, ``u_cfgstage2.select_q``, ``u_cdc.valid_d``) at FF,
  and ``lane0_rst_n`` to itself. No input port is among the worst paths
  listed in ``timing/shift/*/hold.rpt`` and ``capture/*/hold.rpt``; the
  full list of 70 endpoints was not read. So the corrected test-mode input
  delays no longer time the functional inputs and resets against an edge
  the tester does not use, and the repair of the filter word brought a new
  hold class in the test modes: ``command_wdata`` is loaded in shift and
  capture on ``shift_clk4`` through the AHB clock mux and read by the
  ``clk`` registers on ``shift_clk4`` through the core clock mux.
* Clocks: port-register spread 65.7 ps at SS (96 of 441 port registers over
  45.45 ps, the ``u_merge.next_data`` registers) and 46.5 ps at TT; top-13
  passed at 63.1 ps under the bound it read then.
* Electrical: 16 to 37 pins over 320 ps a mode and corner, worst
  ``wire20445/A`` 493 ps at SS.

5. What follows
===============

* The test-mode hold of ``command_wdata`` into the ``clk`` registers: a
  hold pass of the ECO stage in shift and capture (``hold_modes``), or the
  register's place beside its loads.
* The ``u_merge.next_data`` port registers' clock: 64 to 66 ps after the
  mean at SS, which the ECO stage could not move.
* The input window, the hold-buffer share and the transition class stay
  the top's open items (``signoff/pending``).
