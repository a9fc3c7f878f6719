==============================================================================
ir-top-13, the project's IR runs on run top-13's routed top
==============================================================================

These runs read run top-13's routed top database (``route.odb``, before the
final stage's fill, since run top-13 stopped in its ECO stage) and run
lane-07's ``final.odb``, with the IR script at commit ``e77257e`` on branch
``wt-irfix``. Each run took 4 threads. All figures are of the routed
database, at the typical corner's 0.70 V, with parasitics estimated from
placement (``flow/common/ir.tcl`` says why).

1. The fault and its fix
========================

On run top-13, ``make ir-top-func`` stopped on the script's input check:
"load piece VDD (1.0800, 1.8330) - (11.8150, 2.1210) lies on no M6 pin of
hpf_lane; the lane's loads are of another layout".

Cause. The lane's run writes its load pieces (``loads.csv``) on the lane's
own database, whose M6 supply pins are whole straps 214.70 um long: 20
pieces of 10.735 um a strap, 580 a rail. The top reads the lane's pins from
the lane's abstract, which since the lane views of run top-12 gives each
strap as 120 shapes of 1.8 um, the last one 0.504 um (``lef_pieces.tcl``,
3,480 shapes a rail on 29 straps). The check required each load piece to
lie inside one pin shape. The first load piece, x = 1.080 to 11.815 um,
spans six shapes, the sixth (10.080 to 11.880 um) in part, so the check
stopped on it. The abstract and ``lef_pieces.tcl`` are right: their shapes
cover each strap exactly, and the new check below found each shape covered
once on this run.

Fix (``flow/common/ir_loads.tcl``, sourced by ``ir.tcl``). Each load piece
gives each pin shape of its rail and row the part of its share that their
overlap is of its length; the current is taken as even along a load piece.
The top then places one load piece on each pin shape: 3,480 a rail and
copy, 27,840 in all, where the former script placed 4,640. The check still
fails when a load piece lies on no pin shape, when a part of it lies off
the shapes, and when a pin shape is not covered exactly once.
``tests/test_ir_loads.py`` shows the split on a small case and each failure
on a bad input (``tests/cases/ir_loads_*``).

2. What ran
===========

=============================================  ==========  ==============  ===================================
Command                                        Wall time   Peak memory     Result
=============================================  ==========  ==============  ===================================
``make ir-top-func``                           369 s       6.09 GB         done
``make ir-lane-shift``                         100 s       2.26 GB         done, stand-in activity
``make ir-top-shift`` (five slots)             1,739 s     6.22 GB         done
``make ir-sum``                                under 1 s   --              FAIL, 8 of 16 rows miss a bar
=============================================  ==========  ==============  ===================================

``IR_TOP_DB=build/hpf_top/route.odb`` and ``IR_LANE_DB=build/hpf_lane/final.odb``
throughout. Peak memory is the resident memory of a run's processes
together, read every 2 s: the script's first session holds 0.62 GB while
its second analyses. The lane's functional
result (``build/ir/hpf_lane/func``) was not made in these runs; a new
``make ir-lane-func`` on lane-07's ``final.odb`` into a scratch folder gave
the same ``loads.csv``, ``power.txt`` and ``summary.txt``, line for line.

Activity. No simulation was given. The functional load takes the
functional constraints' default activity. No shift simulation of the lane
exists (``build/flush/hpf_lane/shift_slot.vcd`` is missing), so the lane's
shift slot is the stand-in (every register output and clock pin one
transition in the 2 ns slot: 59.33 mW, of it 0.90 mW SRAM), and the top's
runs take the top's logic at leakage in a lane's slot and the same stand-in
in its own slot. Each summary names its activity.

3. Functional load
==================

Worst drop at the top (run top-13, ``route.odb``; each lane at lane-07's
76.06 mW, the top's own cells 16.87 mW and SRAMs 12.00 mW, 333.10 mW in
all):

* VDD 5.95 mV (0.849%) at ``ir_load_u_lane2_VDD_1611`` (161.556,
  449.217 um);
* VSS 14.88 mV (2.125%) at ``ir_load_u_lane1_VSS_4616`` (170.556,
  263.745 um).

At each lane copy's M6 pins, the worst and the worst over its south bank
row, band and north bank row (``ir-top-13/func_summary.txt``):

========  ====  ================  =========  =========  =========
Copy      Rail  Pins              South      Band       North
========  ====  ================  =========  =========  =========
u_lane0   VDD   4.48 mV 0.641%    0.164%     0.641%     0.188%
u_lane1   VDD   4.66 mV 0.666%    0.172%     0.666%     0.216%
u_lane2   VDD   5.95 mV 0.849%    0.256%     0.849%     0.174%
u_lane3   VDD   5.67 mV 0.811%    0.239%     0.811%     0.117%
u_lane0   VSS   13.06 mV 1.866%   0.662%     1.866%     0.299%
u_lane1   VSS   14.88 mV 2.125%   0.469%     2.125%     0.224%
u_lane2   VSS   7.98 mV 1.139%    0.262%     1.139%     0.495%
u_lane3   VSS   10.02 mV 1.431%   0.219%     1.431%     0.350%
========  ====  ================  =========  =========  =========

4. Shift slots
==============

At the pins of the lane copy that shifts in the slot (its load the lane's
stand-in), and the worst of the top's own slot:

========  ================  ================
Slot      VDD               VSS
========  ================  ================
u_lane0   4.53 mV 0.646%    13.32 mV 1.902%
u_lane1   4.71 mV 0.674%    14.75 mV 2.107%
u_lane2   6.05 mV 0.864%    7.67 mV 1.096%
u_lane3   5.76 mV 0.824%    10.10 mV 1.443%
top       5.88 mV 0.841%    5.91 mV 0.844%
========  ================  ================

In the top's slot the worst is at the top cell ``place11039`` (302.778,
371.790 um), and no lane copy's pins read more than 0.72 mV (0.103%).
The lane's own shift drop (``ir-top-13/lane_shift_summary.txt``) is
7.69 mV (1.099%) on VDD and 8.53 mV (1.219%) on VSS, at ``place9456``.

5. IR sum
=========

``make ir-sum`` against the split of "Barramundi-HPF specification",
section 8.2 (lane 1.4%, top 1.0%, sum 2.4% at 1.0 times the load). The
lane's own worst drop is 8.59 mV (1.227%) on VDD and 7.32 mV (1.046%) on
VSS under the functional load (lane-07).

=====  ========  ====  ========  ========  ========  ===================================
Load   Copy      Rail  Top       Lane      Sum       Verdict
=====  ========  ====  ========  ========  ========  ===================================
func   u_lane0   VDD   0.641%    1.227%    1.868%    PASS
func   u_lane1   VDD   0.666%    1.227%    1.893%    PASS
func   u_lane2   VDD   0.849%    1.227%    2.076%    PASS
func   u_lane3   VDD   0.811%    1.227%    2.038%    PASS
func   u_lane0   VSS   1.866%    1.046%    2.912%    FAIL: top over 1.0%, sum over 2.4%
func   u_lane1   VSS   2.125%    1.046%    3.171%    FAIL: top over 1.0%, sum over 2.4%
func   u_lane2   VSS   1.139%    1.046%    2.185%    FAIL: top over 1.0%
func   u_lane3   VSS   1.431%    1.046%    2.476%    FAIL: top over 1.0%, sum over 2.4%
shift  u_lane0   VDD   0.646%    1.099%    1.745%    PASS
shift  u_lane1   VDD   0.674%    1.099%    1.772%    PASS
shift  u_lane2   VDD   0.864%    1.099%    1.963%    PASS
shift  u_lane3   VDD   0.824%    1.099%    1.922%    PASS
shift  u_lane0   VSS   1.902%    1.219%    3.121%    FAIL: top over 1.0%, sum over 2.4%
shift  u_lane1   VSS   2.107%    1.219%    3.326%    FAIL: top over 1.0%, sum over 2.4%
shift  u_lane2   VSS   1.096%    1.219%    2.315%    FAIL: top over 1.0%
shift  u_lane3   VSS   1.443%    1.219%    2.662%    FAIL: top over 1.0%, sum over 2.4%
=====  ========  ====  ========  ========  ========  ===================================

Every VDD row meets its bars. Every VSS row misses the top's 1.0%, and six
of the eight VSS sums miss 2.4%. The shift rows rest on the stand-in
activity.

6. Where the VSS drop lies
==========================

The maps (``ir-top-13/func_VSS.png``, ``func_VDD.png``,
``shift_lane1_VSS.png``, ``shift_top_VDD.png``; 0 mV blue, red at the worst
drop or the 1.0% bar where that is more) show one spot a lane in the band,
at x = 160 to 180 um. These are what was read; the cause is not proven.

* The lane's load is dense there. In lane-07's functional ``loads.csv`` the
  rows at lane y = 50.0 to 87.8 um carry 43.1% of each rail's current, and
  the pieces at lane x = 76.2 to 108.4 um in those rows 19.4% of it, on
  4.1% of the strap length. Lane 1 stands at (67.776, 213.552 um) in R0, so
  this is top x = 144.0 to 176.2 um and y = 263.6 to 301.7 um.
* Over lane 1 in ``route.odb``, the VDD straps lie over that spot: M9 at
  x = 168 to 182 um and M8 at y = 268 to 282 um. The VSS straps lie beside
  it: M9 at x = 143 to 157 and 193 to 207 um, M8 at y = 243 to 257 and
  293 to 307 um. The M7 straps of both rails stand every 1.8 um over the
  whole lane, and the M6 to M7 vias are even along the lane (418 to 468 in
  each whole 20 um column of the lane, on either rail).

The VSS current of the spot so runs further on M7 to reach its M8 and M9
straps than the VDD current does, which fits the VSS drop at lane 1's pins
being 3.2 times the VDD drop (2.9 times at lane 0). Lanes 2 and 3 read 1.3
and 1.8 times; their positions against the strap groups were not read.

Trial, not a project result: the same run with the former 10.735 um load
pieces, each placed whole (a copy of the script outside the project, the
new check still run first), read VDD 7.51 mV (1.073%) and VSS 16.55 mV
(2.364%) at the worst, and 2.082%, 2.364%, 1.326% and 1.611% at the VSS pins
of lanes 0 to 3. Each of those pieces draws its current through one node,
so the 1.8 um pieces read 1.5 to 1.7 mV less; the spot is there in both.

7. Not run, not done
====================

* Sign-off on this database: not run in these runs.
* The final stage's fill: not in ``route.odb``; run top-13 stopped before
  its final stage (its record, ``top-13.rst``, section 4).
* The shift slot from a simulation: the lane's shift VCD does not exist, so
  the shift figures rest on the stand-in.
* The functional load from a simulation: none given; the default activity
  stands in.
* The VSS drop over the top's 1.0% share: its cause is read above, not
  proven, and no change of the grid or of the lane's placement was tried.
