==========================================================================
Hold buffers of the top: where they go and what would cut them (top-15)
==========================================================================

The specification caps the hold buffers at 10% of the standard-cell area
of each level ("Barramundi-HPF specification", section 6.4). Run top-15's
final database has 15.42% (``scripts/hold_share.py``; the run's record
"top-15, the top with the command and test-timing repairs", section 3).
This study reads where its 6,902 hold cells go, which stage added them,
what hold need each class has, and how many cells three cures would save.
It changes no file of the flow and ran no layout stage.

What was run: one OpenROAD session (1 thread) for each of three databases
of run top-15, read as the stages read them: lane-09's timing views,
``constraints/hpf_top.func.sdc`` read after ``set ::clock_tree_built 1``,
``scan_en``, ``test_mode`` and ``test_clk`` free (as the stages' hold
repair frees them), propagated clocks, corners SS and FF. The parasitics:

* ``clock.odb``: the placement estimate (``estimate_parasitics -placement``),
  as the clock stage repaired;
* ``global_route.odb``: the global-route estimate
  (``estimate_parasitics -global_routing``), as saved after the stage and
  its three mode passes;
* ``final.odb``: the final stage's own extraction (the SPEF that the final
  stage's flavour swaps extract from ``eco.odb``; the swaps change masters
  only, so every net is the same). Sign-off's parasitics were not read.

