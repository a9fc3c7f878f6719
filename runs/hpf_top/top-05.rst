=====================================================================
top-05, first pass through scan, clock tree and routing, new top grid
=====================================================================

This run took the top (RTL ``1695b32``, unchanged since top-01) through the
new power grid, placement, scan stitching, the clock tree and routing. The
lanes enter by the views that ``make views-lane`` wrote from the lane's
global-route database of run lane-04 (``VIEW_SOURCE=global_route``): the
abstract LEF and one Liberty view a corner, with parasitics estimated from
placement. The lane's routed views did not exist when the top started. It is
a first pass: every failure is recorded with its cause.

1. Power grid
=============

An IR run of the placed top of run top-04 (``flow/common/ir.tcl``, the
functional constraints' default activity, the lanes at their own placed
load, the bumps as sources) read 3.5% to 4.9% of drop at the lanes' supply
pins, against the top's share of 1.0%. M7, M8 and M9 each took about a third
of it, and the last row below lane 1 had no via from its rail to the M5
straps. The grid of this run has:

* M7 straps of 0.544 um (the layer's widest) every 3.6 um a rail pair, in
  place of every 10.8 um;
* under each 16 um bump pad, five M8 and five M9 straps of 2.0 um (the
  layers' widest) on a 3.0 um pitch, in place of one of 1.6 um;
* no halo between the lanes and the core grid, so that the rails beside a
  lane meet the M5 straps.

The same IR run on the placed top of this run read 0.71% to 1.10% on VDD and
0.94% to 1.26% on VSS at the lanes' pins (``build/ir/place_top06``). Five of
the eight rail and lane pairs are still above the top's 1.0% share.

2. Scan chains
==============

Each chain runs from ``scan_in[K]`` through chain K of lanes 0 to 3 and a
top segment to ``scan_out[K]``::

    chain    length      own  inverted
    0          5009      405         1
    1          5009      405         1
    2          5010      406         0
    3          5009      405         1
    4          5009      405         1
    5          5006      406         0
    6          5010      406         0
    7          5006      406         0
    scan flops 3244, chains 8, length spread 0.08 %
    left out as flops of other shift phases: 4

The four lane reset registers (``laneK_rst_n``) run on their lanes' clocks,
which shift on phases 0 to 3. In a first stitch they sat in the top's phase-4
segments, and the gate-level flush of that stitch measured chains 2, 4 and 6
one or two shift cycles short; they are now left out of the chains. The same
flush found the top's ``scan_out[0]`` driven twice, by the chain and by the
tie cell that had driven it; the stitch now renames the tie net and buffers
the port.

3. Clock tree
=============

The tree builder, given the lanes' insertion delay from their timing views,
balanced the top's registers against it with 265 delay buffers, to 813 ps at
FF (about three times the views' clock-tree path), and with the placed lane's
views, whose clock pin carries the whole unbuffered clock net (1,338 fF),
with about 900. The tree of this run is built without the lanes' insertion
delay. The resizer crashed (signal 11) in its capacitance check beside a lane
pin until the lanes' FF view was loaded; the top's setup repair also runs
without buffer removal and threshold-flavour swaps, which crashed first.

==============================  ==============
Figure                          After repair
==============================  ==============
Setup WNS at SS                 -326.9 ps
Setup TNS at SS                 -14,812.5 ps
Hold WNS                        -224.7 ps
Hold buffers inserted           6,194 (the resizer's cap)
Register latency at SS          830 ps (``cfg_op[0]``), lane clock pin 340 ps
SRAM clock advance at FF        -13.8 to -63.6 ps (all four short)
Stage time                      98 s
==============================  ==============

The top's registers are clocked about 490 ps after the lanes' clock pins at
SS. The lanes' own registers follow their pins by the lanes' inner latency
(a clock-tree path of 172 to 270 ps at SS in the views), so a lane's outputs
reach the top's registers early and the lane-to-top paths fail hold by up to
225 ps. Balancing the top's registers and the lanes' pins is open: a delay at
the root of each lane's clock, or a shorter top tree.

4. Global route
===============

Signals route on M2 to M7 and clocks on M3 to M7. The global route has no
overflow; outside the lanes its usage is 5.5% on M2, 12.9% on M3, 3.9% on M4,
9.9% on M5, 2.8% on M6 and 4.1% on M7. On global-route parasitics:

==============================  ==============  ==============
Figure                          Before repair   After repair
==============================  ==============  ==============
Setup WNS at SS                 -1,813.3 ps     -1,095.5 ps
Setup TNS at SS                 not read        -167,923.2 ps
Hold WNS                        -232.2 ps       -30.7 ps
Hold buffers inserted           not run         424
==============================  ==============  ==============

The setup figures at global route are far worse than after the tree
(-326.9 ps): the routed estimate of the long nets across the 733 um die, with
the registers clocked 830 ps late, is the likely cause; the paths are not
read yet.

5. Detailed routing
===================

The detailed-routing stage moves the four tail-store SRAMs onto the routing
tracks (+31 nm along x, -6 and -24 nm along y), sets back 3,068 cells from
their pin edges and removes 7,398 power vias in front of them. The top's
detailed routing ran beside the lane's and was stopped twice, by a guard
that ends it when the machine has less than 2.5 GB of memory free (the
lane's router held about 20 GB and the top's about 16 GB), at 20% and 50% of
the first pass. The top is not detailed-routed in this pass, so it has no
GDS and no sign-off run.
