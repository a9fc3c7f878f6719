============================
Barramundi-HPF specification
============================

Barramundi-HPF is a four-lane cross-segment Bloom-filter hash prefilter in
ASAP7 at 1.1 GHz. It sits in a deep-inspection security processor between the
TCP reassembly engine and the exact-match verifier. It screens 200 Gb/s of
reassembled payload for the anchor prefixes of up to 4,096 signatures. Every
window of a flow's byte stream is hashed once, including the windows that span
two segments, and is looked up in a blocked Bloom filter. Each window that hits
leaves as a 64-bit candidate record, which the verifier checks exactly. The
block holds about 119,000 placed cells and 76 SRAM macros, and its scan chains
shift on five staggered clocks.

What is seen at the ports and registers is stated in "Barramundi-HPF ports,
registers and timing", and this specification does not repeat it. The
hash-and-AND lookup and the masking of a window to a programmed length follow
"FPGA implementation of fast patterns search" (Machaczek, Russek, Jamro,
Wiatr), sections 2.1 and 2.2. The pipelined hash follows its section 3.

Every figure in this specification is a target of the requirements, a value
from the kit's views, the result of the arithmetic shown with it, or an
estimate, which is marked. No figure here comes from a run yet. Measured
figures go into the run table with the run that made them.


1. Levels and requirements
==========================

1.1 Levels
----------

The design has two levels, given in the table below. The lane is the hardened
partition. It is placed four times from one netlist, so a lane has no index of
its own.

========  ============  ============================  =====================  ====================================
Level     Module        Instances                     Cells (estimate)       Macros
========  ============  ============================  =====================  ====================================
lane      ``hpf_lane``  ``u_lane0`` to ``u_lane3``    26,000 each            2 x fakeram7_64x256,
                                                                             16 x fakeram7_128x64
top       ``hpf_top``   1                             15,000 of its own      4 x fakeram7_2048x39, 4 lanes
========  ============  ============================  =====================  ====================================

The block totals 4 x 26,000 + 15,000 = 119,000 cells and 4 x 18 + 4 = 76
macros. The specification's size limits are 52,000 cells for the lane and
30,000 for the top's own logic, twice the estimates.

1.2 Requirements
----------------

The requirements are restated in the table below in the project's terms. The
last column names the section that meets each one. "Ports" there stands for
"Barramundi-HPF ports, registers and timing".

.. list-table::
   :header-rows: 1
   :widths: 22 58 20

   * - Subject
     - Requirement
     - Section
   * - Scope
     - Screen 200 Gb/s of reassembled TCP payload for the anchor prefixes of up
       to 4,096 signatures, and return candidate records to the verifier.
     - 2.1
   * - Ingress
     - A 256-bit valid/ready stream with a 12-bit flow ID, a 32-bit sequence
       number and end flags. The block accepts 32 bytes a cycle.
     - Ports 2.1
   * - Dispatch
     - Whole segments go to four lanes. A flow's next segment waits until the
       previous one has written its tail back.
     - 2.2
   * - Tail store
     - Four fakeram7_2048x39 hold, for each of 4,096 flows, seven tail bytes,
       their length and the low 16 bits of the expected sequence number. The
       tail is spliced ahead of the flow's next segment, so that windows across
       the boundary are hashed.
     - 2.2, Ports 2.2
   * - Segment buffers
     - Each lane buffers segments of up to 2,048 bytes in two fakeram7_64x256.
       One fills at 32 bytes a cycle while the other drains.
     - 2.3
   * - Windows and hash
     - Each lane masks eight 8-byte windows a cycle to the anchor length (4 to
       8 bytes) and hashes each with a CRC into a bank, a word and three bit
       positions.
     - 2.3, Ports 2.3, 2.4
   * - Filter
     - An 8-to-16 crossbar feeds per-bank probe queues. A blocked Bloom filter
       is held in sixteen fakeram7_128x64 banks, one copy in each lane.
     - 2.5, 2.6
   * - Records
     - A merger returns 64-bit candidate records to the verifier.
     - 2.6, Ports 2.5
   * - Control
     - A 32-bit AHB-Lite slave loads and clears the filters.
     - 2.7, Ports 3
   * - Throughput
     - At most one conflict stall cycle in eight per lane on random payload,
       plus one splice cycle per segment. The block carries the line rate of
       22.73 bytes a cycle on segments of 128 bytes or more.
     - 9.1
   * - Lane latency
     - At most 12 cycles without conflicts, fixed, because the verifier's
       replay buffer is sized to it. Its origin is an open question.
     - 11
   * - Size
     - About 26,000 cells per lane and 15,000 at the top. The probe queue
       depth is planned at 4 and may lie between 3 and 6.
     - 1.1, 10
   * - Clocks
     - Core clock 1.1 GHz, of which 781 MHz carries 200 Gb/s on 256 bits.
       AHB-Lite clock 550 MHz, asynchronous to the core clock.
     - 4.1
   * - Modes
     - Functional, scan shift at 100 MHz and scan capture.
     - 4, Ports 4.2
   * - Shift clocks
     - A 500 MHz test clock divided by five into five shift clocks, one per
       lane and one for the top, 2 ns apart.
     - 4.2
   * - Scan
     - Eight chains per lane and eight at the top, lengths within 10% at each
       level. A chain crosses between phases only through a lockup latch.
     - 5
   * - Setup and hold
     - Setup at SS, 0.63 V, 100 C with OCV. Hold at SS and FF. All three
       modes. Setup uncertainty 3% of each period, hold uncertainty 8 ps.
     - 6.1
   * - Port budgets
     - Ingress 590 ps input and output delay. Candidate stream 410 ps.
       AHB-Lite 40% of the fabric period.
     - 6.2
   * - Threshold flavours
     - SLVT at most 25% of cells per level. Hold buffers under 10% of cell area
       per level.
     - 6.4
   * - Lane floorplan
     - Rectangular outline at 1.4 : 1 and 53% utilization, routed on M1 to M6.
     - 7.1
   * - Top floorplan
     - Channels between lanes at most 10 um wide. Signals to M7, M8 and M9 for
       power. Ingress on the west edge, verifier on the east edge, AHB-Lite and
       test on the south edge.
     - 7.2, 7.3
   * - Static IR drop
     - At most 3% per rail, fed from VDD and VSS bumps on a 50 um array over
       the whole block. It holds at 1.25 times the peak functional load and at
       1.25 times the worst shift slot. The limit is split between the levels.
     - 8
   * - SRAM power
     - For IR analysis 1.2 mW per 128x64, 1.5 mW per 64x256 and 3.0 mW per
       2048x39 when accessed every cycle, and 0.05 mW each when idle.
     - 8.3
   * - Resets
     - A reset of one clock domain alone has a stated outcome, and no port
       accepts a transfer while the logic behind it is in reset. A port on a
       divided clock gets that clock or its phase at the boundary.
     - 4.3, 4.4, Ports 4.1
   * - Hand-off
     - Lane and top GDS, netlists, constraints, chain descriptions and IR maps
       for both loads, with LEF, Liberty and SPEF. Done when both levels sign
       off and shift-mode hold and IR meet these targets on the final routed
       databases.
     - 12
   * - Verification
     - A specification and a reference model before the RTL, a self-checking
       top-level testbench with a sustained workload run, sign-off at both
       levels, and the project's own checks of what sign-off does not measure.
     - 13


