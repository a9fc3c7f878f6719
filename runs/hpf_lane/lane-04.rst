==================================================================
lane-04, first pass through scan, clock tree, routing and sign-off
==================================================================

This run took the placed lane of run lane-03 (RTL ``272a405``, unchanged)
through the stages after placement for the first time: scan stitching, the
clock tree with setup and hold repair, global routing with repair, fill and
detailed routing, the final database, GDS, the hand-off views and a whole
sign-off run. The flow scripts are those of the commit that carries this
record. It is a first pass: every failure is recorded with its cause, and
none is hidden by a waiver.

1. Scan chains
==============

``flow/scan/stitch.tcl`` ordered the 9,206 scan flops along columns 6.7 um
wide and cut the order into eight chains::

    chain    length      own  inverted
    0          1151     1151         1
    1          1151     1151         1
    2          1151     1151         1
    3          1151     1151         1
    4          1151     1151         1
    5          1150     1150         0
    6          1151     1151         1
    7          1150     1150         0
    scan flops 9206, chains 8, length spread 0.09 %

Each chain ends in its lockup latch (``u_lockupK.u_latch``, DLLx1) before
``scan_out[K]``. A chain of 1,151 SDFH flops inverts the shifted value, one of
1,150 does not.

2. Clock tree
=============

The tree is the stock tree builder's, on buffers of the primary flavour
(BUFx4, BUFx8, BUFx12f, root BUFx16f) with clusters of 16 sinks within 25 um.
Before repair, three settings were compared on the stitched database at SS
(setup) and FF (hold):

============================  ==========  ============  ===========  ==========
Setting                       Setup WNS   Setup TNS     Hold TNS     Hold fails
============================  ==========  ============  ===========  ==========
clusters 24 within 40 um      -185 ps     -13,307 ps    -67,430 ps   2,703
clusters 16 within 25 um      -160 ps     -13,362 ps    -51,808 ps   2,607
no clustering                 -176 ps     -21,336 ps    -78,317 ps   3,348
============================  ==========  ============  ===========  ==========

The builder balances the register tree against the 172 clock gates' subtrees
and puts seven delay buffers (about 180 ps at SS) at the root of the register
tree. The registers' mean arrival is about 381 ps at SS. The clock gates sit
high in the tree, about 190 ps at SS, so every clock-gate enable loses the
difference: the worst setup paths after the tree are the enables of
``u_hash.u_data_gate``, ``u_window.u_cur_gate`` and the segment table's entry
gates (-185 to -132 ps before repair). ``report_clock_skew`` gives 240.8 ps
between ``u_segbuf.in_valid`` and the clock gate ``u_segbuf.gen_desc[0].u_first_gate``.

The worst setup endpoints right after the first trial tree (clusters of 24
within 40 um, before repair, SS, placement wires; an ``openroad`` session
of ``report_checks -format end`` on ``clock_tree.odb``)::

    endpoint                                            required   actual    slack
    u_hash.u_data_gate.u_icg/ENA                        1018.51   1203.94  -185.43
    u_window.u_cur_gate.u_icg/ENA                       1021.33   1187.70  -166.37
    u_segtab.gen_entry[1].u_gate.u_icg/ENA              1093.98   1241.02  -147.04
    u_segtab.gen_entry[6].u_gate.u_icg/ENA              1111.99   1247.94  -135.96
    u_window.u_win_gate.u_icg/ENA                       1040.39   1164.43  -124.04
    u_hitcol.gen_hitbuf[14].u_hitbuf.entry_data[11]/SI  1218.16   1329.60  -111.44
    gen_bank[13].u_bankq.gen_slot[2].u_gate.u_icg/ENA   1130.26   1233.76  -103.50
    gen_bank[9].u_bank.u_sram.u_mem/addr_in[4]          1139.67   1243.03  -103.36

The ``SI`` endpoint is the first flop of chain 7 of a first stitch, 210 ps of
wire from ``scan_in[7]``; the stitch now runs each chain in the direction
that starts near its port. The SRAM address endpoint loses the SRAM's early
clock on the builder's macro tree at SS.

The SRAM clock advance of the specification (section 6.3) is not met. The
tree builder balanced the SRAM clock pins with the registers; the report
``reports/sram_clock_advance.txt`` measures each SRAM against the earliest
register that drives it, at FF (section 6 below).

After the tree the stage repaired setup (25% of the failing endpoints, 150
iterations) and hold with a margin of 6 ps:

==============================  ==============
Figure                          After repair
==============================  ==============
Setup WNS at SS                 -112.1 ps
Setup TNS at SS                 -1,920.4 ps
Hold WNS                        +6.0 ps
Hold buffers inserted           7,291
Stage time                      792 s
==============================  ==============

3. Global route
===============

Signals route on M2 to M6 and clocks on M3 to M6. Clocks started at M4 in a
first trial; with M4 as the lowest clock layer the router found no path to
bank 11's clock pin. The global route has no overflow; its usage is 40.9% on
M2, 33.1% on M3, 31.3% on M4, 15.7% on M5 and 14.5% on M6, 655,418 um of wire
on 64,081 nets. After repair on global-route parasitics:

==============================  ==============
Figure                          Value
==============================  ==============
Setup WNS at SS                 -70.3 ps
Setup TNS at SS                 -487.6 ps
Hold WNS                        -7.0 ps
Hold-buffer share of cell area  6.86% (8,248 buffers, 601.3 um2)
SLVT share of cells             12.71% (8,014 of 63,054)
==============================  ==============

The shares are from ``scripts/hold_share.py`` and ``scripts/vt_share.py`` on
``global_route.odb``.

4. Detailed routing
===================

The router stopped with DRT-0255 ("Maze Route cannot find path") on nets of
banks 3 and 11, always in the column of work boxes from x = 87.78 um to
91.77 um, beside those banks' pin edges (x = 91.632 um). These changes were
tried, each in a run of its own, and none removed it:

* clocks routed from M3 instead of M4;
* the cells within 2.5 um in front of every SRAM pin edge set back
  (1,800 cells) and legalized;
* the power via stacks from M2 to M5 within 4.5 um in front of every pin edge
  removed (1,896 vias);
* every SRAM moved along x by up to 5 nm so that an M3 track crosses its
  pins;
* banks 3 and 11 moved 1.0 um away from the work box's edge;
* the global-route grid's origin moved by 1.05 um (the detailed router keeps
  its own grid from x = 0, so the work boxes did not move).

With the 276 nets of banks 3 and 11 held out of routing, the router reached
bank 12 and stopped there the same way. The router had warned from the start
(DRT-0418) that no SRAM pin lies on the routing grid: the floorplan places
the SRAMs at coordinates of its own, and every pin sat half an M4 pitch
(24 nm) off the M4 tracks. The detailed-routing stage now moves each SRAM by
the few nanometres that put its clock pin's centre on an M4 track and an M3
track, towards its pins along x so that no two abutting banks overlap
(south row up 24 nm, north row down 24 nm, x by -27 to +17 nm). The
floorplan should place them so in the first place (``place_macro`` snaps a
macro's pins to the tracks); that is for the next pass, since it redoes
placement.

With the pins on the tracks the router no longer warns that a pin is off
the grid (DRT-0418: 0, against one warning a pin before) and passed the
first pass without DRT-0255. That pass ended with 67,396 markers, many more
than a block of this size usually shows after it, and the second pass had
begun when this pass of the project ended; the run was stopped there, so the
lane has no routed database, GDS or extracted timing yet. The cell keep-out
and the removed power vias of the trials are still in the stage; they may
go once the floorplan places the SRAMs on the tracks.

The whole detailed-routing stage, from ``global_route.odb``, takes about
5 minutes to the first pass and about 40 minutes for the first pass on
8 threads, with up to 20 GB of memory.

5. Sign-off
===========

Not run: the lane's detailed routing did not complete in this pass. The
sign-off checks that need no layout (lock, design, bench, mutants) and the
early check of the placed lane pass in continuous integration at the commit
of this record.

6. SRAM clock advance
=====================

The report of the clock stage, measured again on ``clock.odb`` after the
stage's repairs (a first trial of the stage truncated the stage's own copy),
at FF in ps::

    SRAM clock advance at FF, in ps: earliest driving register, SRAM clock pin, advance; target 40.0 ps
    sram                                      register      sram  advance
    gen_bank[0].u_bank.u_sram.u_mem            210.2     231.6    -21.4
    gen_bank[10].u_bank.u_sram.u_mem           210.2     228.2    -18.0
    gen_bank[11].u_bank.u_sram.u_mem           210.2     218.9     -8.7
    gen_bank[12].u_bank.u_sram.u_mem           210.2     230.0    -19.8
    gen_bank[13].u_bank.u_sram.u_mem           210.2     229.4    -19.2
    gen_bank[14].u_bank.u_sram.u_mem           210.2     225.0    -14.8
    gen_bank[15].u_bank.u_sram.u_mem           210.2     235.2    -25.0
    gen_bank[1].u_bank.u_sram.u_mem            210.2     230.2    -20.0
    gen_bank[2].u_bank.u_sram.u_mem            210.2     228.7    -18.5
    gen_bank[3].u_bank.u_sram.u_mem            210.0     242.2    -32.2
    gen_bank[4].u_bank.u_sram.u_mem            210.2     236.3    -26.2
    gen_bank[5].u_bank.u_sram.u_mem            209.8     236.5    -26.7
    gen_bank[6].u_bank.u_sram.u_mem            210.2     231.2    -21.1
    gen_bank[7].u_bank.u_sram.u_mem            210.2     230.8    -20.6
    gen_bank[8].u_bank.u_sram.u_mem            202.6     239.9    -37.3
    gen_bank[9].u_bank.u_sram.u_mem            202.3     216.7    -14.4
    u_segbuf.u_sram0.u_mem                       212.2     225.5    -13.3
    u_segbuf.u_sram1.u_mem                       212.2     225.1    -12.9
    SRAMs short of the advance: 18

Every SRAM is clocked after the earliest register that drives it. A first
trial that moved each SRAM's clock pin to a higher net of the tree made it
250 to 1,100 ps later instead, because those nets' drivers lie far from the
SRAMs; it was dropped. A driver of its own for each SRAM, placed at the
clock pin, is the next step (DR-10 stays open).
