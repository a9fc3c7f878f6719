=====================================
Barramundi-HPF integration datasheet
=====================================

This datasheet gives chip integration what it needs to place, connect, supply
and test ``hpf_top``, release 1.0. It states no function that the other
documents do not state: "Ports" stands for "Barramundi-HPF ports, registers
and timing", "Spec" for "Barramundi-HPF specification", "Review" for "Design
review" and "Status" for "Review status".

Each measured figure names the run that gave it, as the run records under
``runs/`` name them (run lane-05, run top-08). The final runs of the release
will change many of them; each such figure is the current one, with its run.
Where no file of the repository holds a figure, the table says "not measured
yet". Figures that rest on the SRAMs' typical-only timing views or on their
abstract layouts are estimates (section 8).

The block is not signed off at this writing. Sign-off of run lane-05 fails
its slack, clocks and electrical checks, and sign-off of run top-08 fails
electrical, slack, clocks, lvs, ir, routing, drc and levels. Section 10 lists
what of that touches integration.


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
     - Spec 9.3 (run top-03); the final database of run top-08
   * - Levels
     - four copies of the hardened lane ``hpf_lane`` (216.86 x 155.52 um
       each) in one column, and the top's own logic
     - Spec 7.1, 7.2
   * - Macros
     - 76: 64 x fakeram7_128x64 and 8 x fakeram7_64x256 in the lanes,
       4 x fakeram7_2048x39 at the top
     - Spec 3
   * - Standard cells, routed
     - 63,054 a lane, without taps and fill (run lane-05); 22,081 of the
       top's own (run top-08)
     - runs lane-05, top-08
   * - Clocks
     - ``clk`` 909 ps (1.1 GHz), ``hclk`` 1,818 ps (550 MHz), asynchronous
       to ``clk``; ``test_clk`` 2,000 ps (500 MHz) in test only
     - Spec 4.1
   * - Supply
     - one domain, VDD and VSS, 0.70 V at the typical corner; bumps on a
       50 um array of each rail
     - Spec 6.1, 8.1
   * - Power, functional workload, typical corner
     - 438.1 mW (estimate, section 8)
     - run top-08, sign-off's power check
   * - Signal routing layers
     - M2 to M7; M7, M8 and M9 carry power
     - Spec 7.3; run top-08


2. Pins and port timing
=======================

2.1 Pins by side
----------------

Pins are placed by the floorplan stage from the pin groups of
``flow/hpf_top/setup.tcl``: each port on its edge of the core, at least two
routing tracks from its neighbour, clear of the macros at that edge. West and
east pins are on M4, south pins on M5. No signal pin lies on the north edge.
The pins of each side are given in the table below. Positions are from the
final database of run top-08 and will move in the final run.

