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

3. Later stages
===============

The detailed route started at 20:38 UTC. Its figures, and sign-off's hold
in shift and capture on the corrected constraints, are added below when
they exist.