2. Operation
============

2.1 Data flow
-------------

Segments enter on ``in_`` at the west edge. ``hpf_ingress`` drives a registered
``in_ready`` and holds up to two beats in a skid buffer. On a segment's first
beat ``hpf_tailstore`` reads the flow's entry and decides the splice. The
dispatcher gives the whole segment, with its tail, to one lane. The lane
buffers the segment, issues its windows eight a cycle, hashes them, queues the
probes by bank, reads its copy of the filter and writes a record for each hit.
``hpf_merge`` takes records from the four lanes onto ``cand_`` at the east
edge. The AHB-Lite slave at the south edge loads, clears and reads the filters
in all four lanes at once.

The block's fixed delays at its ports are given in "Barramundi-HPF ports,
registers and timing", section 6.

2.2 Top units
-------------

The top's units are given in the table below.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Unit
     - Function
   * - ``hpf_ingress``
     - Drives a registered ``in_ready`` and holds a two-entry skid buffer on
       ``in_``. Every input lands in a register before any other logic.
   * - ``hpf_tailstore``
     - Holds four ``hpf_sram_2048x39`` in two pairs. ``in_flow[0]`` selects the pair
       and ``in_flow[11:1]`` the row. An entry holds valid, length [2:0],
       expected sequence [15:0] and tail [55:0], 76 of the pair's 78 bits.
       A first-beat read is made only while no write-back for the same flow is
       outstanding. A write-back is outstanding from its own segment's
       first-beat read until the entry has been written. A write-back and a
       first-beat read of the same pair in one cycle: the write goes first.
       After each core reset a sweep writes all 2,048 rows invalid in both
       pairs at once, with ``in_ready`` low.
   * - ``hpf_dispatch``
     - Gives each whole segment to a lane whose fill buffer is free, round robin
       among the free lanes. A segment whose flow has a write-back pending is
       held until it is done.
   * - ``hpf_merge``
     - Takes records from the four lanes' ``cand_`` ports by round robin into
       one registered output with a skid buffer. It writes the record's lane field [19:18]
       from the index of the port that it granted.
   * - ``hpf_ahb``
     - Is the 32-bit AHB-Lite slave, with the register map of "Barramundi-HPF
       ports, registers and timing", section 3. Local registers answer with no wait
       state. Commands to the core side hold ``ahb_hreadyout`` low until done.
   * - ``hpf_cdc``
     - Carries commands from ``hclk`` to ``clk`` by a toggle handshake (section
       4.5). It broadcasts filter writes and clears to all four lanes.
   * - ``hpf_testclk``
     - Holds the ring counter on ``test_clk`` and the five shift-clock gates
       (section 4.2).

2.3 Lane pipeline
-----------------

Data flows west to east through the lane: segment input, segment buffers,
window issue, hash, crossbar, bank queues, banks, hit collection and candidate
output. ``hpf_segbuf`` fills one buffer at one beat (32 bytes) a cycle from
``seg_`` and drains the other at 8 bytes a cycle, one 32-byte word every four
cycles. Each buffer has a fill descriptor with the flow, the sequence number,
the length and the tail. The buffers swap when the last beat has been written
and the other buffer's issue has ended. An idle lane reaches a segment's splice
cycle three cycles after its last beat is accepted. One cycle lands the beat in
the input register, one writes it and swaps, and one reads the first word.

The stages of one window are given in the table below, counted from its issue
cycle. ``cand_valid`` rises in cycle 9, which is the latency LAT of
"Barramundi-HPF ports, registers and timing", section 6.1.

=====  ==============  =======================================================  ===========================
Cycle  Unit            Work                                                     Result held in
=====  ==============  =======================================================  ===========================
0      ``hpf_window``  selects eight windows at offsets 8c to 8c+7 from two     window register
                       32-byte words, zeroes bytes L to 7, marks windows
                       outside tail plus segment invalid, tags each window
                       with its segment-table entry and position
1      ``hpf_hash``    CRC-32C of each masked window                            hash register
2      ``hpf_xbar``    accepts windows against the banks' free slots and        bank queue entries
                       writes them through 8-to-1 slot multiplexers
3      ``hpf_bankq``   pops the head when the bank's credit allows              SRAM input register
4      ``hpf_bank``    reads the filter word (218 ps clock-to-output)           read register
5      ``hpf_bank``    selects bits A, B and C (three 64:1) and ANDs them       hit register
6      ``hpf_hitcol``  writes a hit into the bank's hit buffer and counts a     hit buffer
                       miss back to its entry