.. list-table::
   :header-rows: 1
   :widths: 10 8 46 10 26

   * - Edge
     - Layer
     - Ports
     - Pins
     - Span along the edge (run top-08)
   * - west
     - M4
     - ``clk``, ``rst_n``, ``in_valid``, ``in_ready``, ``in_data``,
       ``in_bytes``, ``in_last``, ``in_fin``, ``in_flow``, ``in_seq``
     - 312
     - y = 183.132 to 550.140 um
   * - east
     - M4
     - ``cand_valid``, ``cand_ready``, ``cand_data``
     - 66
     - y = 396.156 to 417.948 um
   * - south
     - M5
     - ``hclk``, ``hresetn``, ``ahb_*``, ``test_clk``, ``test_mode``,
       ``scan_en``, ``scan_in``, ``scan_out``
     - 134
     - x = 1.116 to 270.396 um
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
analysis, so that no path from it is timed.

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
     - Position (run top-08)
   * - ``clk``
     - in
     - 1
     - W
     - M4
     - clock ``clk``
     - not used
     - y = 375.612 um
   * - ``rst_n``
     - in
     - 1
     - W
     - M4
     - asynchronous (section 2.3)
     - ``shift_clk4``
     - y = 550.044 um
   * - ``in_valid``, ``in_bytes`` [5:0], ``in_last``, ``in_fin``,
       ``in_flow`` [11:0], ``in_seq`` [31:0], ``in_data`` [255:0]
     - in
     - 1, 6, 1, 1, 12, 32, 256
     - W
     - M4
     - ``clk``
     - ``shift_clk4``
     - y = 183.132 to 550.140 um
   * - ``in_ready``
     - out
     - 1
     - W
     - M4
     - ``clk``
     - ``shift_clk4``
     - y = 546.780 um
   * - ``cand_valid``, ``cand_data`` [63:0]
     - out
     - 1, 64
     - E
     - M4
     - ``clk``
     - ``shift_clk4``
     - y = 396.156 to 417.948 um
   * - ``cand_ready``
     - in
     - 1
     - E
     - M4
     - ``clk``
     - ``shift_clk4``
     - y = 407.004 um
   * - ``hclk``
     - in
     - 1
     - S
     - M5
     - clock ``hclk``
     - not used
     - x = 134.844 um
   * - ``hresetn``
     - in
     - 1
     - S
     - M5
     - asynchronous (section 2.3)
     - ``shift_clk4``
     - x = 141.564 um
   * - ``ahb_hsel``, ``ahb_haddr`` [31:0], ``ahb_htrans`` [1:0],
       ``ahb_hwrite``, ``ahb_hsize`` [2:0], ``ahb_hburst`` [2:0],
       ``ahb_hprot`` [3:0], ``ahb_hwdata`` [31:0], ``ahb_hready``
     - in
     - 1, 32, 2, 1, 3, 3, 4, 32, 1
     - S
     - M5
     - ``hclk``
     - ``shift_clk4``
     - x = 1.116 to 270.396 um
   * - ``ahb_hreadyout``, ``ahb_hrdata`` [31:0], ``ahb_hresp``
     - out
     - 1, 32, 1
     - S
     - M5
     - ``hclk``
     - ``shift_clk4``
     - x = 160.284 to 262.428 um
   * - ``test_clk``
     - in
     - 1
     - S
     - M5
     - held at 0
     - clock ``test_clk``
     - x = 69.084 um
   * - ``test_mode``
     - in
     - 1
     - S
     - M5
     - held at 0
     - held at 1
     - x = 141.084 um
   * - ``scan_en``
     - in
     - 1
     - S
     - M5
     - held at 0
     - held at 1 (shift), 0 (capture)
     - x = 68.412 um
   * - ``scan_in`` [7:0]
     - in
     - 8
     - S
     - M5
     - ``clk``
     - ``shift_clk0``
     - x = 86.172 to 87.420 um
   * - ``scan_out`` [7:0]
     - out
     - 8
     - S
     - M5
     - ``clk``
     - ``shift_clk4``
     - x = 208.284 to 209.340 um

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
     - 545 / 0 ps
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
     - 1,000 / 1,000 ps
     - 1,000 / 0 ps
     - 10,000 - 1,000 - 300 = 8,700 ps to the next rise of
       ``shift_clk4``; ``rst_n`` to the lane reset registers, at least
       12,000 - 1,000 - 300 = 10,700 ps to the capture's rise of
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

In shift and capture the tester places each input edge and output strobe
within 1 ns of its phase (Ports 1). The tester's sequence is given in Spec
5.1. While ``test_mode`` is 1 the AHB reset is ``hresetn`` itself, so
``ahb_hreadyout`` and ``ahb_hresp`` then follow ``hresetn`` through logic in
``hpf_ahb``; every other output comes from a register.

Sign-off of run top-08 misses these budgets at SS in func: ``in_data`` into
the ingress port registers by 180.9 ps (297 endpoints), ``ahb_hrdata`` by
391.2 ps and ``scan_out[6]`` by 546.6 ps. In shift and capture at SS it
misses setup from ``rst_n`` to lane 0's reset register by 289.0 ps and hold
from ``hresetn`` into its synchronizer by 301.0 ps. The record of run top-08
names no failing class at ``cand_*``.

2.4 Drivers, loads and limits
-----------------------------

