========================================
lane-02, first placement of the lane RTL
========================================

This run placed the lane RTL of commit ``fafc471`` at queue depth 4, with
``scan_en`` freed in placement (lane-01). The RTL synthesized to 52,784 cells,
twice the plan's estimate of 26,000 (see ``depth.rst``). The outline follows
from the scan netlist: 7,642.6 um2 of standard cells, a hold-buffer budget of
764.3 um2, taps of 137.3 um2 and macros of 8,890.6 um2 at 53% give a core of
214.65 x 153.36 um and a die of 216.81 x 155.52 um. The pin channels inside
the bank pairs are 20.2 um wide, the segment-buffer channel 16.1 um.

1. Results
==========

The placed report at SS gave the figures below. Hold is not timed before the
clock tree.

============================  =======================================
Figure                        lane-02
============================  =======================================
Worst setup slack             -169.9 ps
TNS                           -3,933.1 ps, 98 endpoints
Global-route overflow         0 (M2 37.8%, M3 30.1%, M4 28.5% used)
Utilization                   51.1% (without the hold-buffer budget)
Standard cells                53,542 cells, 7,806.8 um2
SLVT share                    11.4%
Place stage                   369 s on 8 threads
============================  =======================================

2. Failing paths
================

The failing endpoints fall into three groups, as given in the table below.

==============================================================  =========  =========
Start to end                                                    Endpoints  Worst
==============================================================  =========  =========
``record_valid`` to ``u_hitcol`` collect registers, hit         58         -169.9 ps
buffers and ``record_entry``
``hash`` register to ``hash_full``, ``hash_valid``, window      32         -58.9 ps
and crossbar state and the clock-gate enables of
``u_hash`` and ``u_segtab``
``gen_bank[*].u_bankq.slot_valid`` to ``u_segtab`` entry        8          -51.7 ps
state and clock-gate enables
==============================================================  =========  =========

The worst path has 27 levels of logic::

    slack    levels  start                        end
     -169.9      27  record_valid$_SDFF_PN0_/QN   u_hitcol.bit_a[4]$_DFF_P_/D
             SDFHx2_R BUFx6f_L NOR2x1_SL OAI22x1_SL NOR2x1_SL BUFx6f_L INVx2_SL
             BUFx6f_L BUFx6f_L BUFx2_L NAND2x1_L OA22x2_R NAND2x1_SL NOR2x1_SL ...

It runs from the collect-valid register through the record-credit compare of
``hpf_hitcol`` (FIFO occupancy against the record in the collect register), the
request mask of all 16 hit buffers, the round-robin arbiter and the 16-to-1
selection of the granted hit into the collect register. Placement cannot take
27 levels into 909 ps, so the path was given to the RTL. The second group is
the planned stall decision, and the third the segment table's retire from the
bank queues.

3. Congestion and picture
=========================

Global routing of the placed database left no overflow. The cells gather in
the middle of the band at the placer's 60% target density, and the pin
channels and the east end stay sparse.
