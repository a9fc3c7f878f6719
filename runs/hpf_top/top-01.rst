=============================================
top-01, first placement around the lane views
=============================================

This run placed the top RTL of commit ``1695b32`` around four copies of the
lane-02 abstract, with the lanes' SS timing view. The top synthesized to
10,917 cells, the four lanes and four tail-store macros among them. The scan
swap changed 3,248 flops and left out the five ring-counter flops and the
first stages of the seven synchronizers.

1. Floorplan
============

The lane column was placed from the bump rows alone. Its south edge lies at
y = 50 um, on the first VSS row. Four lanes of 155.52 um and three 8 um
channels end at y = 696.1 um, below the VSS row at 700 um and the VDD row at
725 um, so the die is 733.05 um high. In x the column stood east of the tail
store and a 16 um dispatch channel, from x = 63.8 um to 280.6 um, and the die
was 301.70 um wide.

2. Results
==========

The results are given in the table below.

============================  =======================================
Figure                        top-01
============================  =======================================
Worst setup slack             +16.3 ps, no setup repair
TNS                           0.0 ps
Global-route overflow         0 (M3 15.0%, M5 12.2% used)
Utilization                   68.9% (148,421 um2 of macros)
Standard cells                13,041 cells, 2,051.9 um2, SLVT 7.6%
Place stage                   530 s on 8 threads
============================  =======================================

3. Faults found
===============

* The lanes reach x = 280.6 um, past the last VDD bump column inside the die
  (275 um). The specification's power plan keeps every lane between bump
  columns of both rails, as between rows, so the die width has to follow the
  columns too.
* 30 pins broke the slew limit, up to 1,770 ps, all on ``test_mode``,
  ``test_clk`` and the shift-clock nets behind the ring counter. The
  functional constraints hold these inputs by case analysis, so the resizer
  left their nets unbuffered, as it had ``scan_en`` in lane-01.

top-02 took the bump columns into the floorplan and freed ``test_mode``.
