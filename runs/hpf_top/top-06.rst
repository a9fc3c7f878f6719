=======================================================================
top-06, balanced clock tree, lane views with propagated clocks, routing
=======================================================================

This run took the top (RTL ``1695b32``, unchanged since top-01) from the
scan swap through placement, scan stitching, the clock tree, global and
detailed routing. The lanes enter by views that ``make views-lane
VIEW_SOURCE=global_route`` wrote from the lane's global-route database of
run lane-04, now with propagated clocks (section 1). The lane's routed views
came later in the session; the top's sign-off run reads them (section 6),
so the top was built against other lane views than it was judged with.

1. Lane views with propagated clocks
====================================

The lane views of run top-05 were written with ideal clocks, because the
global-route database is not routed. Their arcs then leave out the lane's
inner clock latency: ``cfg_rdata[45]`` came 53 ps after the lane's clock pin
at FF. A view session now propagates the clocks whenever the database holds
a tree (``database_has_clock_tree`` in ``flow/common/views.tcl``). The same
arc then reads 266 ps, and the clock-tree paths of the SS view read 267 ps
(min) and 400 ps (max), against 172 and 270 ps before.

2. Transition limit at the lane pins
====================================

The lanes' views carry no transition limit, so the net from one lane's
``scan_out`` to the next lane's ``scan_in`` stayed unbuffered after the tree,
with 622 ps of transition at SS (first trial of this run). The top's
constraints now set the kit's 320 ps limit on the whole design
(``constraints/hpf_top.common.sdc``), and that net has three repeaters.

3. Clock tree and balance
=========================

The tree builder is run without the lanes' insertion delay, as in top-05, and
the clock stage then balances the built tree with BUFx2 chains
(``flow/common/clock_balance.tcl``; the specification, section 4.6, says
how). Trials on run top-05's tree, means and ranges of the sink latency at SS
on placement estimates:

==========================================================  ==================  =====
Trial                                                       clk sinks at SS     Cells
==========================================================  ==================  =====
tree of top-05, no balance                                  303 to 883 ps       0
tree builder with the lanes' insertion delay, lanes cut     1,168 to 1,370 ps   not
off while it runs                                                               counted
HB4xp67 chains, BUFx2 fine steps, three rounds              823 to 866 ps       333
BUFx2 chains only, three rounds                             810 to 866 ps       more
==========================================================  ==================  =====

HB4xp67 falls about 18 ps slower than it rises (its SS table at the smallest
load: 50.3 ps rise, 68.4 ps fall). On the first balanced tree of this run,
with HB4xp67 chains, the path from lane 0's lockup latch saw lane 0's falling
edge 161 ps after lane 1's rising edge; with BUFx2 chains (19.1 ps rise,
21.1 ps fall) 117 ps, of which the 5% clock derates on the two unshared
branches give about 55 ps. The chains are BUFx2 alone.

The clock stage of this run (lane views from the lane's final database of
run lane-05, ``reports/clock_balance.txt``):

==========================================  ==================================
Figure                                      After the tree and balance
==========================================  ==================================
clk sinks, SS (lanes with inner latency)    825.3 to 872.8 ps, mean 850.9 ps
clk sinks, FF (lanes and SRAM leads)        483.9 to 574.8 ps, mean 524.5 ps
hclk sinks, SS                              295.0 to 315.8 ps
SRAM clock advance at FF, lead 140 ps       52.7 to 66.2 ps, none short
Hold buffers after the tree                 3,883
Setup WNS at SS, scan ports free            -356.4 ps
Hold WNS, scan ports free                   +6.0 ps
Stage time                                  133 s
==========================================  ==================================

With an SRAM lead of 80 ps the four SRAMs came 16.7 to 27.7 ps ahead at FF;
the lead is 140 ps. The setup figure after the tree counts the shift paths
that the free ``scan_en`` opens, timed at the functional clock; the setup
repair itself holds ``scan_en`` and ``test_mode`` at 0.

4. Global route
===============

Clocks route from M5 (from M3 in top-05). The global route has no overflow;
usage is 5.9% on M2, 13.6% on M3, 4.1% on M4, 9.1% on M5, 2.8% on M6 and
3.6% on M7. On the global route's parasitics the balanced ``clk`` sinks
spread again, as the clock nets' routed RC differs from the estimate at M5:
a second balance on them gave 968 to 1,019 ps at SS, but the stage's next
repair then stopped with EST-0104 (twice: with a probe cell that was removed
again, and with the delays read on existing chain cells), so the second
balance is off (``clock_balance_at_global_route`` in
``flow/hpf_top/backend.tcl``).