7      ``hpf_hitcol``  picks one of 16 hit buffers by round robin and forms     candidate FIFO
                       the record
8      ``hpf_hitcol``  moves the FIFO head to the output register               ``cand_`` register
9      port            record on ``cand_valid``
=====  ==============  =======================================================  ===========================

The splice cycle issues only the windows that start in the last L-1 tail
bytes. Each further cycle issues one group of eight windows. So a segment of
N bytes takes 1 + ceil((N - L + 1) / 8) issue cycles without stalls, and one
cycle when N is less than L. A segment's issue reads the anchor length and
the lookup enable once, at its start, and keeps them to its end.

2.4 Segment table
-----------------

Each lane holds a segment table of eight entries. An entry is written at the
start of a segment's issue with the segment's flow and sequence base (the
first-beat sequence number less the tail length). Every window and probe
carries its 3-bit entry index, so a buffer can refill while its segment's
probes are still in flight. A record takes its flow and sequence number from
the entry, the sequence number being the base plus the window's position.

Each entry counts its outstanding probes. The count rises for each window that
is issued for lookup. It falls when a probe misses at the bit test or when its
record is written into the candidate FIFO. An entry is freed when its segment's
issue has ended and its count is zero. A hit that waits in a hit buffer
therefore keeps its entry. A segment that gives no probe, because it is shorter
than L or lookup is disabled, frees its entry at the end of its issue. Issue
waits while all eight entries are in use. Such a wait is not a stall cycle.

2.5 Crossbar and bank queues
----------------------------

Each bank has a probe queue of ``HPF_QDEPTH`` entries (section 10). An entry
holds the word, the three bit positions, the entry index and the window
position. A queue takes up to ``HPF_QDEPTH`` writes and gives one read a cycle.

``hpf_xbar`` accepts the windows of a group in order for each bank. A window is
accepted when the probes to its bank from earlier windows of the group, plus
one, fit that bank's free slots at the start of the cycle. The windows that are
not accepted retry in the next cycle, which is a stall cycle, so a group with
more than ``HPF_QDEPTH`` probes to one bank still completes. The next group is
issued only when the present one is complete. The stall decision runs from the
bank fields in the hash register, through the free-slot check and a 16-way OR,
to the lane's issue enable, in one cycle.

A filter write from the AHB side and a probe read of the same bank in one
cycle: the write goes first and the probe reads one cycle later.

2.6 Hit collection and records
------------------------------

Each bank has a three-entry hit buffer. A bank pops its queue only when its
free hit-buffer entries outnumber its reads in flight. So every read that can
hit has a place to go, and no hit is lost while ``cand_ready`` is low. Hit
collection moves one hit a cycle from the 16 buffers into the candidate FIFO
as a record. A full FIFO stops window issue. The lane writes zero into the
record's lane field, which ``hpf_merge`` fills in. The record format is given
in "Barramundi-HPF ports, registers and timing", section 2.5.

2.7 Filter commands
-------------------

``hpf_lanecfg`` carries out each lane's commands from ``cfg_``: a filter write
of one word, a read-back, a counter read, and a clear. The clear sweep writes
zero to all 16 banks at once, one row a cycle, in 128 cycles. Probes wait
during the sweep, and the crossbar counts the held cycles as stall cycles.

On the AHB side a filter write goes to all four lanes' copies. A clear is
acknowledged only when the sweep has ended in all four lanes. A filter write,
read-back or counter read starts only when no lane is busy. Each lane's busy
state is in the core domain and ``hresetn`` does not reset it. So after an AHB
reset during a sweep, the next filter command still waits until all four lanes
are idle, and a sweep begun before the reset cannot erase a later write. The
outcomes are given in "Barramundi-HPF ports, registers and timing", sections
3.3 and 4.1.


3. Memories
===========

Every SRAM is a macro of the kit, used through its wrapper. The macros are
given in the table below, with their sizes from the kit's LEF.

=================  ====================  =========  ===============  ==========  ========  =====  =====================
Macro              Wrapper               Words      Size (um)        Area (um2)  Per lane  Top    Use
=================  ====================  =========  ===============  ==========  ========  =====  =====================
fakeram7_64x256    ``hpf_sram_64x256``   64 x 256   33.25 x 46.8     1,556.1     2         0      segment buffers
fakeram7_128x64    ``hpf_sram_128x64``   128 x 64   16.72 x 21.6     361.2       16        0      filter banks
fakeram7_2048x39   ``hpf_sram_2048x39``  2048 x 39  20.33 x 166.6    3,387.0     0         4      tail store
=================  ====================  =========  ===============  ==========  ========  =====  =====================

The block holds 8 segment buffers, 64 filter banks and 4 tail-store macros, 76
in all. A lane's filter copy holds 16 x 128 x 64 = 131,072 bits. A lane's
macros cover 16 x 361.2 + 2 x 1,556.1 = 8,890.6 um2 and the tail store
13,548 um2.

Every wrapper holds chip enable and write enable low while ``scan_en`` is 1,
so no SRAM is accessed in shift. Capture is unchanged. Each wrapper has its own
behavioural model for simulation, because the kit ships only a stub for the
128x64 and 64x256 macros.

The macros have only a typical timing view. It gives 218 ps clock-to-output,
and 50 ps setup and 50 ps hold on every input. Every signal pin lies on the
west edge of the unrotated macro, on M4. A 128x64 has 138 signal pins and a
64x256 has 521, so a lane has 16 x 73 + 2 x 264 = 1,696 SRAM inputs. Figures
that rest on these views are estimates.


4. Clocks, resets and modes
===========================

4.1 Clocks
----------

The clocks are given in the table below. Setup uncertainty is 3% of each
period and hold uncertainty is 8 ps.

