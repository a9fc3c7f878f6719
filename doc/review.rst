=============
Review status
=============

This table follows every fault of "Design review" to the unit that holds its
fix and to the test or run that shows it. "Spec" stands for "Barramundi-HPF
specification" and "Ports" for "Barramundi-HPF ports, registers and timing".
The rule column names the section that states the rule which a fix must meet.

A status is one of the following:

* open: no test or run shows the fix yet.
* specified: "Barramundi-HPF ports, registers and timing" states the rule that
  the fault broke, so a test can be written from it, and none has been written
  yet.
* test written: the named test exists and has not passed yet.
* passing: the named test passes.
* shown by run: the named run shows the fix and stands in the run table.

Each status changes as its test lands or its run is recorded. Tests are named
by bench and run, as ``hpf_lane_tb +test=reuse``. Every bench run named below
passed in ``signoff run --only design,bench,coverage`` at commit ``bdff44d``.
Runs such as lane-03 are the implementation runs under ``runs/``.


1. Faults of the design review
==============================

The state of each fault is given in the table below.

.. list-table::
   :header-rows: 1
   :widths: 7 22 22 27 10 12

   * - ID
     - Fault
     - Fix in the design
     - Test or run
     - Rule
     - Status
   * - DR-01
     - records took flow and sequence from a reused descriptor, and the lane
       field had no source
     - ``hpf_lane`` segment table ``u_segtab``, ``hpf_merge`` lane field
     - ``hpf_lane_tb +test=reuse``, and the lane field against each lane's
       CANDIDATES counter in the ``hpf_top_tb`` runs, such as
       ``+test=workload``
     - Ports 2.5, 5
     - passing
   * - DR-02
     - hits in flight lost while a bank's hit waited
     - ``hpf_hitcol`` hit buffers, ``hpf_bank`` pop credit
     - ``hpf_lane_tb +test=backpressure``, ``hpf_top_tb +test=backpressure``
     - Ports 2.5
     - passing
   * - DR-03
     - filter writes after a clear erased by the sweep
     - ``hpf_cdc`` clear acknowledge, ``hpf_lanecfg`` busy
     - ``hpf_lane_tb +test=config``, ``hpf_top_tb +test=config``
     - Ports 3.3
     - passing
   * - DR-04
     - same-flow hold missed the tail-store read
     - ``hpf_tailstore`` outstanding write-back check
     - ``hpf_top_tb +test=splice``
     - Ports 2.2
     - passing
   * - DR-05
     - a reset of one domain alone broke the command handshake
     - ``hpf_cdc`` reset by both resets, ``hpf_ahb`` ERROR response
     - ``hpf_top_tb +test=core_reset``, ``hpf_top_tb +test=ahb_reset``
     - Ports 3.1, 4.1
     - passing
   * - DR-06
     - shift-clock ring could start in an illegal state
     - ``hpf_testclk`` ring reload
     - ring counter proof ``tests/formal/hpf_testclk.sby`` from every state,
       ``hpf_top_tb +test=scan``, ``hpf_top_tb +test=phase``
     - Ports 4.2
     - passing
   * - DR-07
     - SRAMs enabled in shift, shift-slot IR load too low
     - ``hpf_sram_64x256``, ``hpf_sram_128x64``, ``hpf_sram_2048x39``
     - gate-level scan flush (``make flush-lane``, ``make flush-top``),
       which checks every macro's enables in every shift cycle: 0 of 18 and
       0 of 76 macros enabled, on the stitched netlists of runs lane-04 and
       top-05, 0 of 18 on the lane's routed netlist (run lane-05) and 0 of
       76 on the top's routed netlists (runs top-07 and top-08)
     - Ports 4.2
     - passing on both levels' routed netlists
   * - DR-08
     - depth 3 and some segment lengths missed the line rate
     - ``hpf_pkg`` ``HPF_QDEPTH`` of 4, ``hpf_segbuf`` and ``hpf_window``
       splice from the descriptor with no idle cycle between segments
     - ``hpf_top_tb +test=workload`` (28,404 bytes per 1,000 cycles),
       ``hpf_top_tb +test=lengths``, ``hpf_lane_tb +test=lengths``
     - Ports 6.2
     - passing
   * - DR-09
     - the eighteen lane macros did not fit
     - lane floorplan script, facing bank pairs
     - runs lane-01 to lane-03, placed with no global-route overflow; run
       lane-05, detailed-routed on M2 to M6 with no router marker and
       sign-off's drc, lvs and routing checks passed
     - Spec 7.1
     - shown by run
   * - DR-10
     - hold buffers on SRAM inputs over the 10% cap
     - lane clock-tree script, SRAM clock advance
     - the clock stage's SRAM clock advance report and the hold-buffer
       share. Run lane-04: no SRAM is ahead of its registers (-8.7 to
       -37.3 ps at FF); hold repair covers the SRAM inputs and the hold-buffer
       share is 6.86% at global route and on the routed lane (run lane-05),
       under the cap. At the top, the clock stage's balance with an SRAM lead
       of 140 ps at SS puts the four tail-store SRAMs 52.7 to 66.2 ps ahead
       at FF (run top-06), 43.8 to 81.4 ps in run top-07 and 39.1 to
       67.5 ps in run top-08 (``u_tailstore.u_sram2`` 0.9 ps short). On the
       lane's tree of run lane-05 a lead of 140 ps gave 32.4 to 57.9 ps and
       a lead of 190 ps 61.6 to 87.1 ps in trials. Run lane-06 balances the
       lane with a lead of 170 ps and trims each SRAM's clock back towards
       55 ps: 40.7 to 81.6 ps after its clock stage, and 57.7 to 91.1 ps on
       its final database with extracted parasitics
       (``flow/common/sram_advance.tcl``), every SRAM at least 40 ps ahead;
       the routed lane's hold-buffer share is 8.38%. Run lane-07 trims each
       SRAM towards 43 ps with three masters, slowest first: 43.2 to 51.8 ps
       after its clock stage and at least 43.3 ps on its final database
       (``make check-sram-advance-lane``); its hold-buffer share is 8.15%.
       Run lane-08 (same clock stage): at least 45.6 ps on its final
       database and a hold-buffer share of 8.61%. Run lane-09, with the
       four-entry hit buffers: 27.3 ps at bank 13, four of 18 SRAMs under
       40 ps on its final database, hold-buffer share 8.40%. The routed top's hold-buffer share is 11.71% (run top-08), over the
       cap. On run top-13's final database the four tail-store SRAMs are at
       least 72.9 ps ahead at FF (``make check-sram-advance-top``), and the
       top's hold-buffer share is 16.76% (``make check-hold-top``), set by
       the input ports' hold delay (``runs/hpf_top/top-13.rst``, section 7)
     - Spec 6.3, 6.4
     - open: the lane's advance missed in run lane-09 (shown in lane-06 to
       lane-08), and the top's hold-buffer share over the cap in run
       top-13; the top's SRAM advance shown (top-13)
   * - DR-11
     - static IR failed at the ends of the lane column
     - top floorplan and power grid, die height and width
     - IR runs at both levels and the IR sum (``make ir-sum``), on placed
       databases so far. The column ends read less than the inner lanes
       (lane 0's south row 9.7 mV, lane 3's north row 8.5 mV on VDD, against
       28 to 33 mV in the middle on the grid of run top-04). The new top
       grid of run top-05 reads 0.71% to 1.26% at the lanes' pins. On the
       top's global-route database with the routed lane's loads (runs
       top-06, lane-05) the top reads 0.586% to 1.199% at the lanes' pins,
       the worst in the lanes' middle bands, and the sums 1.650% to 2.189%
       functional and at most 0.782% in a shift slot. The routed top of run
       top-08 reads the same figures (its grid is that of top-06); its
       column ends read lane 0's south row 0.300% and north row 0.381% on
       VDD against 0.586% at its band. Sign-off's ir check on it reads VDD
       1.74% and VSS 4.60%, with each lane's load on its centre line
       (``signoff/pending``)
     - Spec 7.2, 8.1
     - open: the top's share is above 1.0% at three of eight rail and lane
       pairs (``make ir-sum``, run top-08). M7 supply pairs every 1.8 um
       instead of 3.6 um read 1.100% VDD and 1.373% VSS at worst on the
       placed trial top-10d with lane-07's placed loads, against 1.663% and
       1.971% with the old grid on the same trial (six of eight pairs over
       1.0%; ``runs/hpf_top/top-09.rst``). The routed top of run top-10,
       with that grid, reads 0.861% to 1.073% VDD and 1.076% to 1.337% VSS
       at the lanes' pins (six of eight pairs over 1.0%), worst sums 2.300%
       and 2.383%; sign-off's ir check, with the lane's supply pins in
       pieces, reads VSS 1.07% and VDD 1.38% there
       (``runs/hpf_top/top-10.rst``). That check's worst points are the
       top's own cells in the strip beside the tail-store SRAMs, not the
       column's ends: the route stage's via clearance in front of the pin
       edges leaves two of the strip's four M5 pairs without stacks. An M5
       pair outside each clearance (``flow/hpf_top/pdn_pairs.tcl``, not yet
       laid out in a flow run) read 3.96 mV VDD and 4.94 mV VSS in the strip
       on top-10's rebuilt grid, against 7.16 and 7.89 mV
       (``runs/hpf_top/ir-causes.rst``). Run top-13 laid those pairs out;
       on its routed database, with the lanes' loads laid on their pieced
       M6 pins, the project's IR script reads 0.641% to 0.849% on VDD and
       1.139% to 2.125% on VSS at the lanes' pins, every VSS pair over 1.0%:
       the worst point lies over lane 1's densest load, between the VSS bump
       straps on M8 and M9, not at a column end
       (``runs/hpf_top/ir-top-13.rst``)
   * - DR-12
     - lane latency from the input port cannot hold for buffered bytes
     - latency counted from window issue in ``hpf_lane``, residency bound
     - ``hpf_lane_tb +test=latency``, ``hpf_top_tb +test=latency`` (LAT of
       7 cycles), residency bound in ``hpf_lane_tb +test=lengths``
     - Ports 6.1
     - passing
   * - SR-1
     - segment-table entry freed while its hits still waited
     - ``hpf_lane`` per-entry count of outstanding probes in ``u_segtab``
     - ``hpf_lane_tb +test=reuse``
     - Ports 2.5
     - passing
   * - SR-2
     - AHB reset during a clear let the sweep erase new writes
     - ``hpf_cdc`` waits for all lanes idle, lane busy kept through ``hresetn``
     - ``hpf_top_tb +test=ahb_reset``
     - Ports 4.1
     - passing
   * - SR-3
     - segments shorter than L never freed their entry and hung the lane
     - ``hpf_lane`` entry freed once its last group has passed with no probe
       outstanding
     - ``hpf_lane_tb +test=short``, ``hpf_top_tb +test=splice``
     - Ports 6.1
     - passing
   * - SR-4
     - first AHB transfer after ``hresetn`` lost in the synchronizer's delay
     - ``hpf_ahb`` port registers without reset
     - ``hpf_top_tb +test=ahb_reset``
     - Ports 4.1
     - passing
   * - SR-5
     - IR limit not split between lane and top
     - the locked limits: ``ir_drop_pct`` 1.4 for the lane and 1.0 for the
       top, held by each level's sign-off IR check; the project's IR sum
       script checks the sum for every lane copy and rail
     - the lane's sign-off ir check at 1.4% passes on runs lane-06 and
       lane-07 (the project's IR script on lane-07: 1.227% VDD and 1.046%
       VSS functional, 0.593% and 0.565% in the shift slot). At the top
       the project's IR script on run top-13's routed database reads the
       top's share at 0.641% to 0.849% on VDD and 1.139% to 2.125% on VSS,
       and ``make ir-sum`` fails every VSS row (``runs/hpf_top/ir-top-13.rst``);
       sign-off's ir check was not run on it
     - Spec 8.2
     - shown by run in the lane (lane-06, lane-07); open at the top