The drivers and loads that the constraints assume are given in the table
below. They hold in every mode.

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

In run top-08 the ports ``scan_out[5]`` and ``scan_out[0]`` had 716.7 ps and
597.1 ps of transition at SS against the 320 ps limit, because their drivers
stood 208 um from the ports; the stitch now sets each driver at its port
(commit ``40a7bae``, not in run top-08).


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
     - 2,000 ps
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
builder copies clock cells: the routed top of run top-08 holds
``clone_1_u_clkmux_core.u_mux``, ``clone_1_u_clkmux_ahb.u_mux``,
``clone_1_u_clkmux_lane3.u_mux`` and one clock gate beside the originals
(Spec 4.6). Case analysis on ``test_mode`` selects the copies' inputs as it
does the originals'.

Every clock gate is an integrated clock gate (``ICGx1_ASAP7_75t_R``) whose
test enable is ``scan_en``, so every gated register is clocked in shift. A
lane has 172 (run lane-05): 166 placed through ``hpf_clkgate`` and 6 that
synthesis inferred. Synthesis inferred 16 at the top (runs top-01 to
top-03).

3.4 Clock insertion delay
-------------------------

The latencies from the clock ports to the registers are given in the table
below. They come from the clock stage's database of run top-08, with wires
estimated; the final run's figures will replace them.

==========================  ========================================  ===========================
Clock                       Latency to the registers                  Source
==========================  ========================================  ===========================
``clk``, SS                 712.7 to 762.8 ps, mean 741.3 ps          run top-08, after the tree
                            (the lanes counted with their inner       and balance
                            latency of 323.8 ps)
``clk``, FF                 420.0 to 513.3 ps, mean 466.2 ps          run top-08
                            (lanes' inner latency 209.2 ps)
``hclk``, SS                294.7 to 317.0 ps                         run top-08
``shift_clk4``, SS          746.1 to 1,031.0 ps, by mux and copy      run top-08, shift
                                                                      constraints, before the
                                                                      test-input balance
``shift_clk0`` to 3         not measured yet
==========================  ========================================  ===========================

The balance of the muxes' test inputs (commit ``a29f01c``, not in run top-08)
brought the four ``shift_clk4`` muxes' latest registers to 631.2 to 642.5 ps
at SS in a trial on a copy of run top-08's clock database.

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


5. Supply
=========

5.1 Bumps and supply pins
-------------------------

The block expects the chip's bumps over its die as given in the table below
(Spec 8.1, ``flow/hpf_top/setup.tcl`` and ``pdn.tcl``).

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
                            each rail: five straps 2.0 um wide on a 3.0 um
                            pitch, 14 um across, over the core's height
Below the pins              M8 straps under each bump row (five straps of
                            2.0 um on 3.0 um), M7 straps of 0.544 um at a
                            3.6 um pitch for each rail pair, landing on the
                            lanes' M6 supply pins
==========================  ==================================================

A pad covers only its own rail's M9 straps. The block's layout ends at its
M9 straps and holds no pad or bump cell, so the pads and their cuts to M9
are the chip's. The IR runs of run top-08 take all 105 VDD and 84 VSS pad
footprints as sources, where the M9 straps pass under each pad.

5.2 Static IR budget
--------------------

Static drop is at most 3% of the supply per rail at 1.25 times each load.
Static drop is linear in current, so the limit is 3% / 1.25 = 2.4% at 1.0
times the load, 16.8 mV at the typical corner's 0.70 V (Spec 8.2). The
budget counts from the bumps. It is split as given in the table below.

====================================  ======  ========  ============================
Part                                  Share   0.70 V    Held by
====================================  ======  ========  ============================
top: bumps to the lanes' M6 pins      1.0%    7.0 mV    the project's IR sum script
lane: its M6 pins to its cells        1.4%    9.8 mV    the project's IR sum script
sum, for every lane copy and rail     2.4%    16.8 mV   the project's IR sum script
====================================  ======  ========  ============================

5.3 Measured drop
-----------------

The drops of the project's IR runs are given in the table below: the lane's
on the final database of run lane-05, the top's on the final database of run
top-08 with each lane at the loads of run lane-05 and the top's own cells at
the timing tool's default activity, with no simulation. The functional load
takes the SRAMs at the requirements' every-cycle figures (Spec 8.3).

.. list-table::
   :header-rows: 1
   :widths: 18 24 36 22

   * - Load
     - Lane, from its pins (run lane-05)
     - Top, at the lanes' pins (run top-08)
     - Sum (run top-08)
   * - functional
     - 1.064% VDD (7.45 mV), 0.989% VSS (6.93 mV)
     - VDD 0.586% to 1.027%, VSS 0.856% to 1.199%; over 1.0% at lane 2's
       VDD and at lanes 0 and 3's VSS
     - 1.650% to 2.189%
   * - a lane's shift slot
     - 0.416% VDD, 0.508% VSS
     - 0.222% to 0.274% at the shifting lane's pins (the top's logic at
       leakage, a stand-in with no simulation)
     - 0.638% to 0.782%
   * - the top's own shift slot
     - not applicable
     - 1.216% VDD, 1.167% VSS, worst at the top's own cells (every register
       output and clock pin one transition in the slot, a stand-in)
     - not applicable

