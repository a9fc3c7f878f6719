================================================================
top-14, the top on run lane-08's views, to its global route
================================================================

Run top-14 took the top from synthesis to its global route on the routed
views of run lane-08 (``make top`` at commit ``e6b4901``, in a build
folder of its own with lane-08's lane build copied in, whose stages make
kept as unchanged). It is the first top run with the grid change for the
VSS drop (``flow/hpf_top/pdn_m7.tcl``), the test benches' step-5 checkers
(no effect on the layout; the SDC comments changed) and a transition
margin of 25% at the global route (``flow/hpf_top/backend.tcl``). Stages
ran at 8 threads. Its detailed route started at 04:03 UTC and had not
ended when this record was written.

1. Figures by stage
===================

========================  ==========  ===========  ==========  ==========================
Stage                     Setup (ps)  TNS (ps)     Hold (ps)   Other
========================  ==========  ===========  ==========  ==========================
placed, ideal clocks      +57.1       0.0          not timed   top-10: +57.5 ps
clock tree, after repair  -134.7      -24,881.7    +6.0        5,042 hold buffers; the
                                                               four tail-store SRAMs 77.1
                                                               to 79.9 ps ahead at FF
                                                               (1,576 s)
global route, after the   -119.8      -27,510.3    -12.8       no overflow (8.61% usage,
stage's repair and the                                         709,140 um); 2,408 cells
hold passes                                                    from the functional hold
                                                               pass (1,517 s)
========================  ==========  ===========  ==========  ==========================

The clock stage's port-register report (``reports/clock_port_registers.txt``,
before its repair): 309 ingress port registers within -5.0 to +24.1 ps of
the clock's mean at SS and -11.4 to +3.9 ps at FF; worst setup from the
``in_*`` ports +50.0 ps at SS and worst hold -85.1 ps at FF.

2. Global route against top-13's
================================

The global route stage's repair with 25% in hand on transition and
capacitance found 291 pins over the limit with that margin and inserted
394 buffers on 268 nets; its setup repair sized 253 cells up. Before the
stage's hold repair the functional hold at FF read -107.9 ps on 612
endpoints (top-13: -4.0 ps on 18). The functional hold pass then added
2,408 cells (top-13: 101) and left 64 endpoints under 0 at FF, worst
-14.5 ps; the shift and capture passes left none. The stage's report
after the passes (``reports/route_case_*.txt``): setup -119.8 ps at SS in
func (TNS -27,510.3 ps; top-13: -192.9 ps, TNS -41,204.9 ps) and hold
-12.8 ps at FF, every worst endpoint an ingress port register
(``u_ingress.port_beat[264]`` D and others).

So the margin moved the ``in_*`` input window from setup towards hold: the
input nets came out faster, which took 73 ps off the worst setup miss and
asked about 2,300 more hold cells than top-13, on a top whose hold-buffer
share is already over the specification's 10% (16.76% in top-13). Whether
the change stays is decided on the routed figures.

3. What follows
===============

* The detailed route and the final stage of this run, then sign-off on
  the final database.
* The input window stays the top's open class (``hpf_top:slack``): the
  margin changes which of setup and hold misses, not the window.