2. Findings of later reviews
============================

The table above gains rows as later reviews find faults.

The review of the stall-decision and hit-collection change ("Design review",
section 2) found the faults below.

.. list-table::
   :header-rows: 1
   :widths: 8 26 26 20 10 10

   * - ID
     - Fault
     - Fix in
     - Test or run
     - Rule
     - Status
   * - CR-1
     - the change shortens one of the two branches into the free-slot check
     - ``hpf_bankq`` occupancy registers; clock gates of the SL flavour in
       the layout (``flow/scan/swap.tcl``)
     - the routed lane runs after the change: lane-07 and lane-08 (bank
       6's slot-2 gate enable -17.1 ps at SS in lane-08's sign-off)
     - Spec 6.3
     - open
   * - CR-2
     - an incremental free-slot count drifts when a pop is held
     - ``hpf_bankq`` registers written from the next cycle's valid bits
     - ``tests/formal/hpf_bankq_free.sby`` and its failing copy
     - Spec 2.5
     - passing
   * - CR-3
     - a bench assertion cannot bind in the netlists
     - a formal proof instead
     - ``tests/formal/hpf_bankq_free.sby``
     - Spec 2.5
     - passing
   * - CR-4
     - occupancy registers hold scan data after shift
     - the tester's sequence applies ``rst_n`` after scan
     - the four-state reset simulation of the routed lane (``make
       check-reset-lane``): passes on lane-07's and lane-08's final
       databases
     - Spec 5.1
     - passing
   * - CR-5
     - collect valid set from a dropped grant
     - ``hpf_hitcol``: the credit bit gates the pop, the collect valid bit,
       the collect register's load and the pointer
     - ``hpf_lane`` bench runs and mutants
     - Spec 2.6
     - passing

