=====================================================================
top-17, the top of commit 9a8b7de on run lane-14's views, unfinished
=====================================================================

Run top-17 is ``make top`` at commit ``9a8b7de`` (the top's RTL is
unchanged since ``04cdb12``) on the views of run lane-14, in a build
folder that held no top. It is the first run of the top's route stage
with the global route stage's routes kept (``route_keep_global_routes``
1 in ``flow/hpf_top/backend.tcl``; ``flow/common/detail_route.tcl``,
``flow/common/route_keep.tcl``). The session ended during its detailed
route: the route, ECO and final stages, the GDS and the sign-off checks
were not run to their end.

Stages ran at 8 threads, the detailed route at 12. The lane's sign-off
and project checks (run lane-14) ran beside the top's first stages.

1. Figures by stage
===================

=====================  ========  ===========================================
Stage                  Time      Figures
=====================  ========  ===========================================
synthesis              14 s      12,080 cells (top-15: 12,080)
scan, floorplan        11, 14 s
power grid             360 s
placement              305 s     setup +76.7 ps at SS, ideal clocks
                                 (``in_ready``)
clock                  4,803 s   after the stage's repair: setup -42.27 ps
                                 at SS (TNS -1,291.28 ps), hold -16.51 ps,
                                 2,220 hold buffers; ``clk`` registers'
                                 mean latency 639.7 ps at SS and 395.6 ps
                                 at FF (3,623 sinks), ``hclk`` 472.8 ps at
                                 SS; ingress port registers -4.8 to
                                 +19.9 ps from the mean at SS; the check's
                                 global route (2,465 s) ended with 0
                                 congested regions and every clock net of
                                 723 within 20 ps of its placement
                                 estimate (largest 8.0 ps)
global route           2,596 s   first route without overflow after five
                                 rounds of extra iterations (230), 8.40%
                                 usage, 692,058 um; after the stage's
                                 repair setup -64.57 ps at SS and hold
                                 -8.94 ps; hold passes 451 (func), 4
                                 (shift) and 69 (capture) cells; after
                                 them no hold miss at SS in any mode or at
                                 FF in shift and capture, and 16 func
                                 endpoints to -18.2 ps at FF; hold trim
                                 took 0 buffers (128 setup endpoints under
                                 0 at SS, none trimmed)
route, started         stopped   see section 2
=====================  ========  ===========================================

The functional-case report of the global route database
(``reports/route_case_*``, scan ports held at 0 for setup): setup
-82.4 ps at SS from ``seg_data[97]`` into ``u_lane3`` and 128 endpoints
under 0 (TNS -2,829.93 ps); hold -18.16 ps at FF on 16 endpoints, all
ingress port registers (``u_ingress.port_beat[261]`` D first).

2. The route stage's global route
=================================

The stage started at 15:45:50 UTC. It loaded the global route stage's
guides and found 0 nets whose guides miss a pin (the hold trim removed no
buffer). The preparation moved the four tail-store SRAMs onto the tracks
(at most 0.031 um), set 2,503 cells out of the keep-outs in front of the
eight macro pin edges and removed 19,079 power vias and pads there. The
incremental route that follows these moves ended without congestion: no
GRT-0116, no congestion report written. This is the step at which
``make signoff`` stopped at commit ``d74ee05``. The stage then held out
0 nets, placed 298,604 fillers and started the detailed route (2,352
markers at 20% of the first pass).

3. Not run
==========

The detailed route was stopped at the end of the session, before its
first pass ended. The ECO and final stages, the top's GDS, sign-off and
the top's project checks were not run on this run. The global route
database is kept in the build folder; the route stage starts again from
it.