Each session listed every hold cell (an instance named ``hold<number>`` or
``eco_hold_<number>``, as ``scripts/hold_share.py`` counts them) with the
non-buffer pins that its chain of buffers ends at (a walk of the database);
then, for every such end pin and for the SI pin of every scan flop of the
top, the FF min path: slack, the launch and capture clock arrivals early
and late at FF (the timer's own clock paths at each clock pin), the clock
reconvergence credit, the hold time, the hold cells on the path, the SS min
slack, the leaf clock buffer of each flop (the driver of its clock pin's
net) and the Manhattan distance between the two flops. On the final
database a further session timed the worst FF min path through every hold
cell whose chain ends at a logic gate, and one wrote full clock-expanded
reports of 20 scan links, two for each of the ten link classes with the
most cells. Full reports of 20 ``in_data`` bits (every 13th, bits 0 to 247)
came from each database. Sessions took 1.5 to 5 minutes, at most 2.0 GB.
The scripts were scratch scripts outside the tree; they are not part of
the flow.

Terms. The *need* of a path is the delay its data must take at FF to meet
hold with the stages' 6 ps margin (``hold_margin_ps``): capture clock
(late) minus launch clock or reference (early) minus the reconvergence
credit, plus 8 ps of uncertainty, the hold time and 6 ps. The *least
number* of an endpoint's hold cells is what is left when cells come off its
own path one at a time, each worth its mean delay on the path, while the
FF and the SS min slack stay at 6 ps or more. Cells *over the need* are the
difference.

1. Where the cells are
======================

Hold cells by the pin that their chain ends at (a cell whose chain ends at
several pins is counted at the first):

=========================================  ===========  ============  ===========
Class (the pin the chain ends at)          Clock stage  Global route  Final
=========================================  ===========  ============  ===========
``in_*`` port registers                    2,564        2,585         2,585
(``u_ingress.port_beat[*]`` D)
Scan links (SI of a scan flop)             1,639        2,283         2,283
Logic gate inputs (register-to-register    514          1,271         1,271
paths, section 4)
AHB slave registers, D                     231          264           264
(181 of them ``ahb_hwdata`` to
``u_ahb.wdata_q``)
Tail-store SRAM read data, D               19           153           153
(``u_tailstore.rdata*_q``)
Other register D pins                      165          283           283
Lane input pins (``cfg_wdata``,            55           61            61
``scan_in``)
``scan_out`` ports                         0            2             2
Total                                      5,187        6,902         6,902
=========================================  ===========  ============  ===========

* The clock stage inserted 5,187 cells (its log: 5,187).
* The global route stage added 1,715 and removed none. By their numbers,
  1,252 (``hold20919`` to ``hold22178``) came from the stage's own hold
  repair, which took the worst hold (functional constraints, test ports
  free, SS and FF) from -82.1 to -32.2 ps over about 1,000 iterations
  while its worst endpoint stayed at
  ``u_ahb.held_size[1]`` SI (-62.8 ps) and then ``command_ctrl`` SI
  (-40.0 ps). Its log line reads "Inserted 4 hold buffers": the progress
  table's buffer count starts again at iterations 170, 470, 750, 860, 930,
  970 and 990, and the line gives the last run of it only.
  The run's record lists only the three mode passes (136, 15 and 308
  cells, 459 in all; 463 cells are numbered after the stage's repair).
* The detailed route, the ECO stage and the final stage added none. The
  final stage's swaps turned 1,115 of them to SL.

2. The ``in_*`` port registers
==============================

309 paths, from the ``in_*`` input ports (256 ``in_data``, 32 ``in_seq``,
12 ``in_flow``, 6 ``in_bytes``, ``in_fin``, ``in_last``, ``in_valid``) to
their port registers. The reference of their input delays is the register
nearest the clock's mean arrival (``seg_data[174]`` in all three readings).

===============================  ==============  ==============  ==============
FF, median (min to max)          Clock stage     Global route    Final
===============================  ==============  ==============  ==============
hold slack                       13.7 (4.7 to    29.1 (14.4 to   12.1 (4.5 to
                                 27.8) ps        46.6) ps        34.5) ps
reference clock, early           615.7 ps        629.4 ps        549.8 ps
capture clock, late              699.0 ps        702.9 ps        619.2 ps
capture late minus reference     83.3 ps         73.6 ps         69.4 ps
early
need                             103.8 ps        94.2 ps         89.9 ps
path without hold cells          12.0 ps         13.9 ps         12.9 ps
hold cells a path                8 (5 to 10)     8 (5 to 10)     8 (5 to 10)
delay of one hold cell           12.0 ps         12.5 ps         11.8 ps
hold cells, all paths            2,570           2,591           2,591
cells over the need              56              436             152
===============================  ==============  ==============  ==============

The sampled bits (slack in ps at FF, cells, capture late minus reference
early in ps, least number; the flavour of the cells at the final stage):

=========  ==================  ==================  ========================
Bit        Clock stage         Global route        Final
=========  ==================  ==================  ========================
0          13.4, 8, 82.2, 8    29.1, 8, 74.6, 7    8.0, 8, 68.2, 8, SL
13         10.2, 9, 94.4, 9    38.1, 9, 71.6, 7    31.9, 9, 74.8, 7, R
26         17.6, 8, 81.1, 8    30.3, 8, 73.7, 7    9.0, 8, 67.0, 8, SL
39         14.7, 8, 80.9, 8    28.7, 8, 72.7, 7    7.9, 8, 66.2, 8, SL
52         9.2, 8, 82.3, 8     25.0, 8, 74.5, 7    27.8, 8, 68.7, 7, R
65         9.6, 8, 82.5, 8     23.3, 8, 74.6, 7    25.0, 8, 68.7, 7, R
78         11.7, 8, 82.3, 8    25.8, 8, 74.4, 7    31.8, 8, 67.9, 6, R
91         10.8, 8, 82.5, 8    24.4, 8, 75.0, 7    26.9, 8, 70.2, 7, R
104        14.4, 8, 80.9, 8    27.9, 8, 73.1, 7    7.2, 8, 66.6, 8, SL
117        15.5, 9, 86.3, 9    40.1, 9, 64.8, 7    5.2, 9, 69.1, 9, SL
130        11.5, 8, 81.8, 8    23.9, 8, 74.5, 7    30.1, 8, 67.5, 7, R
143        14.8, 8, 81.0, 8    27.6, 8, 73.5, 7    7.4, 8, 67.0, 8, SL
156        8.2, 8, 82.3, 8     20.2, 8, 74.4, 7    24.6, 8, 67.8, 7, R
169        20.5, 8, 78.5, 7    36.1, 8, 70.4, 6    14.9, 8, 64.8, 8, SL
182        19.3, 9, 83.2, 8    24.2, 9, 83.4, 8    10.3, 9, 95.6, 9, R
195        24.1, 9, 83.8, 8    27.6, 9, 84.8, 8    13.0, 9, 97.3, 9, R
208        13.6, 9, 94.6, 9    39.9, 9, 71.8, 7    34.5, 9, 75.5, 7, R
221        14.8, 9, 94.3, 9    42.8, 9, 72.0, 7    8.9, 9, 73.6, 9, SL
234        15.6, 9, 94.3, 9    40.4, 9, 71.8, 7    7.6, 9, 73.6, 9, SL
247        13.5, 8, 81.0, 8    25.6, 8, 73.6, 7    5.1, 8, 67.0, 8, SL
=========  ==================  ==================  ========================

The clock stage's cells on these paths are all BUFx2 of flavour R. The
global route stage sized 227 of them up (199 to BUFx3, 28 to BUFx4f,
BUFx6f and BUFx12f; its setup repair sized 281 cells up and its
transition repair 11), and the final stage's swaps turned 1,075 of them to
SL, every cell of 127 paths.

Reading:

* The clock stage repaired to the need as it read it: 56 of its 2,570
  cells are over the need on its own parasitics. The cells are all its
  own; the global route added 21 to the class.
* The overshoot appears on the global route's parasitics, with the same
  cells: the slack grows by 15.4 ps at the median. Capture late minus
  reference early falls by 9.7 ps: the reference comes 13.7 ps later and
  the capture registers only 3.9 ps later, and the slowest capture leaves
  gain most (bit 208's ``clkbuf_leaf_7_core_clk``: 81.0 ps late at FF on
  the placement estimate, 67.8 ps on the route's). The path without its
  cells gains 1.9 ps and each cell 0.5 ps, from wire. The sampled bits on
  ``clkbuf_leaf_3`` and ``clkbuf_leaf_7`` (a gap of 94 ps at the clock
  stage) have two cells over the need at the global route, most others
  one.
* On the final extraction the slack falls again on the 127 paths whose
  cells the final stage's setup swaps turned to SL (4.5 to 15.7 ps, median
  7.2 ps; the swaps keep 6 ps) and reads 5.2 to 34.6 ps (median 25.9 ps)
  on the 182 paths left at R: the swaps spent the excess of the SL paths
  on setup at SS, where the window misses (study "Ingress input window:
  budget on run top-15's final database", section 5). 152 cells are over
  the need there.
* A pin's late minus early clock arrival at FF is 85.7 ps at the median on
  the clock stage's parasitics (13.0% of the top's mean of 659.4 ps) and
  80.5 ps on the final extraction (13.3% of 604.8 ps). The window study's
  0.062 L + 14.7 ps (its section 2) counts the derates alone (10%); the
  early and late slews that the timer carries add about 3% of the
  latency.

3. Scan links
=============

How the chains are ordered. ``flow/scan/stitch.tcl`` runs on the placed
database, before the clock tree: it walks the top's scan flops along bands
of rows 10 um high (``scan_band_um`` in ``flow/hpf_top/backend.tcl``), from
the north edge down and back and forth along the rows, cuts the walk into
eight equal pieces and joins each to a chain. The clock tree, built after
it from clusters of 24 sinks within 40 um (``cts_cluster_size``,
``cts_cluster_diameter``), does not know the order. On the final database
the 3,906 flops of the top's eight segments hang on 246 leaves, and 2,346
of the 3,898 links of the chain description join flops on different
leaves.

The links timed from one scan flop's QN to the next flop's SI (3,879), at
FF on the final extraction (medians, for links between leaves over those
with cells; the clock-stage reading in brackets):

=====================================  ===============  ===============
Links                                  Same leaf        Different
                                                        leaves
=====================================  ===============  ===============
links                                  1,555            2,324
links with hold cells                  0 (0)            1,214 (1,087)
hold cells on the links                0 (0)            2,437 (1,736)
distance between the flops             1.2 um           2.8 um (links
                                                        with cells)
capture minus launch, mean of early    0.0 ps           +1.0 ps
and late                                                (-61.9 to +55.9)
late capture minus early launch        0.4 ps           20.8 ps
beyond that, after the credit
reconvergence credit                   79.6 ps          60.4 ps
clock to QN                            33.6 ps          31.4 ps
need                                   20.4 ps (12.8    42.8 ps
                                       to 23.9)
hold slack                             19.6 ps (13.3    18.0 ps
                                       to 56.5)
=====================================  ===============  ===============

No link within one leaf has a hold cell, on any of the three readings:
within a leaf the credit takes back all but 0.4 ps of the derates, and the
flop's own clock to QN (27.5 ps or more) exceeds the need. Links between
leaves carry every cell. Of their cells, 17 are on the 31 links over 10 um.

Cells a link by the reconvergence credit, final extraction (quartiles of
the 2,324 links between leaves):

===================  =================
Credit               Cells a link
===================  =================
13.7 to 54.9 ps      2.77
54.9 to 66.8 ps      1.06
66.8 to 72.8 ps      0.31
72.8 to 85.1 ps      0.05
===================  =================

Eleven of the 20 sampled links, final extraction, FF (clock arrivals in
ps; skew is capture minus launch, each the mean of early and late):

====================================  ======  =======  ======  ======  =====  =====  ======
Link (launch to capture)              Launch  Capture  Credit  Skew    Dist.  Cells  Slack
                                      early   late                     (um)
====================================  ======  =======  ======  ======  =====  =====  ======
``u_ingress.slot[0][286]`` to         557.5   632.1    60.4    -6.0    0.5    1      13.1
``u_ingress.slot[1][286]``
``u_ingress.port_beat[0]`` to         540.6   624.0    42.4    +5.8    1.6    4      24.5
``u_ingress.port_beat[152]``
``u_ingress.port_beat[190]`` to       565.8   618.9    42.4    -25.7   0.9    3      47.7
``u_ingress.port_beat[117]``
``beat_data[85]`` to                  562.8   621.3    42.4    -19.9   2.2    3      48.7
``beat_data[241]``
``u_merge.slot[3][100]`` to           587.3   671.8    72.8    -0.0    0.7    1      21.1
``u_merge.slot[2][36]``
``u_tailstore.s4_prev_tail[52]``      552.3   620.6    42.4    -9.3    6.9    3      40.2
to ``u_tailstore.s4_beat_tail[45]``
``seg_data[224]`` to                  536.5   618.4    59.1    +5.5    3.9    2      24.6
``seg_data[216]``
``u_tailstore.rdata3_q[30]`` to       545.8   676.8    49.1    +51.5   3.5    9      45.3
``u_tailstore.rdata3_q[26]``
``cfg_wdata[58]`` to                  578.1   660.2    13.7    -1.9    2.5    6      37.5
``core_rdata[11]``
``u_tailstore.wb_entry[3]`` to        544.3   622.0    44.3    +0.9    2.1    2      21.2
``seg_tail[27]``
``u_tailstore.s4_prev_tail[54]``      541.4   630.1    42.4    +11.7   4.3    2      11.7
to ``u_tailstore.s4_prev_tail[26]``
====================================  ======  =======  ======  ======  =====  =====  ======

Where the two clock paths part, in the 20 sampled links' full reports:
8 part at ``clkbuf_0_core_clk``, the core clock tree's root (305.9 ps
early, 348.3 ps late at FF), with 235 to 292 ps of clock path on each side
below it. In 7 of them 120 to 186 ps of that are balance chains of BUFx2,
10 to 15 cells a side; the eighth, from ``u_tailstore.s4_expected[4]``,
has none on the launch side and 89 ps on the capture side. Flops 0.9 to
6.9 um apart thus take their clocks from different first branches of the
tree. Two links (``cfg_wdata`` to ``core_rdata``) part at ``clkbuf_0_clk``,
above the core clock mux, with 476 to 547 ps below. The other 10 part
lower, at the core tree's first to third levels or in the ingress slot
gates' and merge slot trees (credit 44 to 73 ps), with 63 to 274 ps below.

