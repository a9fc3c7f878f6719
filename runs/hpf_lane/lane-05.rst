=========================================================
lane-05, detailed routing, final database and sign-off
=========================================================

This run took the lane of run lane-04 (RTL ``272a405``) from its global-route
database through detailed routing, the final database, the hand-off views,
the GDS and a full sign-off run in every mode. The stages up to the global
route are those of run lane-04: edits made to the shared scripts since then
(the top's clock balance, the setup repair's held ports, the clock layer
setting) leave the lane's path unchanged, since the lane sets no balance
roots, no held ports and M3 as its lowest clock layer, and those stages were
marked current without running again (``make route-lane OPENROAD=true
YOSYS=true``).

1. Detailed routing
===================

The routing stage moved each SRAM onto the M3 and M4 tracks (5 to 27 nm),
set 1,836 cells back from the SRAM pin edges, removed 1,920 power vias in
front of them (``flow/common/detail_route.tcl``), placed 97,226 filler and
decap cells and routed on M2 to M6, 8 threads:

================  ==========
Pass              Markers
================  ==========
0                 67,396
1                 13,850
2                 10,466
3                 826
4                 125
5                 18
6                 12
7 and after       0
================  ==========

The route took 9,097 s (2 h 32 min) and peaked at 28.1 GB. The global route
before it had no overflow; usage was 39.7% on M2, 33.8% on M3, 33.1% on M4,
16.0% on M5 and 15.8% on M6. The stage saved ``route.odb`` and then stopped
on its last line, because the script had been edited on disk while it ran
(Tcl read its tail from the new file); the database is the router's
complete result, and the stage was marked current as above.

2. Final database and ECO
=========================

The final stage (``flow/common/final.tcl`` with ``flow/hpf_lane/eco.tcl``)
removes the power fill that the route stage had left without its via stack
(``flow/common/power_fill.tcl``): 640 M3 patches, 320 a net. The first
sign-off run of this database without that edit failed its grid check on
exactly those 320 patches a net, and its ir check could not run ("VDD is not
in one piece"). No timing edit is made yet.

===========================  ==========================================
Figure                       final.odb
===========================  ==========================================
Standard cells               63,054 (8,767.7 um2), without taps and fill
Flops and latches            9,206 scan flops, 8 lockup latches
Clock gates                  172
Fill and decap cells         97,226 (14,179.6 um2)
Utilization                  54.0% (core 214.70 x 153.36 um)
Hold buffers                 8,248, 601.3 um2, 6.86% of the cell area
SLVT share                   12.71% of the standard cells (8,014)
Router markers               0
===========================  ==========================================

The hold and SLVT shares come from ``scripts/hold_share.py`` and
``scripts/vt_share.py`` on ``final.odb``. The routed picture is
``final.png`` beside this record.

3. Hand-off views and GDS
=========================

``make views-lane`` wrote the abstract LEF, the netlist, the extracted SPEF
(``rcx_patterns.rules``), the constraint copies and one Liberty view a
corner, each corner in its own session, from the final database with
propagated clocks. ``make gds-lane`` streamed ``final.gds`` (114.4 MB, 877,430
vias); the 18 SRAMs have no layout on this machine and are named empty
cells in it.

4. Scan flush and IR
====================

``make flush-lane`` on the final netlist (``final.v``) passed every chain's
length and polarity, eight chains, and saw no SRAM enable high while
``scan_en`` was 1 over 94,464 samples of the 18 macros (DR-07).

``make ir-lane-func`` and ``make ir-lane-shift`` on ``final.odb``, the shift
slot from a gate-level shift simulation of ``final.v``
(``make shift-vcd-lane``, 2 ns slot, SRAMs idle):

=====================  ===========================  ===========================
Load                   VDD                          VSS
=====================  ===========================  ===========================
peak functional        7.45 mV, 1.064%              6.93 mV, 0.989%
shift slot             2.91 mV, 0.416%              3.56 mV, 0.508%
=====================  ===========================  ===========================

The functional drop is 1.064% against the lane's share of 1.4% and the
specification's 2.4% in all.

5. Sign-off
===========

``signoff run signoff/hpf_lane.toml -j 6 --record`` on the final database
(1,422 s): SIGNOFF FAIL, 25 checks passed, and slack, clocks and electrical
failed. lock, placement, size, structure, grid, design, crossings,
coverage, lvs, equiv, macros, parasitics, corners, bench, power, rtl, ir,
routing, gatesim, drc, mutants, exceptions, constrained, sdc and goals
passed. The worst paths by mode and corner:

=======  ======  ===================  ===================  =====================================
Mode     Corner  Setup (ps)           Hold (ps)            Worst hold endpoint
=======  ======  ===================  ===================  =====================================
func     SS      -81.9 (97 ends)      -6.2 (1 end)         ``gen_bank[7].u_bank.hit_data[24]``
func     TT      -5.2 (2 ends)        -1.4 (6 ends)        ``u_lanecfg.count_candidates[11]``
func     FF      +10.3                -7.4 (54 ends)       ``u_hitcol`` hit buffer 2
shift    SS      +800.2               -6.2 (1 end)         as func
shift    TT      +924.9               -1.4 (6 ends)        as func
shift    FF      +990.0               -7.4 (54 ends)       as func
capture  SS      +800.2               -6.2 (1 end)         as func
capture  TT      +924.9               -1.4 (6 ends)        as func
capture  FF      +990.0               -7.4 (54 ends)       as func
=======  ======  ===================  ===================  =====================================

The worst setup paths in func at SS are a ``scan_in`` port to an SI pin
(-81.9 ps: the 718 ps input budget, then six hold buffers that the port's
0 ps minimum delay needs), the window's clock-gate enable from a bank
queue's slot valid (-55.0 ps) and the hit collection's FIFO valid to its
collect register (-48.3 ps). Every hold miss is an SI pin. One pin
(``place12888/A``) has 322 ps of transition at SS against 320 ps. The port
register ``anchor_len[2]`` is clocked 69.7 ps (SS) and 52.9 ps (TT) before
the mean of the port registers, against 45.45 ps. Each failure stands in
``signoff/pending`` with this cause. Shift-mode hold is not met: -7.4 ps at
FF. The fix is a timing ECO on the routed database (hold buffers on the 54
SI endpoints, one resize, one clock-pin delay), which is not written yet.

SRAM clock advance: the clock and global-route stages are those of run
lane-04, so every SRAM is still 8.7 to 37.3 ps behind its earliest driving
register at FF (DR-10). A trial of the top's balance script on the lane's
tree with an SRAM lead of 80 ps at SS gave 27.8 to 51.1 ps of advance at FF,
at a mean register latency of 458 ps instead of 381 ps; the lane takes it
with the next clock-stage run.

The IR maps (``flow/common/ir.tcl``, the drop of each rail, written by
``make ir-lane-func`` and ``make ir-lane-shift``) are in ``ir/`` beside this
record: ``func_VDD.png``, ``func_VSS.png``, ``shift_VDD.png`` and
``shift_VSS.png``.
