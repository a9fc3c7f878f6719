=====================================
Barramundi-HPF integration datasheet
=====================================

This datasheet gives chip integration what it needs to place, connect, supply
and test ``hpf_top``, release 1.0. It states no function that the other
documents do not state: "Ports" stands for "Barramundi-HPF ports, registers
and timing", "Spec" for "Barramundi-HPF specification", "Review" for "Design
review" and "Status" for "Review status".

Each measured figure names the run that gave it, as the run records under
``runs/`` name them. The newest runs are these:

* run lane-07: the lane routed, its final stage and a full sign-off (RTL and
  flow at commit ``bc2fbe3``, final stage at ``c09625d``; the record of run
  lane-07, sections 1 to 8);
* run top-13: the top routed, its final stage and sign-off's timing checks
  alone (``signoff run --only timing``; main at ``c7c7bb2`` with ``435e027``,
  route stage at ``409fc05``; the record of run top-13);
* run top-10: the last full sign-off of a routed top (commit ``1d6b86c``;
  the record of run top-10), for the checks that run top-13 did not run;
* the IR runs on run top-13's routed database (record "ir-top-13, the
  project's IR runs on run top-13's routed top") and the grid trials on
  copies of it (record "The top's VSS share of the static drop: cause and
  grid change").

Where the newest run did not measure a figure, the figure of an older run
stands, and the text names that run and says why it is the newest. The pin
positions of section 2 and the chain lengths of section 6 are no record's:
they are read from two files of run top-13's build folder, the final
database's DEF (``build/hpf_top/final.def``) and the chain description that
the project's chain check wrote from the final database
(``build/hpf_top/scan_chains.final.txt``). Where no run gives a figure, the
text says "not measured yet". Figures that rest on the SRAMs' typical-only
timing views or on their abstract layouts are estimates (section 8).

The block is not signed off. Sign-off of run lane-07 fails its clocks check,
and its slack and electrical checks stay open on their pending rows; 25
checks pass, routing, drc, lvs and ir among them. On run top-13's final
database sign-off's timing checks fail slack and electrical and pass
corners, constrained, exceptions, sdc and clocks; its other checks were not
run there, because run top-13's lane views are run lane-07's, which the
lane's ECO rounds are to replace. The last full sign-off of the top, on run
top-10, passed 18 checks and failed record, levels, slack, electrical,
clocks, constrained, sdc, routing, lvs and ir; its constrained and sdc
failures are mended (commit ``c1ab366``). Its drc deck, on 504 of the die's
2,516 windows, found no marker outside the rules that stock blocks break
too; the check failed only on a pending row with nothing under it, which is
removed. Run top-10 is the newest top on which sign-off's layout checks
(routing, drc, lvs, ir) ran. ``signoff/pending`` gives each
failing check with its cause. Section 10 lists what of this touches
integration.


1. Block summary
================

The block's main figures are given in the table below.

.. list-table::
   :header-rows: 1
   :widths: 32 40 28

   * - Item
     - Value
     - Source
   * - Die
     - 333.02 x 733.05 um, 0.244 mm2
     - Spec 9.3 (run top-03); the DEF of run top-13's final database
   * - Levels
     - four copies of the hardened lane ``hpf_lane`` (216.86 x 155.52 um
       each) in one column, and the top's own logic
     - Spec 7.1, 7.2; run lane-07 (outline fixed in its settings)
   * - Macros
     - 76: 64 x fakeram7_128x64 and 8 x fakeram7_64x256 in the lanes,
       4 x fakeram7_2048x39 at the top
     - Spec 3
   * - Standard cells, routed
     - 65,122 a lane, without taps and fill (run lane-07); 25,389 of the
       top's own (run top-10). The record of run top-13 gives no count
     - run lane-07, the final stage's swap report; run top-10,
       ``reports/final_cells.txt``
   * - Clocks
     - ``clk`` 909 ps (1.1 GHz), ``hclk`` 1,818 ps (550 MHz), asynchronous
       to ``clk``; ``test_clk`` 2,000 ps (500 MHz) in test only
     - Spec 4.1
   * - Supply
     - one domain, VDD and VSS, 0.70 V at the typical corner; bumps on a
       50 um array of each rail
     - Spec 6.1, 8.1
   * - Power, functional workload, typical corner
     - 438.1 mW for the block (run top-08, each lane at run lane-05's
       power); 100.61 mW a lane (run lane-07). Estimates (section 8)
     - sign-off's power check, as recorded in ``runs/signoff.csv``;
       section 5.4
   * - Signal routing layers
     - M2 to M7; M7 carries power too, M8 and M9 power only
     - Spec 7.3; run top-13 (record "The top's VSS share of the static
       drop: cause and grid change", section 5)


2. Pins and port timing
=======================

2.1 Pins by side
----------------

Pins are placed by the floorplan stage from the pin groups of
``flow/hpf_top/setup.tcl``: each port on its edge of the core, at least two
routing tracks from its neighbour, clear of the macros at that edge. Since
commit ``5cf7285`` (after run top-08) the ingress ports lie on a span of the
west edge that ends at the tail store's south edge, and the AHB ports on a
span of the south edge centred under the lane column (``pin_spans`` in
``flow/hpf_top/setup.tcl``). West and east pins are on M4, south pins on M5.
No signal pin lies on the north edge. The pins of each side are given in the
table below, read from the DEF of run top-13's final database. Run top-13 is
the newest run with a floorplan; its positions replace run top-08's, which
lay over the whole west and south edges.

.. list-table::
   :header-rows: 1
   :widths: 10 8 46 10 26

   * - Edge
     - Layer
     - Ports
     - Pins
     - Span along the edge (run top-13)
   * - west
     - M4
     - ``clk``, ``rst_n``, ``in_valid``, ``in_ready``, ``in_data``,
       ``in_bytes``, ``in_last``, ``in_fin``, ``in_flow``, ``in_seq``
     - 312
     - y = 171.324 to 201.180 um
   * - east
     - M4
     - ``cand_valid``, ``cand_ready``, ``cand_data``
     - 66
     - y = 376.764 to 396.636 um
   * - south
     - M5
     - ``hclk``, ``hresetn``, ``ahb_*``, ``test_clk``, ``test_mode``,
       ``scan_en``, ``scan_in``, ``scan_out``
     - 134
     - x = 80.988 to 254.172 um
   * - die area
     - M9
     - ``VDD``, ``VSS``: the M9 straps under the bump columns (section 5.1)
     - 2 nets
     - whole die

2.2 Ports
---------

Every port of ``hpf_top`` is given in the table below, with the clock that
times it in each mode. The function of each port is given in Ports 1.
"Held" means that the mode's constraints hold the port at a constant by case
analysis, so that no path from it is timed. Positions are pin centres from
the DEF of run top-13's final database.

.. list-table::
   :header-rows: 1
   :widths: 20 6 8 6 6 20 22 12

   * - Port
     - Dir
     - Width
     - Edge
     - Layer
     - Timed on, func
     - Timed on, shift and capture
     - Position (run top-13)
   * - ``clk``
     - in
     - 1
     - W
     - M4
     - clock ``clk``
     - not used
     - y = 201.084 um
   * - ``rst_n``
     - in
     - 1
     - W
     - M4
     - asynchronous (section 2.3)
     - ``shift_clk4``
     - y = 201.180 um
   * - ``in_valid``, ``in_bytes`` [5:0], ``in_last``, ``in_fin``,
       ``in_flow`` [11:0], ``in_seq`` [31:0], ``in_data`` [255:0]
     - in
     - 1, 6, 1, 1, 12, 32, 256
     - W
     - M4
     - ``clk``
     - ``shift_clk4``
     - y = 171.324 to 200.988 um
   * - ``in_ready``
     - out
     - 1
     - W
     - M4
     - ``clk``
     - ``shift_clk4``
     - y = 179.772 um
   * - ``cand_valid``, ``cand_data`` [63:0]
     - out
     - 1, 64
     - E
     - M4
     - ``clk``
     - ``shift_clk4``
     - y = 376.764 to 396.636 um
   * - ``cand_ready``
     - in
     - 1
     - E
     - M4
     - ``clk``
     - ``shift_clk4``
     - y = 391.836 um
   * - ``hclk``
     - in
     - 1
     - S
     - M5
     - clock ``hclk``
     - not used
     - x = 138.108 um
   * - ``hresetn``
     - in
     - 1
     - S
     - M5
     - asynchronous (section 2.3)
     - ``shift_clk4``
     - x = 167.292 um
   * - ``ahb_hsel``, ``ahb_haddr`` [31:0], ``ahb_htrans`` [1:0],
       ``ahb_hwrite``, ``ahb_hsize`` [2:0], ``ahb_hburst`` [2:0],
       ``ahb_hprot`` [3:0], ``ahb_hwdata`` [31:0], ``ahb_hready``
     - in
     - 1, 32, 2, 1, 3, 3, 4, 32, 1
     - S
     - M5
     - ``hclk``
     - ``shift_clk4``
     - x = 169.500 to 182.556 um
   * - ``ahb_hreadyout``, ``ahb_hrdata`` [31:0], ``ahb_hresp``
     - out
     - 1, 32, 1
     - S
     - M5
     - ``hclk``
     - ``shift_clk4``
     - x = 170.460 to 182.940 um
   * - ``test_clk``
     - in
     - 1
     - S
     - M5
     - held at 0
     - clock ``test_clk``
     - x = 80.988 um
   * - ``test_mode``
     - in
     - 1
     - S
     - M5
     - held at 0
     - held at 1
     - x = 156.540 um
   * - ``scan_en``
     - in
     - 1
     - S
     - M5
     - held at 0
     - held at 1 (shift), 0 (capture)
     - x = 95.292 um
   * - ``scan_in`` [7:0]
     - in
     - 8
     - S
     - M5
     - ``clk``
     - ``shift_clk0``
     - x = 86.172 to 87.516 um
   * - ``scan_out`` [7:0]
     - out
     - 8
     - S
     - M5
     - ``clk``, hold only (section 6.2)
     - ``shift_clk4``
     - x = 252.828 to 254.172 um

2.3 Port timing budgets
-----------------------

The budgets of each mode are given in the table below, as
``constraints/hpf_top.func.sdc``, ``hpf_top.shift.sdc`` and
``hpf_top.capture.sdc`` set them. An input delay is the time after the
clock edge by which the outside has driven the port; an output delay is the
time that the outside needs before the next edge. Every budget counts from
the mean arrival of its clock at the block's registers, not from the edge at
the clock port (Ports 1). The column "Inside" is what the budget leaves to
the block for its own path, after the setup uncertainty (Spec 6.2).

.. list-table::
   :header-rows: 1
   :widths: 24 12 14 14 14 22

   * - Ports
     - Mode
     - Clock
     - Input delay, max / min
     - Output delay, max / min
     - Inside
   * - ``in_*``
     - func
     - ``clk``
     - 590 / 0 ps
     - 590 / 0 ps
     - 909 - 590 - 27.3 = 291.7 ps
   * - ``cand_*``
     - func
     - ``clk``
     - 410 / 0 ps
     - 410 / 0 ps
     - 909 - 410 - 27.3 = 471.7 ps
   * - ``ahb_*``
     - func
     - ``hclk``
     - 727.2 / 0 ps (40%)
     - 727.2 / 0 ps
     - 1,818 - 727.2 - 54.5 = 1,036.3 ps
   * - ``scan_in``, ``scan_out``
     - func
     - ``clk``
     - 545 / 0 ps
     - 545 / 0 ps; no setup check to ``scan_out`` (a false path, section
       6.2), hold only
     - the chains carry no data in this mode; 718 - 545 = 173 ps of route
       ahead of lane 0's own ``scan_in`` budget (Spec 6.2)
   * - ``rst_n``, ``hresetn``
     - func
     - none
     - none: asynchronous; the path from each port to its synchronizer is
       bounded to 909 ps, with no hold check
     - none
     - not applicable
   * - ``in_*``, ``cand_*``, ``ahb_*``, ``rst_n``, ``hresetn``
     - shift, capture
     - ``shift_clk4``
     - 5,000 / 4,000 ps
     - 1,000 / 0 ps
     - 10,000 - 5,000 - 300 = 4,700 ps to the next rise of
       ``shift_clk4``; ``rst_n`` to the lane reset registers on phases 0
       to 3 has one shift period more for setup (a multicycle path of 2),
       12,000 - 5,000 - 300 = 6,700 ps to the capture's rise of
       ``shift_clk0``, since the tester holds ``test_clk`` low until 12 ns
       after the rise of ``shift_clk4`` (Spec 5.1, 6.2)
   * - ``scan_in``
     - shift, capture
     - ``shift_clk0``
     - 1,000 / 0 ps
     - none
     - 8,700 ps to the next rise of ``shift_clk0``
   * - ``scan_out``
     - shift, capture
     - ``shift_clk4``
     - none
     - 1,000 / 0 ps
     - 8,700 ps from a rise of ``shift_clk4``

In shift and capture each tester window counts from its phase's mean
arrival at the registers, which follows the edge at the ``test_clk`` port
by the latency of section 3.4. The tester changes ``scan_in`` within 1 ns
after ``shift_clk0``'s arrival and strobes the outputs within 1 ns before
``shift_clk4``'s. It changes the functional inputs and the resets only in
step 5 of its sequence, 4 to 5 ns after the arrival of the last load
period's rise of ``shift_clk4``, with ``test_clk`` held low from the fall
after that rise until at least 12 ns after it at the port (Ports 1, Spec
5.1). The top bench's checkers hold its own test-mode runs to that timing:
``test_input_step5_window`` for the functional inputs and ``hresetn``, and
``rst_n_step5_window`` and ``rst_n_lane_setup`` for ``rst_n`` and its
multicycle path (Spec 13.1). While ``test_mode`` is 1 the AHB reset is ``hresetn`` itself, so
``ahb_hreadyout`` and ``ahb_hresp`` then follow ``hresetn`` through logic in
``hpf_ahb``; every other output comes from a register.

The block misses the ``in_*`` budget. Sign-off's timing checks on run
top-13's final database read setup -219.4 ps in func at SS from
``in_data[94]`` to ``u_ingress.port_beat[94]``, on 311 of 5,890 endpoints,
and -55.5 ps at TT. On that database the worst ``in_*`` path would meet
setup at SS with an input delay of 590 - 219.4 = 370.6 ps (arithmetic on
the run's figure, not a budget). The cause is the clock latency: the input
delays count from a register at the mean, and the 5% derates act on the
whole latency of both clock paths, about 90 ps at SS with the mean at
901.6 ps (run top-12, whose clock stage run top-13 repeated); the hold delay
that the window then needs at FF costs about 2.1 times as much at SS (the
record of run top-12, section 3). Three runs, top-10 to top-12, tried the
window with different clock balances and missed it. A change of the clock
architecture that takes several hundred picoseconds of latency away is the
remaining lever; it is not tried.

The other port budgets, as far as the records give them:

* ``ahb_*``: ``ahb_hrdata`` has +373.2 ps of setup at SS in func (sign-off
  of run top-10); the record of run top-13 names no ``ahb_*`` miss.
  Run top-08 had -391.2 ps there.
* ``cand_*``: sign-off of run top-10 read hold -99.2 ps at FF in func on
  724 endpoints, worst from ``cand_ready`` to ``u_merge.ready_q``. Sign-off
  of run top-13 reads hold -4.1 ps at SS and -18.6 ps at FF in func, on 7
  endpoints each; its record does not name them, so whether ``cand_*``
  paths are among them is not known.
* ``scan_out`` in func: no setup check since commit ``1d6b86c``; run top-08
  missed it by 546.6 ps.
* ``rst_n`` to the lane reset registers in shift and capture, setup, with
  the 5,000 ps most input delay above: at least +5,992.7 ps, at SS, to
  ``lane0_rst_n``; setup is met in both modes at every corner (sign-off of
  run top-15).
* The functional inputs and the resets in shift and capture, hold, with
  the 4,000 ps least input delay above: at least +3,842.9 ps at SS and
  +3,842.5 ps at FF, ``hresetn`` to ``u_sync_hrst.stage1`` (sign-off of run
  top-15). These figures are read from sign-off's slack table, which gives
  each endpoint's worst path, at SS, TT and FF in both modes. None of the
  70 endpoints under 0 at SS in each mode has its worst path from an input
  port; a port path into one of them, behind a worse register path, is not
  excluded by that table.

2.4 Drivers, loads and limits
-----------------------------

The drivers and loads that the constraints assume are given in the table
below. They hold in every mode (``constraints/hpf_top.common.sdc`` and each
mode's file).

==========================  ==================================================
Item                        Value
==========================  ==================================================
Driver of every input       ``BUFx4_ASAP7_75t_L`` (LVT), pin Y, on the clock
                            ports too (``set_driving_cell``)
Load of every output        5 fF (``set_load``)
Transition limit            320 ps on every pin, lane pins included
                            (``set_max_transition``)
Derates                     5% early and late on cells and nets, 10% on the
                            SRAMs
Hold uncertainty            8 ps on every clock
==========================  ==================================================

Sign-off of run top-13 reads 52 to 97 pins over the 320 ps transition limit
in a mode and corner, worst ``place13776/A`` at 431.4 ps at SS, a pin inside
the block; the record names only the worst pin. The
``scan_out`` ports, which had 716.7 ps and 597.1 ps in run top-08, were not
among them in sign-off of run top-10, whose stitch sets each port's driver
at its port (commit ``40a7bae``).


3. Clocks and modes
===================

3.1 Clocks
----------

The clocks are given in the table below (Spec 4.1, the constraints).

.. list-table::
   :header-rows: 1
   :widths: 16 22 12 20 12 18

   * - Clock
     - Source
     - Period
     - Waveform
     - Setup uncertainty
     - Reaches
   * - ``clk``
     - port, west edge
     - 909 ps
     - 50% duty
     - 27.3 ps
     - the clock muxes of lanes 0 to 3 and of the top's ``clk`` registers
   * - ``hclk``
     - port, south edge; asynchronous to ``clk``
     - 1,818 ps
     - 50% duty
     - 54.5 ps
     - the clock mux of the top's ``hclk`` registers
   * - ``test_clk``
     - port, south edge
     - 2,000 ps (500 MHz)
     - 50% duty
     - 60 ps
     - the five flops of the ring counter only
   * - ``shift_clk0`` to ``shift_clk3``
     - phase gate ``u_testclk.u_phase0`` to ``u_phase3`` (output Y)
     - 10 ns
     - rises at 2k ns, falls at 2k + 4 ns (k = 0 to 3)
     - 300 ps
     - the clock mux of lane k
   * - ``shift_clk4``
     - phase gate ``u_testclk.u_phase4``
     - 10 ns
     - rises at 8 ns, falls at 12 ns
     - 300 ps
     - the clock muxes of the top's ``clk`` and ``hclk`` registers

The crossings between ``clk`` and ``hclk`` are bounded to 909 ps with no hold
check (Spec 4.5). ``test_clk`` is held low in func.

3.2 Shift-clock divider
-----------------------

``hpf_testclk`` holds a five-bit ring counter on ``test_clk``, without reset.
At each rising edge of ``test_clk`` the ring is loaded with 11000 (bit 4
first) while ``test_mode`` is 0 or the ring holds no rotation of 11000, and is
rotated otherwise. Each shift clock k is ring bit k ANDed with ``test_mode``
in a kit cell (``AND2x2_ASAP7_75t_R``). So the five phases are 2 ns apart,
each high for 4 ns in a 10 ns period, and each shifts at 100 MHz. The
divider's start state and the phase order at each ``test_clk`` edge are given
in Spec 5.1.

3.3 Clock muxes and gates
-------------------------

Six ``hpf_clkmux`` select each clock root: ``u_clkmux_lane0`` to
``u_clkmux_lane3``, ``u_clkmux_core`` and ``u_clkmux_ahb``. Each is a kit
AO22 with an inverter: its output is ``clk`` (``hclk`` for the AHB mux) while
``test_mode`` is 0 and its phase while ``test_mode`` is 1. ``scan_en`` selects
no clock. The mux has no glitch protection, so a change of ``test_mode`` may
give a clock edge; ``test_mode`` changes only as Spec 5.1 gives. The tree
builder copies clock cells (Spec 4.6): run top-08's routed top held
``clone_1_u_clkmux_core.u_mux``, ``clone_1_u_clkmux_ahb.u_mux``,
``clone_1_u_clkmux_lane3.u_mux`` and one clock gate beside the originals,
and sign-off's shift-mode path report of run top-13 shows
``clone_1_u_clkmux_core.u_mux`` in a ``shift_clk4`` path
(``runs/hpf_top/top-13-excerpts.txt``). No later record lists the copies.
Case analysis on ``test_mode`` selects the copies' inputs as it does the
originals'.

Every clock gate is an integrated clock gate whose test enable is
``scan_en``, so every gated register is clocked in shift. The RTL wrapper
``hpf_clkgate`` instantiates ``ICGx1_ASAP7_75t_R``, and the scan stage
swaps every gate, the wrapper's and those that synthesis inferred, to
``ICGx1_ASAP7_75t_SL`` for its shorter enable setup
(``flow/common/library.tcl``). A lane has 173 (run lane-07, the scan swap);
the routed top of run top-10 has 17 of its own (``reports/final_cells.txt``).

3.4 Clock insertion delay
-------------------------

The latencies from the clock ports to the registers are given in the table
below. The run top-13 clock stage gave run top-12's figures to the last
digit (record of run top-13, section 2), so run top-12's report stands for
both. Figures of the clock stage are on wires estimated from placement.

=============================  ========================================  ===========================
Clock                          Latency to the registers                  Source
=============================  ========================================  ===========================
``clk``, SS                    876.7 to 971.0 ps, mean 901.6 ps (the     runs top-12 and top-13,
                               lanes counted with their inner latency)   clock stage
``clk``, FF                    530.3 to 609.4 ps, mean 581.8 ps          runs top-12 and top-13,
                                                                         clock stage
``clk``, SS, extracted         top's mean 877.4 ps; the lanes' ``clk``   run top-13, ``route.odb``,
                               pins at 445.5 ps (``u_lane0/clk``)        the ECO stage's timing
lane inner latency, SS         mean 492.4 ps over the lane's 9,412       run lane-07, ``route.odb``,
                               clock pins (sign-off's figure 492.6 ps)   extracted
``in_*`` port registers        -9.8 to +20.7 ps from ``clk``'s mean at   run top-13, clock stage
                               SS, -18.6 to +4.6 ps at FF
port registers, spread         63.1 ps (sign-off's ``port_skew_ns``),    run top-13, sign-off
                               within sign-off's bound
``hclk``, SS                   294.7 to 317.0 ps                         run top-08; no later record
                                                                         gives it
``shift_clk4``, SS             phase 4's registers at a mean of          run top-12, global route
                               1,161.7 ps after their edge
``shift_clk0``, SS             lane 0's reset register 706.8 ps after    run top-12, global route
                               its edge, with lane 0's inner registers
``shift_clk1`` to 3            not measured yet; no record gives them
=============================  ========================================  ===========================

The clock-pin slew at TT is 57.2 ps at worst, within the 60 ps that
sign-off allows (run top-13, sign-off).

3.5 Modes
---------

The modes and the level of each test port are given in the table below
(Ports 4.2).

.. list-table::
   :header-rows: 1
   :widths: 12 12 12 26 20 18

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - ``test_clk``
     - ``clk``, ``hclk``
     - Constraints
   * - func
     - 0
     - 0
     - held low
     - running
     - ``hpf_top.func.sdc``
   * - shift
     - 1
     - 1
     - 500 MHz, all five phases running
     - not used; any level
     - ``hpf_top.shift.sdc``
   * - capture
     - 1
     - 0
     - five rising edges, one pulse of each phase (Spec 5.1)
     - not used; any level
     - ``hpf_top.capture.sdc``

``test_mode`` is static during test. While ``scan_en`` is 1 every SRAM has
its chip enable and write enable low (Spec 3); in capture the SRAMs follow
their registers, so after test the filters and the tail store hold unknown
contents. The core reset sweeps the tail store; software clears the filters
(FCMD CLEAR) before lookup is enabled. The order of the modes, the divider's
start, the changes of ``scan_en`` and the exit from test mode are given in
Spec 5.1.


4. Resets
=========

The two resets are given in the table below (Ports 4.1, Spec 4.4, and
``hpf_top``, ``hpf_cdc`` and ``hpf_lane`` as written).

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Item
     - ``rst_n``
     - ``hresetn``
   * - Domain
     - ``clk``
     - ``hclk``
   * - Polarity, kind
     - active low, asynchronous input; every register's reset is
       synchronous, since the kit's scan flops have no asynchronous reset
     - the same
   * - Resets alone
     - the ingress, tail store, dispatcher, lanes, merger and the core side
       of the command handshake; CTRL on both sides; a command waiting at
       the slave ends with ERROR. Segments in flight and records not yet
       taken are lost. The filters keep their contents, except that a clear
       sweep in progress stops part way
     - the AHB slave and the AHB side of the handshake; the core side of the
       handshake through a synchronizer; CTRL on both sides. Traffic goes
       on. A clear sweep already running ends, and the next filter command
       waits for it
   * - Shortest reset
     - low for at least three ``clk`` cycles
     - low for at least three ``hclk`` cycles, with ``ahb_hready`` held high
   * - Synchronizer, func
     - two-flop ``u_sync_rst`` on the core clock; each lane then takes the
       core reset in a register of the top on the lane's clock
       (``lane0_rst_n`` to ``lane3_rst_n``) and once more in a register of
       its own
     - two-flop ``u_sync_hrst`` on the AHB clock
   * - Test mode
     - ``test_mode`` at 1 selects the port instead of the synchronizer
       (``core_rst_n``); the lane registers stay (Spec 5.1)
     - ``test_mode`` at 1 selects the port (``ahb_rst_n``)
   * - Crossing to the other domain
     - ``hpf_cdc`` holds the core reset in a register until the AHB side has
       answered, through two-flop synchronizers each way; these stay in
       test mode
     - ``hpf_cdc`` passes the AHB reset to the core side through a register
       and a two-flop synchronizer; these stay in test mode
   * - After the release
     - ``in_ready`` stays low for at least 2,048 cycles (the tail-store
       sweep) and is high by 2,064 cycles after the release.
       STATUS.CORE_RESET reads 0 within twelve ``hclk`` cycles
     - a transfer whose address phase falls in any cycle after the release,
       the first included, is carried out; its data phase is held with
       ``ahb_hreadyout`` low until the synchronized reset ends

In func the core reset reaches a lane's logic two ``clk`` cycles after the
top's own ``clk`` registers, through the two lane reset registers.

The project's four-state reset simulation (``make reset-lane``, each reset
alone) passed on run lane-07's final database: the lane's 3 control outputs
are known after their reset. No run record gives a result of ``make
reset-top``; the top's behaviour in the first cycles after each reset is
therefore the RTL's as Ports 4.1 states it, and is not measured yet at
gate level.


5. Supply
=========

5.1 Bumps and supply pins
-------------------------

The block expects the chip's bumps over its die as given in the table below
(Spec 8.1, ``flow/hpf_top/setup.tcl`` and ``pdn.tcl``). The straps are as
laid out in runs top-10 to top-13.

==========================  ==================================================
Item                        Value
==========================  ==================================================
VDD bumps                   at (25 + 50i, 25 + 50j) um from the die origin,
                            7 x 15 = 105 on the die of 333.02 x 733.05 um
VSS bumps                   at (50 + 50i, 50 + 50j) um, 6 x 14 = 84
Pitch                       50 um in x and y for each rail; each VSS bump
                            stands at the centre of four VDD bumps
Pad                         16 um square, centre at least 8 um inside the die
Block pins                  M9 straps, one bundle under each bump column of
                            each rail: three straps 2.0 um wide at -6, 0 and
                            6 um from the column's centre line, 14 um
                            across, over the core's height
Below the pins              M8 straps under each bump row, three of 2.0 um
                            as on M9; M7 straps 0.544 um wide, a VDD and VSS
                            pair every 1.8 um, landing on the lanes' M6
                            supply pins; one M5 pair beside each via
                            clearance in front of a macro pin edge (VDD at
                            x = 26.270, 52.622 and 63.144 um, run top-13)
Lane supply pins            the lane's M6 straps, which the lane's abstract
                            gives as 1.8 um pieces (commit ``7af132e``, from
                            the lane views of run top-12)
==========================  ==================================================

A pad covers only its own rail's M9 straps. The block's layout ends at its
M9 straps and holds no pad or bump cell, so the pads and their cuts to M9
are the chip's. The project's IR runs take the points where the M9 straps
pass under each of the 105 VDD and 84 VSS pads as sources (Spec 8.1).

The grid of the next top run differs, and no run has laid it out yet
(``flow/hpf_top/pdn.tcl`` with ``pdn_m7.tcl``; record "The top's VSS share
of the static drop: cause and grid change", section 3): the M7 straps move
0.274 um west (offset 0.726 um for run top-13's floorplan), so that no M7
strap lies across a break between two of the lane's M6 pin pieces, and each
rail gets a fourth M8 and M9 strap 12.5 um from each of its bump bundles.
The bump pattern stays, and each pad still covers only its own rail's
straps (``scripts/bump_sources.py`` on the trial grid).

5.2 Static IR budget
--------------------

Static drop is at most 3% of the supply per rail at 1.25 times each load.
Static drop is linear in current, so the limit is 3% / 1.25 = 2.4% at 1.0
times the load, 16.8 mV at the typical corner's 0.70 V (Spec 8.2). The
budget counts from the bumps. It is split as given in the table below.

====================================  ======  ========  ==========================================
Part                                  Share   0.70 V    Held by
====================================  ======  ========  ==========================================
lane: its M6 pins to its cells        1.4%    9.8 mV    the lane's sign-off ir check, ``make ir-sum``
top: bumps to the lanes' M6 pins      1.0%    7.0 mV    the top's sign-off ir check, ``make ir-sum``
sum, for every lane copy and rail     2.4%    16.8 mV   ``make ir-sum`` (``scripts/ir_sum.py``)
====================================  ======  ========  ==========================================

5.3 Measured drop
-----------------

The drops of the project's IR runs are given in the table below, at the
typical corner's 0.70 V. The lane's are on run lane-07's final database.
The top's are on run top-13's routed database (``route.odb``, before the
final stage's fill), with each lane copy at run lane-07's loads, the IR
script at commit ``e77257e`` (record "ir-top-13, the project's IR runs on
run top-13's routed top"). No simulation gave the activity: the functional
load takes the functional constraints' default activity, with the SRAMs at
the requirements' every-cycle figures (Spec 8.3); the shift slots take a
stand-in, every register output and clock pin one transition in the 2 ns
slot, since no shift simulation of the lane exists.

.. list-table::
   :header-rows: 1
   :widths: 16 26 34 24

   * - Load
     - Lane, from its pins
     - Top, at the lanes' pins (run top-13)
     - Sum, ``make ir-sum`` (run top-13)
   * - functional
     - 1.227% VDD (8.59 mV), 1.046% VSS (7.32 mV) (run lane-07)
     - VDD 0.641% to 0.849%; VSS 1.139% to 2.125%, over 1.0% at every lane
       copy, worst at lane 1 (14.88 mV)
     - VDD 1.868% to 2.076%, pass; VSS 2.185% to 3.171%, fail on all four
       copies, three over 2.4%
   * - a lane's shift slot
     - 1.099% VDD (7.69 mV), 1.219% VSS (8.53 mV), stand-in (record
       "ir-top-13", section 4); run lane-07's record gives 0.593% VDD and
       0.565% VSS and does not name its activity
     - VDD 0.646% to 0.864%, VSS 1.096% to 2.107% at the shifting lane's
       pins
     - VDD 1.745% to 1.963%, pass; VSS 2.315% to 3.326%, fail on all four
       copies, three over 2.4%
   * - the top's own shift slot
     - not applicable
     - 0.841% VDD, 0.844% VSS, worst at the top's own cells; no lane
       copy's pins over 0.103%
     - not applicable

So every VDD row meets its shares and the 2.4% sum, and every VSS row
misses the top's 1.0%: ``make ir-sum`` fails 8 of its 16 rows, and six of
the eight VSS sums are over 2.4%. The cause (record "The top's VSS share of
the static drop: cause and grid change", section 2): every VSS M7 strap
lies across a break between two of the lane's 1.8 um M6 pin pieces, so its
M6 to M7 vias are narrower and off the strap's centre line, and the
analysis joins their nodes to the strap in a chain that meets the VSS M8
rows on one side only. The grid change of section 5.1 answers it. On
copies of run top-13's routed database with that grid rebuilt (trial
grid-m7-x89, not a layout: placement and routing on the new grid are not
known), the top's share reads VSS 0.757% to 0.939% and VDD 0.531% to
0.716% under the functional load, and every sum passes (VSS 1.802% to
1.984%, VDD 1.758% to 1.943%); lane 1's shift slot, the worst lane, reads
VSS 0.942% and VDD 0.536%, sums 2.161% and 1.635%. The other four shift
slots were not run on the trial grid.

Sign-off's own ir check on the top was last run on run top-10: VSS 4.07%
and VDD 1.41%, with each lane's current fed in at the middle of each
whole-strap supply pin. On run top-10's database rebuilt with the lane's
M6 pins in 1.8 um pieces it read VSS 1.07% and VDD 1.38%, with the top's
own current only, since that abstract's views carry no lane power
(``signoff/pending``, row ``hpf_top:ir``). It was not run on run top-13.
Sign-off's ir check of the lane passes at the lane's 1.4% (run lane-07).

5.4 Current
-----------

The current at each load is given in the table below. Currents are the
power at the typical corner over its 0.70 V. The newest sign-off power
figure of the whole block is run top-08's: run top-10's sign-off passed
its power check but was not made with ``--record``, and its record gives no
figure; run top-13 did not run the check.

.. list-table::
   :header-rows: 1
   :widths: 34 30 36

   * - Load
     - Power, current
     - Source
   * - functional workload, whole block
     - 438.06 mW, 438.06 / 0.70 = 625.8 mA
     - run top-08, sign-off's power check (the top bench's workload
       activity, each lane at run lane-05's 100.27 mW), as recorded in
       ``runs/signoff.csv``
   * - functional workload, one lane
     - 100.61 mW, 100.61 / 0.70 = 143.7 mA
     - run lane-07, sign-off's power check, as recorded in
       ``runs/signoff.csv``
   * - functional workload, the top's own cells and tail store
     - 438.06 - 4 x 100.27 = 37.0 mW, 52.9 mA
     - arithmetic on run top-08's figures
   * - functional workload, whole block with run lane-07's lanes
     - 37.0 + 4 x 100.61 = 439.4 mW, 627.8 mA
     - arithmetic across runs top-08 and lane-07, not a run
   * - 1.25 times the functional load
     - 1.25 x 627.8 = 784.8 mA
     - arithmetic; the load at which Spec 8.2 sets 3%
   * - default activity, the IR runs' functional load
     - 333.10 mW (each lane 76.06 mW, the top's cells 16.87 mW, its SRAMs
       12.00 mW), 475.9 mA
     - record "ir-top-13", section 3; below the workload figures
   * - a lane's shift slot
     - 59.33 mW during the 2 ns slot, of it 0.90 mW SRAM (stand-in
       activity), 84.8 mA
     - record "ir-top-13", section 2; a stand-in, not a simulation
   * - shift, from a simulation
     - not measured yet
     - no shift simulation of the lane exists
   * - mean current a bump, functional
     - 627.8 / 105 = 5.98 mA a VDD bump, 627.8 / 84 = 7.47 mA a VSS bump
     - arithmetic; the current of each bump is not measured yet

5.5 What the chip's grid must deliver
-------------------------------------

The chip delivers the supply at every one of the 105 VDD and 84 VSS bump
positions of section 5.1, each a 16 um pad landing on the block's M9 straps.
The block's 3% (2.4% at 1.0 times the load) counts from those pads, so the
drop of the chip's grid, bumps and package up to them is the chip's own and
is not part of this budget. The chip plans for about 628 mA at the
functional load and 785 mA at 1.25 times it (section 5.4). The block's own
share does not hold yet on VSS (section 5.3); the grid change that answers
it keeps the bump pattern, so it asks nothing more of the chip. A missing
bump raises the drop of the lanes near it by an amount that is not measured
yet.


6. Scan hook-up
===============

6.1 Chains
----------

The block has eight chains. Chain i runs from ``scan_in[i]`` through chain i
of lane 0, lane 1, lane 2 and lane 3, then through the top's own segment i,
to ``scan_out[i]`` (Spec 5). Each lane chain ends in a lockup latch. The
chains are given in the table below, from the chain description that the
project's chain check (``make check-chains-top``) wrote from run top-13's
final database, ``build/hpf_top/scan_chains.final.txt``. The check found
the eight chains walked on the routed database equal to the stitch's (record
of run top-13, section 7). The lane chains are run lane-07's, whose stitch
made 9,386 scan flops (record of run lane-07, section 1).

=====  ================  =================  ================  ==========  ========  ========
Chain  Input             Output             Each lane chain   Top's own   Length    Inverted
=====  ================  =================  ================  ==========  ========  ========
0      ``scan_in[0]``    ``scan_out[0]``    1,174             480         5,176     no
1      ``scan_in[1]``    ``scan_out[1]``    1,173             480         5,172     no
2      ``scan_in[2]``    ``scan_out[2]``    1,173             480         5,172     no
3      ``scan_in[3]``    ``scan_out[3]``    1,173             480         5,172     no
4      ``scan_in[4]``    ``scan_out[4]``    1,173             480         5,172     no
5      ``scan_in[5]``    ``scan_out[5]``    1,173             481         5,173     yes
6      ``scan_in[6]``    ``scan_out[6]``    1,173             481         5,173     yes
7      ``scan_in[7]``    ``scan_out[7]``    1,174             480         5,176     no
=====  ================  =================  ================  ==========  ========  ========

Lengths count scan elements; the lockup latches add no shift cycle.
"Inverted" means that a value shifted in leaves ``scan_out`` inverted, since
every scan flop shifts through its QN output. The spread is
(5,176 - 5,172) / 5,172 = 0.08%, within the 10% of Spec 5. The top's 3,842
scan elements fill the eight segments. A load of all eight chains takes
5,176 shift periods, the longest chain, which is 51.76 us at 10 ns. These
lengths replace those of runs lane-04 and top-08 (5,079 to 5,084), which
the lane's later RTL changed.

The gate-level flush (``make flush-lane``, ``make flush-top``) checks every
chain's length and polarity against the description. It passed on run
lane-07's final database (8 chains). At the top it last ran on run top-08's
routed netlist, where it passed every chain and saw no SRAM enabled while
``scan_en`` was 1; it was not run on run top-13. The scan-enable check
(every scan flop's SE from ``scan_en``) passed on runs lane-07 and top-13.

Left out of every chain: the five ring-counter flops, the first stage of each
of the seven synchronizers, and the four lane reset registers of the top,
which run on the lanes' phases (Spec 5). The first stages are no scan flops,
so their D pins are sampled in shift; sign-off of run top-13 reads hold
misses into two of them in shift at FF (section 10).

6.2 Phases and lockup latches
-----------------------------

The parts of one chain and the phase that shifts each are given in the table
below.

==================  ===============  ==========================================================
Part                Shifts on        Lockup latch after it
==================  ===============  ==========================================================
lane 0, chain i     ``shift_clk0``   lane 0's latch of chain i, open while ``shift_clk0`` is low
lane 1, chain i     ``shift_clk1``   lane 1's latch of chain i, open while ``shift_clk1`` is low
lane 2, chain i     ``shift_clk2``   lane 2's latch of chain i, open while ``shift_clk2`` is low
lane 3, chain i     ``shift_clk3``   lane 3's latch of chain i, open while ``shift_clk3`` is low
top segment i       ``shift_clk4``   none; the segment's last flop, a ``clk`` register, drives
                                     ``scan_out[i]``
==================  ===============  ==========================================================

The lockup latches are ``u_lockup0`` to ``u_lockup7`` of each lane
(``hpf_lockup``, a kit latch transparent while its clock is low), one a
chain. Each latch is closed for the 4 ns that its phase is high, so the next
part, which shifts 2 ns later, takes the value that the last flop held before
its own shift. ``scan_in`` is taken at each rise of ``shift_clk0``; ``scan_out``
changes after each rise of ``shift_clk4``. The tester's windows are in
section 2.3 and Spec 5.1.

``scan_out`` is valid in shift mode only. In functional mode it shows a
chain's last stage, which a lane's lockup latch drives half a ``clk`` period
after the rise, so the chip must not take it: the functional constraints
hold no setup check on ``clk`` to these ports (``constraints/hpf_top.func.sdc``).


7. The verifier's side
======================

7.1 Candidate records
---------------------

Each window that hits gives exactly one 64-bit record on ``cand_data``, in
the format given in the table below (Ports 2.5).

===========  ======  ===========================================================
Bits         Width   Field
===========  ======  ===========================================================
[63:52]      12      flow ID of the segment
[51:20]      32      sequence number of the window's first byte
[19:18]      2       lane that looked the window up (0 to 3)
[17:14]      4       bank (hash bits [3:0])
[13:7]       7       word (hash bits [10:4])
[6:1]        6       bit A (hash bits [16:11])
[0]          1       1 when the window starts in the spliced tail
===========  ======  ===========================================================

The sequence number is that of the segment's first-beat ``in_seq`` less the
tail length plus the window's position, modulo 2^32 (Ports 2.3).

7.2 Latency and buffer residency
--------------------------------

The fixed delays are given in the table below, with ``cand_ready`` high and
no bank conflict (Ports 6).

.. list-table::
   :header-rows: 1
   :widths: 36 14 50

   * - Delay
     - Cycles of ``clk``
     - From, to, and source
   * - lane latency LAT
     - 7 (limit 12)
     - a window's issue cycle to its record on the lane's ``cand_valid``;
       measured 7 by both benches' latency runs, as recorded by sign-off
       of runs lane-07 and top-08 (``runs/signoff.csv``)
   * - block latency
     - LAT + B = 9
     - issue cycle to the record on the block's ``cand_valid``
   * - idle block, group c of a segment
     - 17 + c
     - the segment's last beat accepted at ``in_`` to the record on
       ``cand_valid``: A + D + 1 + c + LAT + B
   * - lane buffer residency
     - at most 581, plus one for each stall cycle
     - a beat accepted at the lane's ``seg_`` port to the issue of each of
       its bytes
   * - from ``in_`` to the lane, busy block
     - not measured yet
     - a first beat waits at the ingress head for a free lane; no document
       bounds the wait

Lane latency counts from the window's issue, not from the lane's input,
because a byte waits in the segment buffer for its turn: no fixed count can
hold from the input for every byte of a 2,048-byte segment (Review, DR-12;
Spec 11). The buffer residency is therefore stated separately, and the
verifier's replay buffer is sized from both figures. DR-12 is passing
(Status). The reading of the latency requirement is an open question on the
requirements (Spec 11).

7.3 Ordering and flow control
-----------------------------

Records leave in any order, across segments, flows and lanes. The set is
exact: no hit is lost or repeated, also while ``cand_ready`` is low for any
length of time. A record waits on ``cand_valid`` with ``cand_data`` stable until it is
taken. At most one record leaves a cycle. ``cand_ready`` held low fills the
lanes' buffers and then stops issue as stall cycles (Spec 2.6), which add to
the residency of section 7.2.

Records that no signature explains come from the filter's false hits: about
1.7 x 10^-3 a window with 4,096 anchors, about 0.04 records a cycle at the
line rate (estimate for a uniform hash, Spec 9.6).

7.4 Throughput and the flow mix
-------------------------------

The line rate is 200 Gb/s / 8 / 1.1 GHz = 22.73 bytes a cycle (Spec 9.1).

A segment's first beat waits while its flow's previous segment has a
tail-store write-back outstanding, so that it sees the tail that segment
wrote. A segment of the same flow directly behind another waits 4 cycles
after the previous segment's last beat (Ports 2.2). So one flow's segments
of N bytes take at least ceil(N / 32) + 4 cycles each at the ingress, and one
flow alone carries at most N / (ceil(N / 32) + 4) bytes a cycle. The top
bench's splice run checks the 4-cycle wait exactly: four-beat segments of one
flow offered in every cycle have their last beats accepted 8 cycles apart.
The limit for some lengths is given in the table below.

============  =========  ==============  ==================
Segment (B)   Beats      Cycles a        One flow alone
                         segment         (B/cycle)
============  =========  ==============  ==================
64            2          6               10.67
128           4          8               16.00
256           8          12              21.33
320           10         14              22.86
512           16         20              25.60
1,024         32         36              28.44
2,048         64         68              30.12
============  =========  ==============  ==================

So one flow alone carries the line rate only in segments of 387 bytes or
more (and in some lengths from 319 to 386 bytes); 128-byte segments of one
flow reach 16.00 bytes a cycle. The block limits of Spec 9.1 apply besides.
The line rate is measured on the top bench's workload run, 640 random
128-byte segments of 512 flows: 28,261 bytes per 1,000 cycles, against the
22,728 that the line rate needs (sign-off of run top-08, as recorded in
``runs/signoff.csv``). Sign-off of run top-10 passed its bench check on
later RTL; its record gives no throughput figure.

What the line rate needs from the flow mix follows from the limit above:
the traffic must spread over enough flows that no flow takes more than its
limit. In 128-byte segments no flow carries more than 16.00 bytes a cycle,
so the line rate needs at least two flows busy at every moment, since
22.73 / 16.00 = 1.42 (arithmetic on the bound, not a measurement). That is
a necessary condition, not a sufficient one: no recorded run measures
traffic of fewer than 512 flows, so the throughput of a given small flow
mix is not measured yet. The requirements state no flow mix.


8. Figures that rest on the SRAM models
=======================================

The fakeram7 macros have only a typical timing view, a behavioural model of
the project's own (the kit ships a stub for two of them), and an abstract
layout (LEF); their layout is not on this machine. The figures that rest on
these models are estimates. They are given in the table below.

.. list-table::
   :header-rows: 1
   :widths: 42 58

   * - Figure
     - What it rests on
   * - Setup and hold slack of every path to or from an SRAM, in every mode
       and corner (runs lane-07, top-10, top-13), among them the lane's hold
       of -0.8 ps at SS on two SRAM read paths (run lane-07), and the SRAM
       arcs of the lane's timing views
     - the typical view's 218 ps clock-to-output and 50 ps setup and hold,
       with a 10% derate at SS and FF
   * - SRAM read budget, about 600 ps at SS (Spec 9.4)
     - the typical clock-to-output
   * - SRAM clock advance of at least 40 ps at FF and its figures: at least
       43.3 ps in the lane, none of 18 short (run lane-07); at least
       72.9 ps at the four tail-store SRAMs (run top-13)
     - the typical view's 50 ps input hold
   * - Power, current and static drop (sections 5.3, 5.4)
     - the requirements' SRAM power: 1.2, 1.5 and 3.0 mW per macro when
       accessed every cycle, 0.05 mW idle (Spec 8.3); no view gives it
   * - Routing, DRC and LVS results
     - routing sees each SRAM as its LEF abstract; the SRAMs stand in the
       GDS as empty named cells, so DRC and LVS check nothing inside them or
       between their shapes and the block's
   * - Bench, coverage, mutant and flush results through SRAM contents
     - the project's behavioural models (``sim/``)


9. Hand-off files
=================

``make handoff`` builds one folder for each level,
``build/handoff/hpf_lane/`` and ``build/handoff/hpf_top/``, from the level's
final database and GDS (``build/<level>/final.odb`` and ``final.gds``;
``mk/handoff.mk``), with the working views in ``build/handoff/work/``. It
stops when an input is missing. ``make handoff-lane`` and ``make
handoff-top`` build one folder each. Each folder holds a manifest,
``<level>.manifest``, with each file's size, SHA-256, source database and
how it was made (``scripts/handoff_manifest.py``). The files are given in the
table below, with ``<level>`` for ``hpf_lane`` or ``hpf_top``.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Content and use
   * - ``<level>.gds``
     - final layout; the top's holds the lane's layout merged in. The SRAMs
       are empty named cells, to be replaced by the macros' layouts. For the
       chip's assembly, DRC and LVS
   * - ``<level>.lef``
     - abstract: outline, pins with layers and positions, and every layer
       that the level uses blocked over it. For placing and routing the level
       as a macro
   * - ``<level>_SS.lib``
     - timing model at SS (0.63 V, 100 C), with propagated clocks, written
       alone and without the port driving cell. For setup at the next level
   * - ``<level>_TT.lib``
     - timing model at TT (0.70 V, 25 C). For power and typical timing
   * - ``<level>_FF.lib``
     - timing model at FF (0.77 V, 0 C). For hold at the next level
   * - ``<level>.v``
     - final structural netlist, without taps, fill and decap cells. For
       gate-level simulation, equivalence and the chip's netlist
   * - ``<level>_SS.spef``, ``<level>_TT.spef``, ``<level>_FF.spef``
     - parasitics extracted from the routed layout: one extraction under
       each corner's name (section 10). For the level's own timing inside
       the chip's analysis
   * - ``<level>.func.sdc``, ``<level>.shift.sdc``, ``<level>.capture.sdc``
     - the constraints of each mode with the files that they source written
       in place, as the level was built and signed off. For the chip's
       constraints and the tester's timing
   * - ``<level>.manifest``
     - size, SHA-256, source database and origin of every file above. For
       checking that the files are whole and of one database

Spec 12 also names the chain descriptions and the IR maps of both loads as
hand-off views. ``make handoff`` does not copy them. The chain descriptions
are ``build/<level>/scan_chains.txt`` (the stitch's; at the top the clock
stage's, which orders the top's own segments by leaf clock buffer after the
tree and keeps the stitch's order in ``scan_chains.stitch.txt``) and
``build/<level>/scan_chains.final.txt`` (walked on the final database by
``make check-chains-lane`` and ``check-chains-top``). The IR maps are written
by ``make ir-lane-func``, ``ir-lane-shift``, ``ir-top-func`` and
``ir-top-shift``. The maps committed are run top-13's top
(``runs/hpf_top/ir-top-13/``) and run lane-06's lane (``runs/hpf_lane/ir/``,
committed with the record of run lane-06); no map of run lane-07's lane is
committed.

No run record gives a run of ``make handoff``. The folders of the newest
runs would carry run lane-07's lane and run top-13's top, whose lane views
are run lane-07's; both levels are to be rebuilt (section 10).


10. Open points
===============

The points that touch integration are given in the table below, with the
newest run that gives each. Each will be renewed with the next runs of both
levels.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Point
     - State
   * - ``in_*`` port budget
     - missed: setup -219.4 ps in func at SS on 311 endpoints (run top-13,
       sign-off); the cause is the clock latency, and the remaining lever, a
       clock architecture with less latency, is not tried (section 2.3).
       The hold buffers that the window needs at FF are 16.76% of the top's
       cell area, over the 10% of Spec 6.4 (run top-13)
   * - Functional hold
     - -4.1 ps at SS and -18.6 ps at FF on 7 endpoints each (run top-13,
       sign-off); the endpoints are not named in its record
   * - Shift and capture hold
     - -64.4 ps at FF on 10 endpoints (run top-13, sign-off): two crossings
       into synchronizer first stages (-64.4 and -61.6 ps), the chain link
       ``u_ahb.wdata_q[3]`` to ``u_cdc.ahb_reset_c``/SI (-60.0 ps) and five
       SI pins (-6.4 to -1.3 ps). The ECO stage's hold step in the test
       modes took them to -30.0 ps on 5 endpoints on its edit database's
       estimated timing, not routed and not applied
   * - Transition
     - 52 to 97 pins over 320 ps in a mode and corner, worst 431.4 ps at SS
       (run top-13, sign-off); the ECO stage lists 107 repeaters, not
       applied at the top
   * - Top's IR share
     - VSS over 1.0% at every lane copy (1.139% to 2.125%), six of eight VSS
       sums over 2.4%; VDD within its shares (record "ir-top-13"). The grid
       change that reads VSS 0.757% to 0.939% on a trial grid is not laid
       out (section 5.3)
   * - Routing and LVS at the lanes' west edges
     - run top-13's route left no router marker, with the route stage's
       grid origin at the die's origin (commit ``409fc05``); sign-off's
       routing and lvs checks have not read it. Sign-off of run top-10 read
       53 markers and 8 shorts there
   * - Lane
     - run lane-07 fails setup by 23.0 ps in func at SS, hold by 14.1 ps at
       FF, 26 pins over the transition limit at FF and its clocks check;
       the lane's cell-adding ECO rounds are to mend them, and the top's
       views then change
   * - SRAM layouts
     - not in the GDS (section 8)
   * - SPEF per corner
     - the kit's extraction rules (``rcx_patterns.rules``) have one corner,
       so the three corner files of ``make handoff`` carry one extraction,
       as the manifest says
   * - Liberty views and the test modes
     - each of the lane's views is written from the functional constraints
       with the case analysis on ``scan_en`` unset, so no view is of shift
       or capture with their clocks
   * - Hand-off views
     - the chain descriptions and IR maps are not in the hand-off folder
       (section 9); no run of ``make handoff`` is recorded
   * - Gate-level checks of the newest top
     - the scan flush and the four-state reset simulation were not run on
       run top-13 (sections 4 and 6.1)
   * - ``scan_en`` settling
     - not timed in any mode; the time between its change and the next
       clock edge is not measured yet (Spec 5.1)
   * - Lane reset registers in shift
     - outside every chain, they toggle at each rise of their phase while
       ``scan_en`` is 1 (Spec 5.1)
   * - Flow mix
     - throughput of traffic from few flows is not measured yet (section 7.4)
