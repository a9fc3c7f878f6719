===========================================================
lane-14, run lane-13's flow again by make lane at 9a8b7de
===========================================================

Run lane-14 is ``make lane`` at commit ``9a8b7de`` (RTL ``2ffa78b``) on
the build folder, where the stages from synthesis to the global route
were kept: their inputs' content was unchanged. It ran the route, ECO,
final, view and GDS stages, then the lane's sign-off and project checks.
Its purpose is the lane views that the top of this commit reads (run
top-17). Stages ran at 8 threads, the detailed route at 12.

1. Stages
=========

=====================  ============  ===================================
Stage                  Time          Figures
=====================  ============  ===================================
route                  10,422 s      0 markers; passes 64,242, 13,051,
                                     10,598, 777, 81, 47, 47, 3, 3, 2,
                                     ..., 0, as in run lane-13; 2,091
                                     cells set out of the keep-outs;
                                     peak 28.7 GB
eco                    713 s         edits listed, not applied
final                  419 s         341 swaps kept, two clock leaf
                                     swaps, as in run lane-13
views SS, TT, FF       86, 79, 81 s  one corner a session
gds                    97 s
=====================  ============  ===================================

The detailed route took 10,422 s against 7,124 s in run lane-13 at the
same thread count, with the same pass counts. The machine's load was
about 7.5 during the route.

2. Sign-off
===========

``make check-signoff-lane SIGNOFF_RUN_ARGS=--record`` with the lane's
project checks (``make -k -j 2``), sign-off 1.6d, -j 6, 13:28 to 14:00
UTC: **SIGNOFF PASS hpf_lane**, 28 checks passed; not applicable: frozen,
antenna, rebuilt, levels, faults, record. The 14 figures written to
``runs/signoff.csv`` equal run lane-13's, so the file is unchanged.
Excerpts are in ``lane-14-excerpts.txt``. The routed picture of run
lane-13 (``lane-13.png``) stands for this run.

=======  ======  ==================  ==================
Mode     Corner  Worst setup         Worst hold
=======  ======  ==================  ==================
func     SS      +2.5 ps             +7.3 ps
func     TT      +95.7 ps            +7.9 ps
func     FF      +113.5 ps           +0.2 ps
shift    SS      +827.6 ps           +7.3 ps
shift    TT      +928.5 ps           +7.9 ps
shift    FF      +966.3 ps           +0.2 ps
capture  all     as shift            as func
=======  ======  ==================  ==================

========================  ====================================================
Check                     Result (run lane-14)
========================  ====================================================
hold-buffer share         PASS, 7.79% (under 10%)
SLVT share                PASS, 11.76% (at most 25%)
utilization               PASS, 55.31% (53% +/- 3 points)
SRAM clock advance        PASS, least 41.5 ps, 0 of 18 SRAMs short of 40 ps
chains                    PASS, 8 chains walked, equal to the stitch's
flush                     PASS, 8 chains
scan enable               PASS
four-state reset          PASS
========================  ====================================================

The project's IR check of the lane runs in ``make signoff``'s ``ir``
check with the top's; it was not run on this lane (run lane-13: VDD
1.089% and VSS 1.273% functional, within the lane's 1.4%).