==================================  =============================  =========  =========================  =======  =================
Clock                               Source                         Period     Waveform                   Setup    Modes
==================================  =============================  =========  =========================  =======  =================
``clk``                             port, west edge                909 ps     50% duty                   27 ps    func
``hclk``                            port, south edge               1,818 ps   50% duty                   55 ps    func
``test_clk``                        port, south edge               2,000 ps   50% duty                   60 ps    shift, capture
``shift_clk0`` to ``shift_clk3``    gate after the ring, one per   10 ns      rises at 2k ns, falls at   300 ps   shift, capture
                                    lane (k = 0 to 3)                         2k + 4 ns
``shift_clk4``                      gate after the ring, top       10 ns      rises at 8 ns, falls at    300 ps   shift, capture
                                    registers of both domains                 12 ns
==================================  =============================  =========  =========================  =======  =================

``clk`` carries 200 Gb/s on the 256-bit ingress at 781 MHz. The rest of its
1.1 GHz covers splice cycles and conflict stalls. ``hclk`` is asynchronous to
``clk``. ``test_clk`` is held low in functional mode.

4.2 Shift clocks
----------------

``hpf_testclk`` holds a five-bit ring counter on ``test_clk``. It is loaded
with 11000 while ``test_mode`` is 0, and whenever its state is not one of the
five rotations of 11000. So any power-up state is corrected within one
``test_clk`` cycle. Each phase is a gate after one ring bit, and each shift
clock is defined on its gate's output. The high time is 4 ns, so a lockup
latch on phase k is still closed when phase k + 1 rises 2 ns later. Ten
``test_clk`` cycles are applied before the first shift.

4.3 Clock selection and gating
------------------------------

One ``hpf_clkmux`` per lane, one for the top's ``clk`` registers and one for
its ``hclk`` registers select the phase clock while ``test_mode`` is 1.
``test_mode`` is static during test, and ``scan_en`` never selects a clock.
The lane has one clock port, ``clk``. It carries ``clk`` in func and the lane's
own phase in shift and capture, so the lane's port gets the divided clock at
the boundary.

Clock gates are instantiated through ``hpf_clkgate``, an integrated clock gate
whose test enable is ``scan_en``. They gate the window pipeline, each bank
queue, the segment-buffer read registers and the descriptor registers.

4.4 Resets
----------

``rst_n`` resets the ``clk`` domain and ``hresetn`` the ``hclk`` domain. Both
are asynchronous inputs. Each passes through a two-flop ``hpf_sync`` into a
synchronous reset, and every register has a synchronous reset or none, because
the kit's scan flops have no asynchronous reset. A reset is taken when it is
held low for at least three cycles of its running clock. The lane's ``rst_n``
is a registered copy of the top's synchronized core reset, one cycle later. In
test mode the reset is taken from the port, without the synchronizer.

What a reset of one domain alone does is stated in "Barramundi-HPF ports,
registers and timing", section 4.1. Both sides of the command handshake are
reset by the OR of both resets, each passed into the other domain through its
own ``hpf_sync``. A command that needs the core side while it is in reset ends
with an AHB ERROR response. ``in_ready`` stays low during a core reset and the
tail-store sweep after it.

The first AHB transfer after ``hresetn`` is kept. The address-phase registers
have no reset, so they capture a transfer whose address phase falls in the
first cycle after the release, while the synchronized reset is still active.
The data phase is held with ``ahb_hreadyout`` low until the internal reset
ends, and the transfer is then carried out.

4.5 Clock-domain crossings
--------------------------

The crossings are given in the table below.

==============================================  ===========  ===========  =====================================
Signal                                          From         To           Scheme
==============================================  ===========  ===========  =====================================
command request toggle                          ``hclk``     ``clk``      two-flop ``hpf_sync``
command fields and filter data                  ``hclk``     ``clk``      held, qualified by the request toggle
command acknowledge toggle                      ``clk``      ``hclk``     two-flop ``hpf_sync``
read-back and counter data                      ``clk``      ``hclk``     held, qualified by the acknowledge
core reset, for the handshake and CORE_RESET    ``clk``      ``hclk``     two-flop ``hpf_sync``
AHB reset, for the handshake                    ``hclk``     ``clk``      two-flop ``hpf_sync``
``rst_n``                                       port         ``clk``      reset synchronizer
``hresetn``                                     port         ``hclk``     reset synchronizer
``test_mode``                                   port         all          static in each mode
==============================================  ===========  ===========  =====================================

Every crossing path and both reset ports are bounded to 909 ps, one ``clk``
period, with no hold check. The qualifying toggle needs at least two
destination cycles, so held data settles before it is used.


5. Scan
=======

Each lane has eight chains and the top has eight chains at its ports. Top chain
i runs from ``scan_in[i]`` through chain i of lanes 0, 1, 2 and 3, then through
the top's own segment i, to ``scan_out[i]``. Each lane chain ends in a lockup
latch (``hpf_lockup``), which is transparent while the lane's clock is low. The
top's own segments shift on ``shift_clk4``. Chain lengths lie within 10% of
each other at each level.

Scan insertion is the project's own script on the synthesized database. It
swaps flops to scan flops (SDFH), stitches each chain by placement and adds the
lockup latches. Chains invert through QN, and the chain descriptions record the
polarity. The ring counter and the first stage of every synchronizer are left
out of the chains. Scan ports stand in the RTL of both levels, with outputs tied
low, and are rewired by insertion.

The modes and their port values are given in "Barramundi-HPF ports, registers
and timing", section 4.2. Capture is a slow stuck-at capture, one pulse of each
phase clock with ``scan_en`` low. The 2 ns stagger puts large intentional skew
on every phase crossing. Shift hold at FF is repaired within the hold-buffer
cap of section 6.4.


6. Timing
=========

6.1 Corners, derates and uncertainty
------------------------------------