The review of the per-bank stall decision ("Design review", section 3) found
the faults below.

.. list-table::
   :header-rows: 1
   :widths: 8 26 26 20 10 10

   * - ID
     - Fault
     - Fix in
     - Test or run
     - Rule
     - Status
   * - CR-6
     - the per-bank decision must keep every term of the former one
     - ``hpf_xbar``: pending windows are valid and not yet accepted, as
       before
     - ``tests/formal/hpf_xbar_done.sby``
     - Spec 2.5
     - passing
   * - CR-7
     - an entry loaded early while a hit still names it
     - none in the RTL: an entry is freed only at a zero count (SR-1)
     - ``tests/test_lane_index.py`` and its failing copy
     - Spec 2.4
     - passing
   * - CR-8
     - equal stall counts do not show equal records
     - the index checks; the port trace comparison against commit
       ``d26efd3``
     - ``tests/test_lane_index.py``
     - Spec 2.4
     - passing; no port proof
   * - CR-9
     - the decision proof at each depth, on no unproved invariant
     - the proof at depths 4, 5 and 6, with the free-slot inputs free
     - ``tests/formal/hpf_xbar_done.sby`` and its failing copy
     - Spec 2.5
     - passing
   * - CR-10
     - an entry gate open in the reset cycle
     - none needed: no valid bit lies behind the entry gates
     - the four-state reset simulation of the routed lane: passes on
       lane-07's, lane-08's and lane-09's final databases
     - Spec 4.4
     - passing
   * - CR-11
     - hold, the gates' setup with the tree and the SLVT share unknown
     - none yet
     - routed lane runs on the changed RTL: lane-08 has hold -0.24 ps at
       FF on one endpoint, three gate enables -19.5 to -10.1 ps at SS, and
       12.38% SLVT; lane-09 hold -6.1 ps at FF on 25 endpoints, seven
       bank-queue slot gate enables -20.8 to -2.0 ps at SS, and 12.09% SLVT
       (sign-off and ``make check-slvt-lane``)
     - Spec 6.3, 6.4
     - open
   * - CR-12
     - area and IR load of the change
     - synthesis figures measured; IR load not updated
     - ``make synth-lane``; the lane's IR runs on lane-09's final
       database: 1.106% VDD and 1.298% VSS functional against the lane's
       1.4%, and sign-off's ir check passes (1.380%)
     - Spec 8.3
     - passing