Reading: the scan links' hold need is the clock derates' pessimism
between leaves that the reconvergence credit leaves, on links between
near flops (median 2.8 um). It is neither nominal skew (median +1.0 ps;
50 links with cells have more than 30 ps either way, most of them into
``u_ingress.port_beat`` and ``u_tailstore.rdata3_q``) nor link length.
It is set by the chain order, made before the tree, and by the tree's
shape, whose first branches split neighbouring flops and whose balance
chains sit below the split.

4. Register-to-register paths through logic
===========================================

1,271 cells end at a logic gate's input. On the final extraction, the
worst FF min path through each: 1,154 run between two flops on different
leaves, 1 within one leaf, 101 start or end elsewhere (lane pins, SRAM
outputs) and 15, all added by the mode passes, have no functional min
path. The largest groups: ``u_ingress.port_beat`` to ``u_ingress.slot`` D
(283 cells), ``cfg_wdata`` to ``lane_cfg_wdata`` D (186), ``cfg_rdata`` to
``core_rdata`` D (67), ``u_tailstore.run_tail`` to ``s4_prev_tail`` D
(54), ``u_ingress.slot`` to ``beat_data`` D (52). These are the same need
as the scan links', on functional paths, which the chain order cannot
reach.

5. Estimates
============

Cells saved, from the figures above; the share after each assumes BUFx2
cells removed from run top-15's 15.42% (hold cells 6,902; a cut of 2,728
BUFx2 brings the share to 10%):