Setup is met at SS (0.63 V, 100 C). Hold is met at SS and at FF (0.77 V, 0 C).
Both hold in func, shift and capture. The typical corner (0.70 V, 25 C) serves
for power and IR drop. Derates are 5% early and late on cells and nets, and 10%
on the SRAMs, which have only a typical view. Uncertainty is given in section
4.1. Port drivers are BUFx4 of the primary threshold flavour (LVT) and port
loads are 5 fF, with minimum delays of 0.

6.2 Port budgets
----------------

The top's budgets are given in "Barramundi-HPF ports, registers and timing",
section 1. Budgets are measured from the mean clock arrival at the registers.
Each budget leaves a margin inside the top for the port buffer, the route and
the register. The ingress keeps 909 - 590 - 27 = 292 ps, the candidate stream
909 - 410 - 27 = 472 ps and the AHB-Lite slave 1,818 - 727 - 55 = 1,036 ps.

In shift and capture every port but ``scan_in`` is timed against
``shift_clk4`` with 4,000 ps of input and output delay. ``scan_in`` is timed
against ``shift_clk0``.

The lane's budgets are the project's, derived from the top, and are given in
the table below. Every lane port faces a register on both sides. The top gets
60% of the ``clk`` period (545 ps) for its clock-to-output or setup time and up
to about 520 um of buffered route to lane 3. The lane keeps
909 - 545 - 27 = 336 ps for its own pin-to-register or register-to-pin path.

==============================================  ===========  ===========  ==============  ==============
Ports                                           func input   func output  shift and       shift and
                                                                          capture input   capture output
==============================================  ===========  ===========  ==============  ==============
``rst_n``, ``seg_``, ``cand_``, ``cfg_``        545 ps       545 ps       8,545 ps        8,545 ps
``scan_in``, ``scan_out``                       718 ps       264 ps       7,200 ps        3,200 ps
==============================================  ===========  ===========  ==============  ==============

In shift and capture a lane port faces a top register on ``shift_clk4``, 8 ns
after lane 0's phase, so the top keeps its 545 ps on top of the 8 ns offset.
Between two lanes' chains, the lockup latch opens 4 ns after lane k's rise and
lane k + 1 captures 12 ns after it. Of the 7.7 ns between, each lane gets
2.5 ns and the route 2.7 ns.

6.3 Registered boundaries and critical paths
--------------------------------------------

Every input port and every SRAM output lands in a register before any other
logic. Every SRAM input is driven from a register. Each SRAM's clock pin is
clocked at least 40 ps ahead, at FF, of the registers that drive it. This is set
by script after the clock tree is built. An LVT flop's clock-to-output at FF
is only about 28 to 44 ps, short of the SRAMs' 50 ps input hold. The advance
covers the difference. It costs 40 ps of an SRAM input path, which has over
500 ps of setup slack at SS (estimate).

The planned critical paths are the stall decision (section 2.5), the 8-to-1
slot-write multiplexers of the bank queues and the SRAM read path (section
9.4). The stall decision must close in one cycle within the SLVT cap.

6.4 Threshold flavours and hold buffers
---------------------------------------

Cells are drawn from LVT, RVT and SLVT. LVT is the primary flavour and gives the
flops, ties and clock buffers. SLVT is at most 25% of the standard cells at each
level. Hold buffers are under 10% of the standard-cell area at each level. Both
shares are measured by the project's own scripts on each level's final
database.

6.5 Timing exceptions
---------------------

No false or multicycle path inside one clock is planned. Any that is added
needs a proof or a testbench assertion and a written reason. The crossings of
section 4.5 are bounded by maximum delay with no hold check, never by clock
groups, so the bound stays timed. Case analysis holds ``test_mode`` and
``scan_en`` at their values from the mode table in each mode, and holds
``test_clk`` low in func.


7. Floorplan
============

7.1 Lane
--------

The lane's outline is a rectangle at 1.4 : 1 (width to height). Its
utilization is 53%, counted as standard cells, taps and macros over the core
area. The outline is sized from the scan-inserted netlist plus the hold-buffer
budget. It is about 184 x 132 um at the core and about 186 x 134 um at the edge
(estimate, section 9.2).

The sixteen banks stand unrotated, in R0 and MY, in two rows along the north
and south edges. Banks 0 to 7 lie along the south edge and banks 8 to 15 along
the north edge, four facing pairs to a row. In each pair the MY bank, with its
pins east, faces the R0 bank, with its pins west, across a pin channel of at
least 12 um. Every channel opens onto the central band. The two segment buffers
stand side by side at the west end of the band, beside the ``seg_`` pins, in MY
and R0 with their pins facing each other across one channel of about 16 um.
That channel carries both write-data buses on the same tracks. The window and
hash units follow the buffers, the crossbar and queues fill the middle of the
band, and hit collection sits at the east end beside the ``cand_`` pins.

Rows stop 1 um short of every macro, and a tap lies within 25 um of every
site. The crossbar and queues sit among eighteen macros, so routing congestion
up to M6 is the main physical risk. The first floorplan and placement are judged
by their congestion map.

7.2 Top
-------

The four lanes stand in one column, lane 0 at the south, with channels of at
most 10 um between them. The column's south edge lies at y = 50 um and its
north edge at or below y = 625 um. Each lane lies between x = 50 um and
x = 250 um. So every lane lies between bump rows and bump columns of both
rails (section 8.1). The tail store and the dispatcher lie west of the column.
The four tail-store macros stand in two columns of two, pins facing east, with
a pin channel between the columns. The merger lies east of the column. AHB,
CDC and test logic fill the band south of the column, and top logic may fill
the band north of it. The die is about 300 x 660 um (estimate, section 9.3).

Each lane takes ``seg_`` on its west edge and gives ``cand_`` on its east edge.
Its ``cfg_`` and scan pins lie on its south edge. Top signals route on M2 to M7
and cross the lanes only on M7.