So the sums hold the 2.4% under both loads, and the top's share is over its
1.0% at three of the eight rail and lane pairs (run top-08). Sign-off's own
ir check of run top-08 reads VDD 1.74% and VSS 4.60%; it draws each lane's
whole current through the middle of each of its pin shapes, and the
project's runs stand in for it (Spec 8.2; the record of run top-08, section
10).

5.4 Current
-----------

The current at each load is given in the table below. Currents are the
power at the typical corner over its 0.70 V.

.. list-table::
   :header-rows: 1
   :widths: 34 30 36

   * - Load
     - Power, current
     - Source
   * - functional workload, whole block
     - 438.06 mW, 438.06 / 0.70 = 625.8 mA
     - run top-08, sign-off's power check (the top bench's workload
       activity, each lane at the power of its own run), as recorded by
       ``signoff run --record``
   * - functional workload, one lane
     - 100.27 mW, 100.27 / 0.70 = 143.2 mA
     - run lane-05, sign-off's power check, as recorded
   * - functional workload, the top's own cells and tail store
     - 438.06 - 4 x 100.27 = 37.0 mW, 52.9 mA
     - arithmetic on the two rows above
   * - 1.25 times the functional load
     - 1.25 x 625.8 = 782.3 mA
     - arithmetic; the load at which Spec 8.2 sets 3%
   * - shift, any slot
     - not measured yet
     - the shift-slot IR runs give drops only
   * - mean current a bump, functional
     - 625.8 / 105 = 5.96 mA a VDD bump, 625.8 / 84 = 7.45 mA a VSS bump
     - arithmetic; the current of each bump is not measured yet

5.5 What the chip's grid must deliver
-------------------------------------

The chip delivers the supply at every one of the 105 VDD and 84 VSS bump
positions of section 5.1, each a 16 um pad landing on the block's M9 straps.
The block's 3% (2.4% at 1.0 times the load) counts from those pads, so the
drop of the chip's grid, bumps and package up to them is the chip's own and
is not part of this budget. The chip plans for 625.8 mA at the functional
load and 782.3 mA at 1.25 times it (section 5.4). A missing bump raises the
drop of the lanes near it by an amount that is not measured yet.


6. Scan hook-up
===============

6.1 Chains
----------

The block has eight chains. Chain i runs from ``scan_in[i]`` through chain i
of lane 0, lane 1, lane 2 and lane 3, then through the top's own segment i,
to ``scan_out[i]`` (Spec 5). Each lane chain ends in a lockup latch. The
chains of the top are given in the table below, from the chain description
that the stitch of run top-08 wrote; the lanes' chains are those of run
lane-04, whose stitch the routed lane of run lane-05 keeps.