========================================  ===============  =========  ================================
Cure                                      Cells saved      Share      Basis
========================================  ===============  =========  ================================
\(a) ``in_*`` hold repaired to the need   436              14.60%     cells over the need on the
(at the global route, or their repair                                 global route's parasitics; 152
left to the global route)                                             (15.14%) on the final
                                                                      extraction, after the swaps
\(b) chains ordered by leaf after the     2,088 to 2,420   11.33% to  the 2,324 links between leaves
tree, before the hold repair (each                         10.65%     become 333 (the leaves of each
leaf's flops in one run of its                                        segment); at 1.05 cells a link
segment)                                                              349 cells stay, at the best
                                                                      quartile's 0.05 17 stay
\(c) L 100 ps lower at SS (62 ps at FF)   205 (``in_*``);  15.04%     the need 6.2 ps lower at FF (10%
                                          up to 436        (``in_*``  of 62 ps; 8 ps with the 13%
                                          (links)          alone)     that the timer reads: 245); on
                                                                      links only where the cut lies
                                                                      below the clocks' split
\(a) and (b)                              2,524            10.43%
\(a), (b) and (c) on ``in_*``             2,729            10.00%
========================================  ===============  =========  ================================

* (a): at the clock stage the class's cells matched the need that the
  stage read; the excess is the change from the placement estimate to the
  route's. The clock stage would leave the ``in_*`` port registers to the
  global route's repair, or the global route would take back what is over
  the need. In the test modes these inputs have 4,000 ps of least input
  delay, and no input port was among sign-off's worst test-mode hold paths
  (the run's record, section 4).
* (b): within a leaf no link needs a cell on any reading. The order must
  still end each segment on a core-clock-mux register and keep the
  lengths within 10%; the links' wires were not estimated.
* (c): the ``in_*`` need falls with L in full, because the reference and
  the capture register have no common clock path. For a scan link or a
  logic path only the part of the cut below the two clocks' split counts.
  In 7 of the 8 sampled links that part at the core tree's root, 10 to 15
  balance cells a side lie below the split, so a cut in those chains would
  count in full: up to 436 cells on the links at 6.2 ps less need on the
  final extraction, 104 on the logic paths of section 4 and 99 on register
  D ends. After (b), only the 333 links left between leaves gain. On the
  final extraction the ``in_*`` figure is 126 (185 at 8 ps). Where the
  balance would take the 100 ps from was not estimated.
* Further cures that the reading supports, not estimated over all paths:
  (d) a trim after the route, taking off every cell over the need: on the
  final extraction, in func only, 152 (``in_*``) + 676 (scan links) + 534
  (logic paths) + 486 (register D ends) = 1,848 cells (11.82%); with (b)
  in place of the links' part, 3,260 (8.86%). The shift and capture modes
  were not read, and a cell may serve more than one endpoint (768 cells
  end at more than one pin). (e) The balance delay above the core tree's
  first split rather than below it: in 7 of the 8 sampled links that part
  at the root the balance chains below the split are 120 to 186 ps a side
  at FF, which at 6.5% of each side (half a pin's 13% spread of late
  over early) is 16 to 22 ps of pessimism a link, where the median beyond
  the credit is 20.8 ps on the links with cells; this would reach the
  logic paths of section 4 too.
* The global route stage's own repair added 1,252 cells (section 1). On
  the saved database, the 451 links that it gave cells read 9.7 ps of slack
  at the clock stage (over the margin) and 22.5 ps after, with 376 of their
  1,348 cells over the need. Why the stage read them short was not found:
  it repaired before its detailed placement and incremental route, and its
  timing then was not read.

6. Weaknesses
=============

* Only the functional mode was read. The shift and capture modes (the
  mode passes' 323 cells, the 15 cells with no functional path) were not.
  A cell counted over the need here may be needed there.
* The least number counts each endpoint alone, each cell at its mean
  delay; it does not count shared chains once, nor the load and slew
  change of a removed cell.
* The final reading uses the final stage's extraction, not sign-off's:
  bit 208's hold slack reads 34.5 ps here, +52.9 ps in sign-off's timing
  (the window study, section 1), and the reference and capture clocks
  differ by 30 and 13 ps.
* (b) counts leaf changes of the segments as stitched; it does not re-cut
  the segments or place the links' wires, and assumes the tree unchanged.
* (c) takes the 100 ps as 62 ps at FF by the SS to FF ratio of the
  window study, and assumes that it falls on every clock path alike.
* The share figures assume BUFx2-sized removals and do not recount the
  standard-cell area.
* A flop's leaf is the driver of its clock pin's net: a balance-chain cell
  or a gated tree's buffer counts as a leaf.
* Each endpoint was read through its worst FF min path only; a cell on
  several paths was read on the worst.

7. Not run
==========

No flow stage, no repair, no reorder and no sign-off run was made. The
lane's hold cells, the test modes and sign-off's parasitics were not
read. The cures are estimates only.