7.3 Pins and routing layers
---------------------------

Pins are placed by side as given in the table below. Lane pins on the west and
east edges stay within the central band, clear of the macros at those edges.

=====  =======  ===============================================================  =====
Level  Edge     Pins                                                             Layer
=====  =======  ===============================================================  =====
lane   west     ``clk``, ``rst_n``, ``seg_*``                                    M4
lane   east     ``cand_*``                                                       M4
lane   south    ``cfg_*``, ``scan_en``, ``scan_in``, ``scan_out``                M5
lane   area     ``VDD``, ``VSS`` straps                                          M6
top    west     ``clk``, ``rst_n``, ``in_*``                                     M4
top    east     ``cand_*``                                                       M4
top    south    ``hclk``, ``hresetn``, ``ahb_*``, ``test_clk``, ``test_mode``,   M5
                ``scan_en``, ``scan_in``, ``scan_out``
top    bumps    ``VDD``, ``VSS``                                                 M9
=====  =======  ===============================================================  =====

The lane routes signals and supply on M1 to M6. The top routes signals on M2 to
M7, and uses M7, M8 and M9 for power.


8. Power grid and static IR drop
================================

8.1 Grid and bumps
------------------

The lane grid has M1 and M2 rails along the rows and M5 and M6 straps over the
whole lane. Straps run over every SRAM to reach its supply pins. The lane's
supply pins are its M6 straps.

The top grid has M7 straps that land on the lanes' M6 pins and cover the top's
own logic, and M8 and M9 straps above them. VDD bumps stand at
(25 + 50i, 25 + 50j) um and VSS bumps at (50 + 50i, 50 + 50j) um from the die
origin, each a 16 um pad whose centre lies at least 8 um inside the die. The
points where M9 straps pass under a pad are its sources. A 300 x 660 um die
holds 6 x 13 = 78 VDD bumps and 5 x 13 = 65 VSS bumps (estimate).

A lane whose end lies beyond the last bump row or column of a rail draws its
end current one way, with several times the drop of an inner lane. So the lane
column is placed between rows and columns of both rails, as section 7.2 gives.

8.2 IR budget
-------------

Static drop is at most 3% of the supply per rail at 1.25 times each load.
Static drop is linear in current, so the limit is 3% / 1.25 = 2.4% at 1.0
times the load. At the typical corner's 0.70 V that is 16.8 mV. The drops of the
two levels add, so the budget is split as given in the table below.

====================================  =========  =======  ==========================================
Part                                  Share      0.70 V   Held by
====================================  =========  =======  ==========================================
inside the lane, from its M6 pins     1.4%       9.8 mV   lane sign-off configuration, tighter limit
bumps to the lane's M6 pins           1.0%       7.0 mV   top sign-off configuration, tighter limit
sum, for every lane and rail          2.4%       16.8 mV  the project's IR script
====================================  =========  =======  ==========================================

The lane gets the larger share because its current density is the highest in
the block. Its SRAMs alone draw 22.2 mW over about 0.025 mm2 (0.89 W/mm2),
against 0.51 W/mm2 over the whole die (estimate). The specification's locked
limits hold 2.4% at each level. Each level's sign-off configuration tightens
its own limit to its share, and the project's IR script checks the sum for each
lane copy and each rail under both loads.

8.3 IR loads
------------

The limit holds under two loads:

* Peak functional load. The workload bench run (random payload at full rate)
  gives the activity, and every SRAM draws its every-cycle figure: 1.2 mW per
  128x64, 1.5 mW per 64x256 and 3.0 mW per 2048x39. That is 22.2 mW of SRAM
  power per lane, 12.0 mW in the tail store and 100.8 mW in the block.
* Shift slot load. The gate-level shift simulation gives each instance's charge
  per shift edge. It is delivered within the instance's 2 ns slot, so its
  current is the charge over 2 ns. The SRAMs draw their idle 0.05 mW each, 0.9
  mW per lane and 0.2 mW in the tail store, because their enables are low in
  shift. The worst of the five slots is taken.

The IR maps of both loads at both levels are hand-off views.


9. Derived budgets
==================

9.1 Throughput
--------------

The line rate is 200 Gb/s / 8 / 1.1 GHz = 22.73 bytes a cycle. A lane needs
its issue cycles (section 2.3) and its stall cycles for each segment. A stall
fraction f counts stall cycles over all cycles, and a segment then takes
(issue cycles) / (1 - f) lane cycles. For segments of N bytes four lanes carry
4 x N / (lane cycles) bytes a cycle. The ingress carries N bytes in
ceil(N / 32) beats, which also bounds the block. The cases at f = 1/8 are given
in the table below.

===============  ====  ============  ==========  ==========  =============  =========
Segment (bytes)  L     Issue cycles  Lane        Four lanes  Ingress limit  Block
                                     cycles      (B/cycle)   (B/cycle)      (B/cycle)
===============  ====  ============  ==========  ==========  =============  =========
128              4, 8  17            19.43       26.35       32.00          26.35
129              4     17            19.43       26.56       25.80          25.80
132              4     18            20.57       25.67       26.40          25.67
132              8     17            19.43       27.18       26.40          26.40
136              4, 8  18            20.57       26.44       27.20          26.44
2,048            4, 8  257           293.71      27.89       32.00          27.89
===============  ====  ============  ==========  ==========  =============  =========

The least, 25.67 bytes a cycle for 132-byte segments at L = 4, is 12.9% above
the line rate. At f = 1/4, which a queue depth of 3 allows, 128-byte segments
take 17 / 0.75 = 22.67 cycles and four lanes carry 22.59 bytes a cycle, below
the line rate. So the depth is never 3 (section 10).

The bench's workload run prints two figures that sign-off reads.
``bytes_per_kcycle`` counts the bytes accepted at ``in_`` per 1,000 cycles, and
its locked goal is at least 22,728. ``conflict_stalls_per_kcycle`` counts the
stall cycles per 1,000 cycles in which a lane has a segment in issue, for the
worst lane, from the STALLS and ACTIVE counters. Its bound is 125, one cycle in
eight.

