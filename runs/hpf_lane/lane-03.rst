==================================================
lane-03, new record credit and setup repair placed
==================================================

This run placed the lane RTL of commit ``272a405``, in which hit collection
takes its record credit from one FIFO register bit, and the placement stage
gained a setup repair (``repair_timing -setup``) after detailed placement.
Closure is judged at placement, and lane-02 had left the stall decision and
the segment table's retire within 60 ps, a margin that sizing and threshold
swaps can recover. The RTL synthesized to 52,909 cells.

1. Results
==========

The figures of lane-02 and lane-03 are compared in the table below. Hold is
not timed before the clock tree.

============================  ======================  ======================
Figure                        lane-02                 lane-03
============================  ======================  ======================
Cells at synthesis            52,784                  52,909
Core                          214.65 x 153.36 um      214.70 x 153.36 um
Die                           216.81 x 155.52 um      216.86 x 155.52 um
WNS after detailed placement  -169.9 ps               -153.4 ps
WNS after setup repair        not run                 +0.2 ps
TNS                           -3,933.1 ps             0.0 ps
Failing endpoints             98                      0
Global-route overflow         0                       0
Utilization                   51.1%                   51.1%
Standard cells                53,542, 7,806.8 um2     53,562, 7,807.6 um2
SLVT share                    11.4%                   11.6%
Place stage                   369 s                   372 s
============================  ======================  ======================

The new record credit moved the worst hit-collection path from -169.9 ps to
-153.4 ps only, so the path is still the deepest in the lane. The setup repair
closed it with 162 resized cells (117 threshold swaps, 45 upsized), 8 buffers,
one clone and 19 pin swaps, for no measurable area. The SLVT share rose by
0.2 points.

2. Worst paths
==============

The ten worst paths after the repair end in the bank queues' slot registers,
the segment table's clock-gate enables and ``seg_ready``::

    slack    levels  start                                      end
        0.2      20  hash[31]$_DFF_P_/QN                        gen_bank[7].u_bankq.gen_slot[2].probe_q[3]$_DFF_P_/D
        1.4      20  hash[175]$_DFF_P_/QN                       gen_bank[14].u_bankq.gen_slot[2].probe_q[38]$_DFF_P_/D
        2.8      23  gen_bank[1].u_bankq.slot_valid[1]$_SDFF_PN0_/QN  u_segtab.gen_entry[0].u_gate.u_icg/ENA
        3.1      23  gen_bank[1].u_bankq.slot_valid[1]$_SDFF_PN0_/QN  u_segtab.gen_entry[4].u_gate.u_icg/ENA
        4.6       8  u_segbuf.ready_q$_SDFF_PN0_/QN             seg_ready

The first is the planned 8-to-1 slot-write path of the bank queues, from the
hash register through the crossbar's acceptance into a queue slot, with 20
levels. These paths are timed with ideal clocks. The clock tree's skew and the
SRAM clock advance (40 ps at FF) will take from them, so the margin is
small.

3. Cell mix
===========

The placed cells by class and threshold flavour are given below, as printed
by the report::

    class           cells     area_um2
    buffer           5359        480.5
    clock_gate        172         45.1
    inverter         5035        231.2
    latch               8          1.7
    logic           33781       3689.4
    macro              18       8890.6
    scan_flop        9206       3359.7
    tap              3851        112.3
    tie                 1          0.0
    std cells       53562       7807.6

    flavour         cells  percent
    L               15015    28.0%
    R               32347    60.4%
    SL               6200    11.6%

4. Utilization and congestion
=============================

The report's utilization and the global route's last usage table::

    die                        216.86 x   155.52 um
    core                       214.70 x   153.36 um
    core area                   32927.0 um2
    standard cells               7807.6 um2
    taps                          112.3 um2
    macros                       8890.6 um2
    utilization                    51.1 %

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              627903        240175           38.25%             0 /  0 /  0
    M3              854893        265603           31.07%             0 /  0 /  0
    M4              655723        185982           28.36%             0 /  0 /  0
    M5              714538         99935           13.99%             0 /  0 /  0
    M6              547664         69431           12.68%             0 /  0 /  0
    Total          3400721        861126           25.32%             0 /  0 /  0

The picture ``place.png`` shows the placed lane with nets hidden. The banks
stand in their rows, the segment buffers at the west end of the band, and the
logic gathers in the band between them.

5. Repeat
=========

The project's gate on placed databases then found the supply pins of the
cells that the repairs had added unconnected in lane-03's database. The
placement stage now runs the grid's connection rules again after its last
detailed placement. It also gained a second ``repair_design`` after the setup
repair, because the top's setup repair had left three slew violations
(top-04). The lane was placed again with both from the same RTL. Cell counts,
slack and congestion equalled those above.

6. Not checked here
===================

Hold, clock skew and the SRAM clock advance need the clock tree, which is not
yet part of the flow. The hold-buffer budget is still unused. Utilization
after hold repair will show whether 53% holds.