==============================  ==============  ==============
Figure                          Before repair   After repair
==============================  ==============  ==============
Setup WNS at SS, ports free     -1,609.3 ps     -790.2 ps
Setup TNS at SS                 not read        -114,599.2 ps
Hold WNS                        -27.4 ps        -2.4 ps
Buffers (repair_design)                         1,020 in 487 nets
Hold buffers                                    269
Stage time                                      1,261 s
==============================  ==============  ==============

With ``scan_en`` and ``test_mode`` at 0 the setup WNS is -790.7 ps and the
TNS -112,776.7 ps, on 330 endpoints of the 400 read. The failing classes,
each a long wire across the 733 um die inside one 909 ps cycle:

* ``scan_out[4]`` from ``u_merge.slot[0][74]``, the last register of a top
  chain segment, with about 1,000 ps of repeated wire to the south edge
  (-790.7 ps): the stitch does not end each top segment next to its port;
* the configuration broadcast from ``hpf_cdc`` to lanes 2 and 3
  (``cfg_bank``, ``cfg_row``, ``cfg_wdata``, ``cfg_anchor_len``; -628.9 ps
  at ``u_lane3/cfg_bank[0]``): one register set drives all four lanes;
* ``ahb_hrdata`` outputs (-337.0 ps) and ``core_rdata`` from the lanes'
  ``cfg_rdata``, the same distances in the other direction;
* the ingress beat registers ``u_ingress.port_beat`` behind the west-edge
  ports, whose input paths carry the hold buffers that the 0 ps minimum
  input delay needs;
* the lanes' ``scan_in`` from the previous lane's lockup latch, a half cycle.

The broadcast and read-back need a register stage near each lane, which is
an RTL change with the run reports as its reason; the scan ends and port
paths need the stitch and the placement to follow the ports.


5. IR on the global-route database
==================================

The top's IR runs (``flow/common/ir.tcl``) read this run's global-route
database, whose grid is the final one, with each lane at the load of its
routed run (lane-05): ``make ir-top-func ir-top-shift
IR_TOP_DB=build/hpf_top/global_route.odb``, then ``make ir-sum``. The bumps
are the sources. The top's own logic in a lane's shift slot holds (leakage
only); in its own slot every register output and clock pin makes one
transition in the 2 ns slot, a stand-in without simulation.

========  =======  ==================  ==================  ==================
Load      Copy     Top at lane pins    Lane's own drop     Sum
========  =======  ==================  ==================  ==================
func      lane 0   0.586% / 1.199%     1.064% / 0.989%     1.650% / 2.189%
func      lane 1   0.950% / 0.999%     1.064% / 0.989%     2.014% / 1.988%
func      lane 2   1.027% / 0.856%     1.064% / 0.989%     2.091% / 1.845%
func      lane 3   0.772% / 1.129%     1.064% / 0.989%     1.836% / 2.119%
shift     lane 0   0.222% / 0.248%     0.416% / 0.508%     0.638% / 0.756%
shift     lane 1   0.245% / 0.267%     0.416% / 0.508%     0.661% / 0.775%
shift     lane 2   0.237% / 0.247%     0.416% / 0.508%     0.653% / 0.755%
shift     lane 3   0.235% / 0.274%     0.416% / 0.508%     0.651% / 0.782%
========  =======  ==================  ==================  ==================

Each cell gives VDD / VSS. Every sum is within the specification's 2.4%, and
every shift slot within its share, but the top's share of 1.0% is exceeded
at three of the eight functional pairs (lane 2 VDD, lanes 0 and 3 VSS), so
``make ir-sum`` fails 3 of 16 rows. The worst drop in each pair lies in the
lane's middle band, not at the column's ends (DR-11). In the top's own shift
slot the worst drop is 0.827% (VDD) and 0.795% (VSS), at the top's cells.

6. Detailed routing
===================

The routing stage moved the four tail-store SRAMs onto the tracks, set
2,221 cells back from their pin edges, removed 7,398 power vias in front of
them and routed on M2 to M7, clocks from M5. The router's markers fell from
about 69,000 in the first pass to 4,427 in the third and 162 in the fifth,
and then stayed between 128 and 163 (shorts on M4 to M7, spacing on M4 and
M7, cut spacing on V6) up to pass 28, after which they fell to 58; the stage
was still running at the end of the session, so the top has no routed
database, GDS or sign-off run from this session. The top's pre-route stages of this run also stand apart
from make's records: an unplanned make call rewrote the scan and floorplan
databases with the lane's final views, while placement and stitching are
from the views of the lane's global route; the next run rebuilds the top
from its scan swap.

The IR maps of section 5 are in ``ir/`` beside this record, written by the
same runs: ``func_VDD.png`` and ``func_VSS.png`` for the functional load,
``shift_top_VDD.png`` for the top's own shift slot and
``shift_lane0_VDD.png`` for lane 0's slot.