9.2 Lane area and outline
-------------------------

The lane's core area follows from its contents at 53% utilization, as given in
the table below.

==========================================  ===========  ==========
Content                                     Area (um2)   Basis
==========================================  ===========  ==========
macros, 16 x 361.2 + 2 x 1,556.1            8,890.6      kit LEF
standard cells after scan insertion         3,500        estimate
hold-buffer budget, 10% of the cells        350          estimate
taps, one every 25 um of each row           110          estimate
sum                                         12,850
core area, sum / 0.53                       24,250
==========================================  ===========  ==========

At 1.4 : 1 the core is sqrt(24,250 / 1.4) = 131.6 um high and 184.2 um wide.
The bank rows need at least 8 x 16.72 + 4 x 12 = 181.8 um, so they fit, with
pin channels of (184.2 - 133.8) / 4 = 12.6 um. The central band is
131.6 - 2 x 21.6 = 88.4 um high and holds the 46.8 um segment buffers. A core
margin of 1.08 um on each side gives an outline of about 186 x 134 um. The
standard-cell figure is replaced by the first synthesis count.

9.3 Die
-------

The column of four lanes with 10 um channels is 4 x 133.8 + 3 x 10 = 565 um
high. Its south edge lies at y = 50 um, on the first VSS row and above the
first VDD row at y = 25 um. Its north edge then lies at y = 615 um, below the
VDD row at y = 625 um and the VSS row at y = 650 um. The VSS pad at y = 650 um
must lie inside the die, so the die is about 660 um high. In x each lane of
186 um lies between x = 50 um and x = 250 um, with 14 um to spare. The west
band is then 50 to 64 um wide for the tail store and the dispatcher, and the
east band 50 to 64 um for the merger. The die is about 300 x 660 um, or
0.198 mm2 (estimate). The top's own standard cells are about 2,000 um2
(estimate, at the lane's mean cell area).

9.4 SRAM read budget
--------------------

A filter read at SS has 909 - 27 - 218 x 1.10 = 642 ps from the SRAM's
clock-to-output, with its 10% derate, to the capturing register's clock edge.
After the register's setup time of about 20 ps and the 5% derate on the
remaining path, about 600 ps remain (estimate). The read register takes the
word before any logic (section 6.3), so the bit select and AND have a full
cycle of their own.

9.5 Probes in flight
--------------------

A bank holds at most ``HPF_QDEPTH`` probes in its queue and three between its
queue and its hit buffer, because of the credit rule of section 2.6. The window
and hash registers hold 16 more. At a depth of 6 a lane holds at most
16 x (6 + 3) + 16 = 160 probes, so an 8-bit count per segment-table entry
never overflows.

Without conflicts a 32-byte segment issues in 5 cycles, and its last record
reaches the candidate FIFO 8 cycles after its last issue cycle. Its entry is
then held for about 13 cycles, and segments of 32 bytes start every 5 cycles,
so about 3 of the 8 entries are in use. The other entries absorb queue and
back-pressure waits.

9.6 False-positive rate
-----------------------

The hash-and-AND lookup never misses a programmed anchor, and passes some other
windows ("FPGA implementation of fast patterns search", section 2.1). In this
blocked filter the three bits lie in one 64-bit word chosen from 2,048.
With 4,096 distinct anchors a word holds j anchors with a Poisson probability of
mean 2, and a window hits a word of j anchors with probability
(1 - (1 - 1/64)^(3j))^3. The mean over j is about 1.7 x 10^-3 per window
(estimate, for a uniform hash). At the line rate of 22.73 windows a cycle that
gives about 0.04 false records a cycle, well within the merger's one record a
cycle.


10. Queue depth HPF_QDEPTH
==========================

``HPF_QDEPTH`` is the per-bank probe queue depth and moves the lane's size
most. It stands in ``hpf_pkg`` and is never overridden at instantiation. The
requirements allow 3 to 6 with 4 planned. This specification uses 4 to 6,
because depth 3 misses the line rate on 128-byte segments (section 9.1). The
depth is set once, at the first synthesis, to the value within 4 to 6 whose
lane cell count lies nearest 26,000. If even that count is far from 26,000, the
size estimate is corrected and the function stays as it is. The stall figure of
section 9.1 must hold at the chosen depth.


11. Lane latency and buffer residency
=====================================

Lane latency is counted from a window's issue cycle to its record on the lane's
``cand_valid``. It is a fixed 9 cycles without conflicts and with
``cand_ready`` high (section 2.3), against the limit of 12 cycles. The top adds
2 cycles to the block's ``cand_``, so a record leaves the block 11 cycles after
its window's issue. The figure ``lane_latency_cycles`` is measured through the
ports in an idle-block bench run. The top's and the fill path's fixed delays
of "Barramundi-HPF ports, registers and timing", section 6, and the window's
issue cycle within its segment are taken off. Its locked goal is at most 12.

The requirements count the latency from the lane's input port. No fixed count
can hold from there for every byte. A 2,048-byte segment is written at 32 bytes
a cycle and read at 8 bytes a cycle, so its last byte waits about 192 cycles
more than its first before issue, and a segment behind another waits for that
one's issue too. So the buffer residency is stated separately. Without stalls a
byte is issued at most 581 cycles after its beat is accepted at the lane, as
"Barramundi-HPF ports, registers and timing", section 6.1 gives. Each stall
cycle adds one cycle. The verifier's replay buffer is sized from both figures.

This reading of the latency requirement is an open question on the
requirements.


12. Hand-off views and sign-off
===============================

The Makefile builds the hand-off views of each level, given in the table below.

=========================  =========  ====================================================
View                       Levels     Content
=========================  =========  ====================================================
GDS                        lane, top  final layout
LEF                        lane       abstract for the top
Liberty                    lane       timing model at SS, TT and FF, each corner written
                                      alone and without the port driving cell
netlist                    lane, top  final Verilog
SPEF                       lane, top  extracted parasitics at each corner
SDC                        lane, top  constraints for func, shift and capture
chain descriptions         lane, top  order, length and polarity of every chain, and the
                                      lockup latches
IR maps                    lane, top  static drop under the peak functional load and the
                                      shift slot load
=========================  =========  ====================================================

The design is signed off when one rebuild from a clean checkout gives
SIGNOFF PASS at both levels and the project's own checks pass. Shift-mode hold
and both IR loads must meet their targets on the final routed databases. Until
then each miss stands in the pending list with its figure.


13. Verification
================

13.1 Reference model and testbench
----------------------------------

A reference model, written from this specification and "Barramundi-HPF ports,
registers and timing" before the RTL, computes the exact set of records for a
segment stream, a filter image and an anchor length. The self-checking
top-level testbench ``hpf_top_tb`` is written from the same documents,
independently of the RTL. It compares the records at ``cand_`` with the
expected set as a multiset, since their order is free, with the lane field left
out. The lanes are tested where they stand, all four copies, and the lane's
figures come from the top's runs. The runs are given in the table below.

.. list-table::
   :header-rows: 1
   :widths: 16 64 20

   * - Run
     - Traffic and checks
     - Figures
   * - ``workload``
     - Random 128-byte segments of random flows at full rate, random payload,
       4,096 programmed anchors. Gives the activity for power.
     - ``bytes_per_kcycle``, ``conflict_stalls_per_kcycle``
   * - ``lengths``
     - Segments of 128, 129, 132, 136 and 2,048 bytes at L = 4 and L = 8. Each
       must carry at least 22.73 bytes a cycle.
     -
   * - ``splice``
     - Back-to-back one-beat segments of one flow, and of two flows in the same
       tail-store pair. Sequence mismatches, ``in_fin`` and segments shorter
       than L.
     -
   * - ``segtable``
     - Back-to-back 32-byte and 128-byte segments of different flows with hits
       in their last bytes. Hits held in the hit buffers by ``cand_ready`` low
       while new segments issue. More than 32 segments shorter than L, then
       ordinary traffic.
     -
   * - ``backpressure``
     - Repeated-anchor payload with ``cand_ready`` low for long random spells.
       No record is lost or repeated.
     -
   * - ``filter``
     - A clear followed at once by writes to rows 0, 64 and 127 of several banks,
       then traffic that must hit them. Read-back, counter reads and writes that
       meet probes.
     -
   * - ``ahb``
     - Every register, every error response, and the timing of CTRL changes
       against segments in issue.
     -
   * - ``reset_core``
     - ``rst_n`` alone in mid-traffic and during commands, and an access at each
       port in the first cycle after the reset ends.
     -
   * - ``reset_ahb``
     - ``hresetn`` alone during commands and during a clear sweep, and a transfer
       in the first cycle after the release.
     -
   * - ``latency``
     - Single segments into an idle block. Checks issue-to-record latency and
       the residency bound.
     - ``lane_latency_cycles``

13.2 Coverage and mutants
-------------------------

All runs together reach 90% of the RTL's lines and 90% of its branches. The
runs catch mutants at the rates that sign-off requires, over all modules and in
control logic. A surviving mutant gets a better test, and the design is never
changed to remove one.

13.3 Gate-level simulation, equivalence and crossings
-----------------------------------------------------

Every run passes on the synthesized and the final netlist of each level, from
random and all-ones starts. The final netlist is proved equivalent to the
synthesized one and to the RTL, with scan held off in func. The crossings of
section 4.5 are checked in each mode.

13.4 The project's own checks
-----------------------------

The project's own checks cover what sign-off does not measure. They are given
in the table below. Each is seen to fail once on a bad input kept among the test
cases, and a check that cannot run fails.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Check
     - What it shows
   * - scan shift simulation
     - A flush through every chain of each routed netlist gives each chain's
       length and polarity. It asserts that no SRAM enable is active in shift,
       and gives each instance's charge per shift edge.
   * - chain balance
     - The eight chains of each level lie within 10% of each other.
   * - four-state reset simulation
     - In Icarus, from an all-unknown start, no control output of the top is
       unknown after reset.
   * - ring counter proof
     - From each of the 32 states, ``hpf_testclk``'s ring holds a rotation of
       11000 after one ``test_clk`` cycle.
   * - flat timing
     - Setup and hold across the lane boundary in every mode and corner, with
       both levels' final netlists and each lane copy's parasitics.
   * - IR sum
     - For each lane copy and rail, the lane's drop plus the top's drop at its
       pins is at most 2.4%, under both loads. It writes the IR maps.
   * - SLVT share, hold-buffer share
     - Section 6.4, at each level.
   * - SRAM clock advance
     - Every SRAM clock pin is at least 40 ps ahead of its driving registers at
       FF.
   * - floorplan and scan targets
     - Utilization, outline ratio, keep-outs, pin sides, macro orientation,
       chains and routing layers against sections 5 and 7.

13.5 Continuous integration
---------------------------

Every landing runs the sign-off lock, design and bench checks, with mutants
from the first landing whose testbench passes and coverage from RTL freeze on.
It also runs the lane's flow through global placement, which fails on an
unconstrained endpoint, a constraint that matches nothing, an illegal macro or
an unconnected supply. It runs the early sign-off check on every level and the
floorplan and scan target check. The full rebuild with sign-off at both levels
takes hours and runs outside continuous integration.

13.6 Checks that do not apply
-----------------------------

ASAP7 has no antenna rules, so the antenna check has nothing to judge. The
flow's own LVS target fails as installed and is not used. LVS is judged by
sign-off, which allows no class of error beyond a stock block's.