=====  ================  =================  ================  ==========  ========  ========
Chain  Input             Output             Each lane chain   Top's own   Length    Inverted
=====  ================  =================  ================  ==========  ========  ========
0      ``scan_in[0]``    ``scan_out[0]``    1,151             480         5,084     no
1      ``scan_in[1]``    ``scan_out[1]``    1,151             480         5,084     no
2      ``scan_in[2]``    ``scan_out[2]``    1,151             480         5,084     no
3      ``scan_in[3]``    ``scan_out[3]``    1,151             480         5,084     no
4      ``scan_in[4]``    ``scan_out[4]``    1,151             479         5,083     yes
5      ``scan_in[5]``    ``scan_out[5]``    1,150             479         5,079     yes
6      ``scan_in[6]``    ``scan_out[6]``    1,151             480         5,084     no
7      ``scan_in[7]``    ``scan_out[7]``    1,150             480         5,080     no
=====  ================  =================  ================  ==========  ========  ========

Lengths count scan flops; the lockup latches add no shift cycle. "Inverted"
means that a value shifted in leaves ``scan_out`` inverted, since every scan
flop shifts through its QN output. The spread is 0.10%, within the 10% of
Spec 5. The top's 3,838 scan flops fill the eight segments. A load of all
eight chains takes 5,084 shift periods, the longest chain, which is 50.84 us
at 10 ns. The gate-level flush of the routed netlist of run top-08 passed
every chain's length and polarity, and saw no SRAM enabled while ``scan_en``
was 1.

Left out of every chain: the five ring-counter flops, the first stage of each
of the seven synchronizers, and the four lane reset registers of the top,
which run on the lanes' phases (Spec 5; run top-08).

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
       measured 7 by both benches' latency runs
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
128-byte segments of 512 flows: 28,261 bytes per 1,000 cycles (sign-off of
run top-08). No recorded run measures traffic of fewer flows, so the flow
mix that the line rate needs is not measured yet beyond this bound: the
traffic must spread over enough flows that no flow takes more than its limit
above. The requirements state no flow mix.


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
       and corner (runs lane-05, top-08), and the SRAM arcs of the lane's
       timing views
     - the typical view's 218 ps clock-to-output and 50 ps setup and hold,
       with a 10% derate at SS and FF
   * - SRAM read budget, about 600 ps at SS (Spec 9.4)
     - the typical clock-to-output
   * - SRAM clock advance of 40 ps at FF and its figures: 39.1 to 67.5 ps at
       the top (run top-08), 8.7 to 37.3 ps late in the lane (runs lane-04,
       lane-05)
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
final database (``mk/handoff.mk``), with the working views in
``build/handoff/work/``. Each folder holds a manifest, ``<level>.manifest``,
with each file's size, SHA-256, source database and how it was made. The
files are given in the table below, with ``<level>`` for ``hpf_lane`` or
``hpf_top``.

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
     - parasitics extracted from the routed layout, one file a corner. For
       the level's own timing inside the chip's analysis
   * - ``<level>.func.sdc``, ``<level>.shift.sdc``, ``<level>.capture.sdc``
     - the constraints of each mode with the files that they source written
       in place, as the level was built and signed off. For the chip's
       constraints and the tester's timing

Spec 12 also names the chain descriptions and the IR maps of both loads as
hand-off views; this list does not yet give their files.


10. Open points at this writing
===============================

The points that touch integration are given in the table below. Each will be
renewed with the final runs.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Point
     - State
   * - Port budgets
     - missed at SS in run top-08 on ``in_data``, ``ahb_hrdata`` and
       ``scan_out`` (section 2.3)
   * - Shift and capture hold
     - -301.0 ps at SS and -224.7 ps at FF (run top-08); the flow repairs
       hold in func only
   * - Top's IR share
     - over 1.0% at three of eight rail and lane pairs, the sums within 2.4%
       (run top-08)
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
   * - ``scan_en`` settling
     - not timed in any mode; the time between its change and the next
       clock edge is not measured yet (Spec 5.1)
   * - Lane reset registers in shift
     - outside every chain, they toggle at each rise of their phase while
       ``scan_en`` is 1 (Spec 5.1)
   * - Flow mix
     - throughput of traffic from few flows is not measured yet (section 7.4)
