=====================================================
top-04, timing-driven placement of the top
=====================================================

This run placed the top RTL of commit ``1695b32`` around four copies of the
lane-03 views, with the fixes of top-02 and top-03. The die is 333.02 x
733.05 um. The lane column stands from x = 67.8 um to 284.6 um and from
y = 50.0 um to 696.1 um, between the first VSS row and column and the last
VSS row (700 um) and column (300 um) and VDD row (725 um) and column (325 um).
The dispatch channel is 20 um wide and the east band 46.2 um. Global placement
is timing driven only, and ``scan_en``, ``test_mode`` and ``test_clk`` are
freed in placement. The supplies of the repair cells are connected again after
the last detailed placement, and a second ``repair_design`` follows the setup
repair. The M8 and M9 straps stand centred under the bump rows and columns.
A first grid of this run had put them 0.8 um off centre, because pdngen counts
a strap's offset to its centre. The placement and its figures did not change
when the grid was corrected.

1. Results
==========

The figures of top-04 are given in the table below, beside top-01. Hold is not
timed before the clock tree. The lanes enter by their SS timing views from
placement, with ideal clocks, so the figures are estimates.

============================  ======================  ======================
Figure                        top-01                  top-04
============================  ======================  ======================
Die                           301.70 x 733.05 um      333.02 x 733.05 um
Lane column x                 63.8 to 280.6 um        67.8 to 284.6 um
WNS before setup repair       +16.3 ps                -147.0 ps
WNS after setup repair        not run                 +73.3 ps
TNS                           0.0 ps                  0.0 ps
Slew, capacitance, fanout     30 slew violations      none
Global-route overflow         0                       0
Utilization                   68.9%                   62.4%
Standard cells                13,041, 2,051.9 um2     12,918, 2,041.1 um2
SLVT share                    7.6%                    7.9%
Place stage                   530 s                   208 s
============================  ======================  ======================

The setup repair took the worst path, at ``ahb_hreadyout``, from -147.0 ps to
a positive slack with 38 resized cells (22 threshold swaps) and 4 buffers. The
second ``repair_design`` added 3 buffers for 2 slew violations that the repair
had made. The worst paths are now the ``in_ready`` output and the
synchronized core reset ``rst_n_sync`` to the command registers of the lanes'
``cfg_`` ports::

    slack    levels  start                        end
       73.3       2  in_ready$_SDFF_PN0_/QN       in_ready
       93.1      10  rst_n_sync$_DFF_P_/QN        cfg_valid[0]$_SDFF_PP0_/D
       93.5      10  rst_n_sync$_DFF_P_/QN        u_cdc.state[1]$_SDFFE_PP0P_/D

2. Congestion
=============

Global routing of the placed database removed all overflow in 28 of its 50
extra rounds (5 min 10 s). Its last usage table::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             2642475        120586            4.56%             0 /  0 /  0
    M3             3331851        390171           11.71%             0 /  0 /  0
    M4             2542655         85216            3.35%             0 /  0 /  0
    M5             2589729        240533            9.29%             0 /  0 /  0
    M6             1786898         36613            2.05%             0 /  0 /  0
    M7             1800758         64543            3.58%             0 /  0 /  0
    Total         14694366        937662            6.38%             0 /  0 /  0

A first report of this placement allowed the router only 10 rounds, and it
left 79,132 of overflow, almost all on M3. The limit was taken out of the
report. The picture ``place.png`` shows the top's cells in the dispatch
channel beside the tail store, in the east band and south of the column.

3. Not checked here
===================

The paths inside the lanes are not in these figures. They are the lane's
own (lane-03), and a flat timing run of both levels is later work. The lanes'
views have ideal clocks and the SS corner only.
