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
block holds 76 SRAM macros and about 222,000 standard cells at synthesis
(section 1.1), and its scan chains shift on five staggered clocks.

What is seen at the ports and registers is stated in "Barramundi-HPF ports,
registers and timing", and this specification does not repeat it. The
hash-and-AND lookup and the masking of a window to a programmed length follow
"FPGA implementation of fast patterns search" (Machaczek, Russek, Jamro,
Wiatr), sections 2.1 and 2.2. The pipelined hash follows its section 3.

Every figure in this specification is a target of the requirements, a value
from the kit's views, the result of the arithmetic shown with it, a measured
figure with the run that gave it, or an estimate, which is marked. The
implementation runs lane-01 to lane-03 and top-01 to top-03 are recorded
under ``runs/``. Bench, coverage and mutant figures come from sign-off runs,
named by the commit that they ran on.


1. Levels and requirements
==========================

1.1 Levels
----------

The design has two levels, given in the table below. The lane is the hardened
partition. It is placed four times from one netlist, so a lane has no index of
its own. Cell counts are as synthesis reports them, with each macro and each
lane instance counted as one cell.

========  ============  ============================  =====================  ====================================
Level     Module        Instances                     Cells at synthesis     Macros
========  ============  ============================  =====================  ====================================
lane      ``hpf_lane``  ``u_lane0`` to ``u_lane3``    52,909 each            2 x fakeram7_64x256,
                                                                             16 x fakeram7_128x64
top       ``hpf_top``   1                             10,917                 4 x fakeram7_2048x39, 4 lanes
========  ============  ============================  =====================  ====================================

The lane's count is of the RTL of commit ``272a405`` (run lane-03) and the
top's of commit ``1695b32`` (run top-01). So the lane has 52,891 standard
cells, 9,206 of them flip-flops, and the top has 10,909 standard cells of its
own, 3,260 of them flip-flops. The block totals 4 x 52,891 + 10,909 = 222,473
standard cells at synthesis and 4 x 18 + 4 = 76 macros. Placed, the lane has
53,562 standard cells besides its taps (run lane-03) and the top 13,041 of its
own (run top-01).

The configuration stages of section 2.2 came after these runs. With them
``make synth-top`` gives 11,801 cells, 3,854 of them flip-flops, at commit
``e686295``. The four stages hold 4 x 148 = 592 flip-flops, and the command
engine's longer count two more. Synthesis would merge the four stages'
command registers, which take the same inputs, into one set, so they carry a
keep attribute. The read-back select of section 2.7 adds one flip-flop to
each stage, so the four stages hold 4 x 149 = 596 flip-flops. With it
``make synth-top`` gives 11,847 cells, 3,858 of them flip-flops, against
11,793 cells and 3,854 flip-flops on the RTL before it. The filter word's register,
loaded when a command is passed to the core side (section 4.4), adds 64
flip-flops: 12,080 cells, 3,922 of them flip-flops (run top-15).

The requirements estimated about 26,000 cells a lane, 15,000 at the top and
119,000 in the block. The lane's first synthesis at the planned queue depth
of 4 gave twice the lane's estimate (section 10). As section 10 provides, the
planned size is corrected to the measured one, and the function stays as it
is. The specification's limits give the lane 52,000 cells and the top 30,000,
twice the estimates. The sign-off size check allows 1.5 times these counts,
78,000 and 45,000 cells, so the lane's 55,344 cells (run lane-09, with the
four-entry hit buffers of section 2.6, which add 1,732 cells to the 53,612
of the RTL before them) and the top's 12,080 (run top-15) lie within it.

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
     - Lands every input in a port register before any other logic, and holds
       a two-entry skid buffer behind it. Drives a registered ``in_ready`` that
       leaves room for the beat in the port register and one more. The oldest
       beat, from the buffer or straight from the port register, stands at the
       head. A first beat leaves the head only when a lane is free and the tail
       store may read its flow's entry.
   * - ``hpf_tailstore``
     - Holds four ``hpf_sram_2048x39`` in two pairs. ``in_flow[0]`` selects the
       pair and ``in_flow[11:1]`` the row. An entry holds valid, length [2:0],
       expected sequence [15:0] and tail [55:0], 76 of the pair's 78 bits. The
       first beat at the head reads its entry in that cycle whether it is taken
       or not, which keeps the hold decision off the SRAM enables. The read
       data is registered, and the splice is decided two cycles after the read.
       The new entry is built in two more stages, and the write-back register
       presents it to the SRAM four cycles after the segment's last beat leaves
       the head. A first-beat read is held while the head's flow equals the
       flow of a beat in either of the two stages behind the head or of a last
       beat in the third. A write-back in its register holds a first-beat read
       of the same pair, and the write goes first. So at most four write-backs
       are outstanding. After each core reset a sweep writes all 2,048 rows
       invalid in both pairs at once, with ``in_ready`` low.
   * - ``hpf_dispatch``
     - Chooses the lane for a segment while its first beat stands at the head,
       round robin among the free lanes. A lane is free when its registered
       ``seg_ready`` is high and it holds no reservation. A reservation is set
       when a segment's first beat is taken and cleared two cycles after the
       segment's last beat has been on the lane's ``seg_`` port, when the
       registered ``seg_ready`` shows that beat. The lane keeps ``seg_ready``
       high to the segment's last beat, so the beats follow without a stall.
       The beat, its tail and the lane choice pass through stages matched to
       the tail store into the ``seg_`` port register, which drives one bus to
       all four lanes and one ``seg_valid`` to each.
   * - ``hpf_merge``
     - Takes records from the four lanes' ``cand_`` ports into a two-entry
       buffer per lane, whose ``cand_ready`` to the lane is a register. Picks
       one buffer a cycle by round robin into the next-record register, and
       writes the record's lane field [19:18] from the index of the granted
       lane. ``cand_ready`` lands in a register first, so ``cand_valid`` and
       ``cand_data`` come from a 2:1 multiplexer of the current and the next
       record, steered by the registered ``cand_ready``.
   * - ``hpf_ahb``
     - Is the 32-bit AHB-Lite slave, with the register map of "Barramundi-HPF
       ports, registers and timing", section 3. Its port registers have no
       reset and capture the bus in every cycle (section 4.4). Local registers
       answer with no wait state. A command write is checked in the first
       cycle of its data phase and then waits for the core side, with the
       timing of "Barramundi-HPF ports, registers and timing", section 3.1.
   * - ``hpf_cdc``
     - Carries commands from ``hclk`` to ``clk`` by a toggle handshake (section
       4.5). Its command engine on ``clk`` applies a CTRL command at once. It
       sends a filter command only when every lane is idle, a filter write or
       clear to all four lanes and a read to the lane named, and acknowledges
       the command when every lane is idle again (section 2.7). It sends each
       stage one bit of a one-hot decode of the lane read (``cfg_select``)
       and takes the read-back word as the OR of the four stages' words.
   * - ``hpf_cfgstage``
     - One per lane, ``u_cfgstage0`` to ``u_cfgstage3``, between the command
       engine and the lane's ``cfg_`` port, on the top's ``clk``. Registers
       the command (``cfg_valid``, ``cfg_op``, ``cfg_bank``, ``cfg_row``,
       ``cfg_wdata``, ``cfg_anchor_len``, ``cfg_enable``) on its way to the
       lane and ``cfg_busy`` and ``cfg_rdata`` on their way back, with no
       reset, like the lane's own input registers. It also registers its
       lane's bit of ``cfg_select`` and loads ``cfg_rdata`` with zero while
       that bit is low (section 2.7). It is placed beside its lane's
       ``cfg_`` pins (section 7.2).
   * - ``hpf_testclk``
     - Holds the ring counter on ``test_clk`` and the five shift-clock gates
       (section 4.2).

2.3 Lane pipeline
-----------------

Data flows west to east through the lane: segment input, segment buffers,
window issue, hash, crossbar, bank queues, banks, hit collection and candidate
output. Every lane input lands in a register before any other logic.
``hpf_segbuf`` writes one beat (32 bytes) a cycle into the buffer that is
filling, and reads the other buffer one 32-byte row at a time into its read
register. The buffers are filled, issued and read in strict alternation. Each
buffer has a fill descriptor with the flow, the sequence number of the
segment's first byte, the tail, the tail length, the length and the first 23
bytes of the segment.

``hpf_window`` forms one group a cycle. A group is 15 consecutive bytes of the
spliced stream and holds the eight windows that start in its first eight
bytes. The splice group comes from the descriptor's tail and first bytes.
Groups 0 and 1 also come from the descriptor's 23 bytes, so the splice cycle
and the first two groups need no read of the buffer RAM. By the time group 2
is formed, the buffer's first row has been read and stands in the window
unit's current-row register. Later groups come from the current row and, for
the last group of a row, from the next row in the buffer's read register.

An idle lane reaches a segment's splice cycle three cycles after its last beat
is accepted at ``seg_`` (D). In the first cycle the beat stands in the input
register and is written to the buffer. In the second the descriptor is valid
and the splice group is formed. In the third the splice group stands in the
window register. The next segment's splice group is formed in the cycle after
the previous segment's last group, when the next segment is buffered and a
segment-table entry is free. So segments in a busy lane follow each other
without an idle cycle.

The window and hash registers advance together, and only once the crossbar
has taken every window of the group in the hash register. So a stall holds
both. The
stages of one group are given in the table below. Cycle 0 is the issue cycle,
in which the group stands in the window register. ``cand_valid`` rises in
cycle 7, which is the latency LAT of "Barramundi-HPF ports, registers and
timing", section 6.1.

=====  ================  ====================================================  ======================
Cycle  Unit              Work                                                  Result held in
=====  ================  ====================================================  ======================
-1     ``hpf_window``    forms the group from the descriptor or the current    window register
                         row, marks the windows that lie inside tail plus
                         segment, and tags it with its segment-table entry
                         and group number
0      ``hpf_window``,   zeroes bytes L to 7 of each window, and computes      hash register
       ``hpf_hash``      CRC-32C of each masked window in XOR trees
1      ``hpf_xbar``,     accepts windows against the banks' free slots and     bank queue slots
       ``hpf_bankq``     writes them through 8-to-1 slot multiplexers
2      ``hpf_bankq``,    pops the queue head when the bank's hit credit        SRAM
       ``hpf_bank``      allows, and presents its word address to the SRAM
3      ``hpf_bank``      reads the filter word (218 ps clock-to-output)        word register, probe
                                                                               register
4      ``hpf_bank``      selects bits A, B and C (three 64:1) and ANDs them.   hit buffer
                         A hit enters the bank's ``hpf_hitbuf``, and a miss
                         retires its probe at the segment table
5      ``hpf_hitcol``    picks one of 16 hit buffers by round robin, when      collect register
                         the record credit allows
6      ``hpf_hitcol``    forms the record from the hit and its                 candidate FIFO
                         segment-table entry
7      port              record on ``cand_valid``
=====  ================  ====================================================  ======================

The splice cycle issues only the windows that start in the last L-1 tail
bytes. Each further cycle issues one group of eight windows at segment offsets
8c to 8c+7. So a segment of N bytes takes 1 + ceil((N - L + 1) / 8) issue
cycles without stalls, and one cycle when N is less than L. A segment's issue
reads the anchor length and the lookup enable once, at its start, and keeps
them to its end. A segment dropped because its issue starts with the enable
low ("Barramundi-HPF ports, registers and timing", section 6.1) takes no
segment-table entry, and its buffer is freed in the same cycle.

2.4 Segment table
-----------------

The segment table ``u_segtab`` in ``hpf_lane`` holds eight entries. The
lowest free entry is allocated at the clock edge at which a segment's splice
group enters the window register, and takes the segment's flow and the
sequence number of its first byte. Its flow and sequence registers load in
every cycle in which the segment's issue can start: a descriptor waits,
lookup is enabled, no segment is in issue and an entry is free. They load
whether or not the crossbar takes the group, and the last load is at the
allocation edge. So the entries' clock gates are enabled by registers alone
and not by the stall decision (section 2.5). An entry in use is never
loaded, because the loaded entry is the lowest free one. A free entry is read
by nothing: no window, probe, hit or record in flight names it, because an
entry is freed only when its count is zero (below).

Every window and probe carries its 3-bit entry index and its 12-bit offset
from the segment's first byte, which is negative for a window that starts in
the tail. So a buffer can refill while its segment's probes are still in
flight. A record takes its flow from the entry and its sequence number from
the entry's sequence number plus the offset. The record's spliced bit is the
offset's sign.

Each entry counts its outstanding probes in 8 bits. The count rises by the
group's valid windows while the group stands in the window register. It falls
by one for each probe that misses at the bit test and for each record written
to the candidate FIFO. These retirements are subtracted two cycles after they
occur. An entry is freed once its segment's last group has passed the window
register and its count is zero. A hit that waits in a hit buffer therefore
keeps its entry. ``tests/test_lane_index.py`` checks in every cycle of the
lane bench's runs that each index held by the segment in issue, the window
and hash registers, a bank queue slot, a bank's read and test stages, a hit
buffer entry, the collect stage or the table's retirement registers names an
entry in use, and that each entry in use holds the flow and sequence of its
allocation (section 13.4). A segment shorter than L has its splice group as
its only group. If that group holds no window, the segment frees its entry
right after its splice cycle. Issue waits while all eight entries are in use.
Such a wait is not a stall cycle.

2.5 Crossbar and bank queues
----------------------------

Each bank has a probe queue of ``HPF_QDEPTH`` entries (section 10). An entry
holds the entry index, the window's offset, the word and the three bit
positions, 40 bits in all. A queue takes up to ``HPF_QDEPTH`` writes and gives
one read a cycle.

``hpf_xbar`` accepts the windows of a group in order for each bank. A window's
rank is the number of earlier pending windows of the group to its bank. A
window is accepted when its rank plus one fits that bank's free slots at the
start of the cycle. Each queue keeps its count of valid slots and its free
slots in registers, the free slots as a thermometer of ``HPF_QDEPTH`` bits in
which bit k is set when k or more slots are free. At each clock edge they take
what the slot valid bits of the next cycle give, after the writes and the pop
of this cycle, so they equal the count of the valid bits in every cycle after
a reset. A slot freed by a pop is offered to the crossbar from the next cycle
on. Reset clears every slot's valid bit and sets every bit of the
thermometer. The windows that are not accepted retry in the next cycle,
which is a stall cycle, so a group with more than ``HPF_QDEPTH`` probes to one
bank still completes. The next group is issued only when the present one is
complete. Each queue slot takes its probe through an 8-to-1 multiplexer that
selects the window whose rank matches the slot.

The stall decision, that the group is complete, is made per bank and not
from the windows' acceptances. A window is pending to a bank when it is
valid, was not accepted in an earlier cycle of its group, and its bank field
names the bank. A bank's n pending windows take the ranks 0 to n-1, so all of
them are accepted exactly when n is at most ``HPF_QDEPTH`` and bits 1 to n of
the bank's free-slot thermometer are set. Each bank's eight pending bits pass
a sorting network of 19 comparators in six stages (Batcher's odd-even merge
sort), in which each comparator gives the OR and the AND of its two bits.
Its output is a thermometer of the pending count, which meets the free-slot
thermometer in two levels of logic. The 16 banks' results are ANDed. The
decision starts at the bank fields in the hash register, the accepted bits
and the free-slot registers, not at the ranks, and in one cycle enables the
window and hash registers and their clock gates. It equals the AND of the
eight acceptances in every cycle after a reset, for any free-slot value, at
each ``HPF_QDEPTH`` from 4 to 6 (``tests/formal/hpf_xbar_done.sby``, section
13.4). The ranks still steer the acceptances, the accepted bits and the slot
multiplexers. A full segment table and a full candidate FIFO reach the
decision as before: the first holds a segment's start before the window
register (section 2.4), and the second holds the banks' pops and so their
free slots (section 2.6).

A filter write from the AHB side and a probe read of the same bank in one
cycle: the write goes first and the probe reads one cycle later.

2.6 Hit collection and records
------------------------------

Each bank has a four-entry hit buffer (``hpf_hitbuf``). A bank pops its queue
only when its hit buffer has a free entry for the popped probe and for each of
the bank's reads still in flight. So every read that can hit has a place to
go, and no hit is lost while ``cand_ready`` is low. A hit holds its entry for
four cycles, from the pop through the read and the bit test to the cycle in
which ``hpf_hitcol`` takes it, so four entries let a bank pop in every cycle
while its probes hit.

``hpf_hitcol`` moves at most one hit a cycle from the 16 hit buffers, by round
robin, into its collect register. In the next cycle it forms the record from
the hit and its segment-table entry and writes it into a four-entry candidate
FIFO. The round robin chooses among the hit buffers whose head is valid. Each
hit buffer keeps its head's valid bit in a register, which takes at each edge
the valid bit of the entry at the read pointer of the next cycle, after this
cycle's push and pop. So it equals the head entry's valid bit in every cycle
after a reset, and the round robin starts from registers alone. The round
robin keeps the buffers above the one served last as a mask register. It finds
the lowest request above the mask and the lowest request of all side by side,
and takes the first when there is one. The chosen hit leaves its buffer only
when the FIFO has two free entries, one for the record in the collect stage
and one for the hit itself. The FIFO fills from entry 0 upwards, so this
credit is one register bit. It gates the result of the choice: only when it is
set does the chosen buffer pop, the collect stage's valid bit get set, the
collect register load and the round-robin pointer move. When it is clear,
nothing moves and the choice is made again in the next cycle. When the FIFO
stays full, the hit buffers fill, then the bank queues, and the crossbar holds
its group. So back-pressure on ``cand_ready`` reaches issue as stall cycles.
The lane writes zero into the record's lane field, which ``hpf_merge`` fills
in. The record format is given in "Barramundi-HPF ports, registers and
timing", section 2.5.

``cand_ready`` lands in a register before it is used. A record taken in one
cycle therefore leaves the FIFO in the next. ``cand_valid`` and ``cand_data``
come from a 2:1 multiplexer of the FIFO's first two entries, which shows the
second entry in the cycle after the first was taken. The multiplexer takes its
select from its own copies of the ``cand_ready`` register and of the register
of the shown record's valid bit, so that the select's net reaches only the 65
output multiplexers and none of the FIFO's shift multiplexers.

2.7 Filter commands
-------------------

``hpf_lanecfg`` carries out each lane's commands from ``cfg_``: a filter write
of one word, a read-back, a counter read and a clear. Its inputs land in
registers first. The strobe, operation and bank land in one register set for
the command state and in one copy for each pair of banks, which share a pin
channel. Each pair decodes its own SRAM write and read enables from its copy,
beside its SRAMs, so that no decoded enable is broadcast across the lane. The
copies are kept apart in synthesis. A clear writes every bank. A copy of the
lane's reset register with only these enables as loads stops a command while
the lane is in reset (section 4.4). Each pair also takes the row and write
data from the sweep while it runs or while a clear stands in its copy, by its
own select beside its SRAMs. The select leaves out the reset, as the data
matter only in a cycle in which a bank writes or reads. A filter write or read
takes its bank's SRAM for one cycle, in the cycle after ``cfg_valid``, and
that bank's probe waits. The clear sweep writes zero to all 16 banks at once,
one row a cycle, in 128 cycles, and stops every bank's probe reads. Probes
wait in their queues, and a group that meets a full queue waits at the
crossbar, so the lane counts stall cycles. The lane's busy times and its
counters are given in "Barramundi-HPF ports, registers and timing", sections
3.2 and 5.

On the AHB side a filter write goes to all four lanes' copies. The command
engine of ``hpf_cdc`` starts a filter write, read-back or counter read only
when every lane is idle. Its strobe and fields reach each lane through that
lane's ``hpf_cfgstage`` one cycle later, and the lane's ``cfg_busy`` and
``cfg_rdata`` come back through the same stage one cycle later. So
``cfg_busy`` reaches the engine three cycles after the strobe, and the engine
registers it once more before use. The engine therefore counts the lanes as
busy in the strobe's cycle and the three cycles after it as well. The engine
acknowledges a command when every lane is idle again, so a clear is
acknowledged only when the sweep has ended in all four lanes. A read-back or
counter read takes the lane's word from the stage in the cycle of the
acknowledge. The word stands in the stage from the cycle after the lane's
``cfg_busy`` falls and is held until the next read. Each lane's busy state is
in the core domain and ``hresetn`` does not reset it. So after an AHB reset
during a sweep, the next filter command still waits until all four lanes are
idle, and a sweep begun before the reset cannot erase a later write. A strobe
already in a stage when ``hresetn`` acts is carried out, and the engine's
count of the cycles after a strobe has no reset, so the next filter command
waits for it too. The outcomes are given in "Barramundi-HPF ports, registers
and timing", sections 3.3 and 4.1.

The engine does not choose among the four stages' words. Each stage
registers its lane's bit of ``cfg_select``, the one-hot decode of the lane
named by the last filter command, and loads its ``cfg_rdata`` with zero
unless that bit is set. The engine takes the OR of the four words. The lane
named is loaded only when a command is issued and holds until the next
issue. The stages gate their words with it from the third cycle after the
issue, and the engine takes a word in the fifth cycle after the issue at the
earliest, since it counts the strobe's cycle and the three after it as busy.
So the engine takes the same word as with a choice by the lane named, for
every command and after every reset: a write or clear loads no read data,
and a reset of the engine returns it to idle, from which only a new issue
leads to a read. Before this change the lane select ran from the engine to
a four-way multiplexer beside the stages and back in one cycle, across the
die twice, and the read-back missed setup at SS by -721.0 ps on
``core_rdata[49]``, with about 60 bits of ``core_rdata`` worse than
-500 ps, in the global route of run top-08. Now the select has a cycle of
its own from the engine to the stages, and the word a cycle of its own from
the stages to the engine, as the command has on its way out.

The command engine's latency is counted in ``clk`` cycles from the cycle in
which it sees a new request to the cycle in which it toggles the
acknowledge, with every lane idle and each lane busy for the times of
"Barramundi-HPF ports, registers and timing", section 5. The latencies are
given in the table below. The stages add two cycles to every filter command.
A CTRL command is acknowledged in the cycle of its request, as before, and
its anchor length and enable reach the lanes' input registers two cycles
after the acknowledge instead of one.

==================  ======================  ======================
Command             Without the stages      With the stages
==================  ======================  ======================
CTRL                0                       0
FILTER_WRITE        5                       7
FILTER_READ         7                       9
CLEAR               132                     134
COUNTER_READ        5                       7
==================  ======================  ======================

The stages were added because the configuration broadcast from one register
set in ``hpf_cdc`` to the four lanes failed setup at SS by up to -628.9 ps
(``u_lane3/cfg_bank[0]``), and the read-back from the lanes towards
``ahb_hrdata`` by -337.0 ps, in the global route of run top-06 ("top-06,
balanced clock tree, lane views with propagated clocks, routing", section 4).
Each path crossed the 733 um die within one 909 ps cycle. The AHB side sees
the two cycles only as longer wait states of a command write, which
"Barramundi-HPF ports, registers and timing", section 3.1, allows: the data
phase of a command is held until the command has been carried out. Local
registers still answer with no wait state, and RDATA_LO and RDATA_HI still
take the read word when the command ends with OKAY.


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
whose test enable is ``scan_en``. In the lane they gate the fill descriptors
and read registers of the segment buffers, the current row and the window
register, the hash register, every bank-queue slot, each bank's word and probe
registers, every hit-buffer entry, the collect register, every candidate-FIFO
entry and every segment-table entry, 166 gates in all. Synthesis adds gates of
its own for groups of four or more flip-flops with a common enable, and the
scan swap ties their test enable to ``scan_en``. It added 6 in the lane (run
lane-03) and 16 in the top (the top's synthesis of commit ``1695b32``, runs
top-01 to top-03).

4.4 Resets
----------

``rst_n`` resets the ``clk`` domain and ``hresetn`` the ``hclk`` domain. Both
are asynchronous inputs. Each passes through a two-flop ``hpf_sync`` into a
synchronous reset, and every register has a synchronous reset or none, because
the kit's scan flops have no asynchronous reset. In test mode the reset is
taken from the port, without the synchronizer. Each lane's ``rst_n`` is a
register on the lane's own clock, fed from the top's core reset, and the lane
registers it once more before use. A second copy of that register, with only
the filter command's enables as loads, stops a command while the lane is in
reset (section 2.7). The two copies are kept apart in synthesis. The shortest
reset that is taken is given in "Barramundi-HPF ports, registers and timing",
section 4.1.

What a reset of one domain alone does is stated in "Barramundi-HPF ports,
registers and timing", section 4.1. Both sides of the command handshake are
reset by the OR of both resets, each passed into the other domain through its
own ``hpf_sync``. The core reset is held in a ``clk`` register until the AHB
side's reset has come back through its synchronizer, so even a core reset of
one cycle reaches the AHB side. The request toggle is reset from a register
of the AHB side's reset, so the core side sees its reset at least one cycle
before it can see the toggle fall. The acknowledge toggle is reset only
through the AHB side, which has then reset the request too, so that no reset
repeats a finished command ("Barramundi-HPF ports, registers and timing",
section 4.1). The command engine is held in reset by ``rst_n``, by the held
core reset and by the AHB reset from its synchronizer, so after a core reset
it leaves reset only once both toggles have been reset, and a command that
the slave ended with ERROR is not issued after the reset. The command fields
and the filter word are registers without reset on the AHB side, loaded when
the command is passed to the core side, so ``hresetn`` does not change a
command that the engine has still to take. After any reset the AHB side
starts a new command only once the request equals the synchronized
acknowledge. A command that needs the core
side while it is in reset ends with an AHB ERROR response. ``in_ready`` stays
low during a core reset and the tail-store sweep after it.

The first AHB transfer after ``hresetn`` is kept. The slave's port registers
have no reset and capture the bus in every cycle, so they hold a transfer whose
address phase falls in the first cycle after the release, while the
synchronized reset is still active. The data phase is held with
``ahb_hreadyout`` low until the internal reset ends, and the transfer is then
carried out. In reset the held state is left as soon as the registered
``ahb_hready`` is high, because a real held transfer keeps ``ahb_hready`` low
through its own wait state. A held state left from power-up is cleared the
same way, which is why the bus must hold ``ahb_hready`` high during
``hresetn``.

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
core busy, for STATUS.BUSY                      ``clk``      ``hclk``     two-flop ``hpf_sync``
core reset, for the handshake and CORE_RESET    ``clk``      ``hclk``     two-flop ``hpf_sync``
AHB reset, for the handshake                    ``hclk``     ``clk``      two-flop ``hpf_sync``
``rst_n``                                       port         ``clk``      reset synchronizer
``hresetn``                                     port         ``hclk``     reset synchronizer
``test_mode``                                   port         all          static in each mode
==============================================  ===========  ===========  =====================================

Every crossing path and both reset ports are bounded to 909 ps, one ``clk``
period, with no hold check. The qualifying toggle needs at least two
destination cycles, so held data settles before it is used.

4.6 Clock trees
---------------

The lane's tree is the tree builder's own, with the lane's insertion delay
counted through its clock gates. It balances the gated registers with the
others: register latency about 381 ps at SS (run lane-04).

At the top the clock passes a mux per lane, a mux for the top's ``clk``
registers and one for its ``hclk`` registers, and 16 clock gates. The tree
builder balances each net's tree but not the trees below one another once it
is told to leave out the lanes' insertion delay, which it had overcounted
(265 delay buffers, run top-05). The top's registers then spread from 301 to
861 ps at SS. The clock stage therefore balances the built tree with delay
chains (``flow/common/clock_balance.tcl``). It walks each root port through
buffers, gates and muxes, and gives each cell of the tree the latest sink
latency below it. A lane counts with its inner latency, the mean of the
clock-tree paths of its SS view, and an SRAM counts with a lead of 140 ps at
SS, so that it is balanced when it comes 140 ps before the latest register
(the 40 ps advance of section 6.3 at FF, from the earliest driving register,
with margin). A chain of BUFx2 on a cell's clock
input brings the latest sink below it up to the latest sink of the root;
registers that share a net with a later branch get a chain of their own. The
chains are BUFx2 alone, since the HB4xp67 delay cell falls about 18 ps slower
than it rises and moved the lanes' falling edges, on which their lockup
latches open.

In run top-06 the ``clk`` sinks read 825 to 873 ps at SS after balancing (484
to 575 ps at FF, offsets counted), and the ``hclk`` sinks 295 to 316 ps; the
four tail-store SRAMs came 52.7 to 66.2 ps ahead of their registers at FF. On
the global route's parasitics the sinks spread again; a second balance
there is written (``clock_balance_at_global_route``) but off, since the
repair after it stopped with EST-0104 (run top-06). The
tree is long: the clock port feeds the lanes' muxes across the 733 um die,
and the two largest gated groups (308 registers each) sit 230 ps below their
gates. The 5% clock derates then take about 10% of the latency from every
port path (section 6.2 counts from the registers' mean arrival), which is the
main cause of the top's failing input paths after the tree.

The setup repair after the tree may not clone gates at the top. In run
top-07 copies of the core clock mux, lane 3's clock mux and a clock gate
were found after the balance, and the sinks behind them came up to 176 ps
early (694.6 ps against a mean of 870.1 ps at SS). Run top-08 showed where
the copies come from: the tree builder itself moves and copies clock
gaters, and the copies are in the tree's database before any repair
(``clone_1_u_clkmux_core.u_mux``, ``clone_1_u_clkmux_ahb.u_mux``,
``clone_1_u_clkmux_lane3.u_mux`` and one clock gate). The tree builder has no
option that turns this off. The functional balance walks the copies as it
walks the originals (clk sinks 712.7 to 762.8 ps at SS in run top-08). In
shift mode the copies and the originals take ``shift_clk4`` on their test
inputs, and the clock stage balances those inputs with delay chains
(``clock_balance_test_gates``): on run top-08's clock database this brought
the four muxes' latest registers from 352.4 to 634.3 ps to 631.2 to 642.5 ps
at SS, and shift hold on ``shift_clk4`` from -312.7 to -126.2 ps.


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
out of the chains. Scan ports stand in the RTL of both levels. In the lane's
RTL the lockup latches' inputs are tied low and insertion rewires them. In the
top's RTL the joins between levels are written out: ``scan_in`` to lane 0,
each lane's ``scan_out`` to the next lane's ``scan_in``, and lane 3's
``scan_out`` to ``scan_out``. Insertion puts the top's own segment between
lane 3 and ``scan_out`` and leaves the joins as they are, so that the
equivalence check finds the same lane pins in the RTL and in the netlist
(run top-07 had the lane inputs tied in the RTL and failed it). The last
flop of each top segment is a ``clk`` register, so that ``scan_out``, timed
on ``clk`` in func, starts no crossing from ``hclk`` (run top-07 ended chain 5
on an ``hclk`` register). The stitch stops when a join is not as the RTL
gives it; on run top-08's placed database with lane 1's ``scan_in[0]`` moved
to lane 0's ``scan_out[1]`` it stopped with "u_lane1/scan_in[0] is driven
from 'u_lane0/scan_out[1]', not from u_lane0/scan_out[0]".

As built, the scan stage swaps every flop for its SDFH twin and ties the test
enable of every clock gate that synthesis inferred to ``scan_en``. It swapped
all 9,206 flops of the lane (run lane-03) and 3,248 flops of the top, leaving
out the five ring-counter flops and the first stages of the seven
synchronizers (run top-01). The stitch stage (``flow/scan/stitch.tcl``)
then orders the scan flops along bands of the placed core, cuts the order
into eight equal pieces and gives each piece, in the direction of least wire,
to the chain whose ports or lane pins lie nearest. The lane's bands are
6.7 um columns; its chains hold 1,150 and 1,151 flops and end in their lockup
latches (run lane-04). The top's bands are 10 um rows walked from the north
edge down; each top chain runs through lane 0 to lane 3 and then a top
segment of 405 or 406 flops, 5,006 to 5,010 elements in all, a spread of
0.08% (run top-05). The configuration stages (section 2.2) are on the
top's ``clk`` and shift in its phase-4 segments. The four lane reset
registers of the top run on their lanes' clocks, which shift on phases 0 to
3, and are left out of the top's phase-4 segments: in a first stitch the
gate-level flush found each one losing a shift cycle. The chain descriptions are ``build/LEVEL/scan_chains.txt``,
one line a chain with its length and polarity and one line a flop, and the
gate-level flush (``make flush-lane``, ``make flush-top``) checks every chain's
length and polarity against them.

The modes and their port values are given in "Barramundi-HPF ports, registers
and timing", section 4.2. Capture is a slow stuck-at capture, one pulse of each
phase clock with ``scan_en`` low. The 2 ns stagger puts large intentional skew
on every phase crossing. The flow repairs hold in the functional
constraints, whose hold checks on the scan paths are the same-edge checks of
shift mode; shift-mode hold at FF on the routed databases is a closure
target of its own (run top-08 missed it by 224.7 ps at the top).

5.1 Tester sequence
-------------------

The tester drives ``test_mode``, ``scan_en`` and ``test_clk`` in the order of
this section. The cycle counts follow from ``hpf_testclk``, ``hpf_clkmux``
and the reset selection of ``hpf_top``; the timing windows follow from the
shift and capture constraints (section 6.2). In this section an edge is a
rising edge of ``test_clk``, 2 ns after the one before while ``test_clk``
runs. Edge 0 is the first edge with ``test_mode`` at 1, and a shift period is
the five edges from one rise of ``shift_clk0`` to the next, 10 ns. The steps
are given in the table below. Steps 5 to 8 repeat for every pattern.

.. list-table::
   :header-rows: 1
   :widths: 20 12 12 32 24

   * - Step
     - ``test_mode``
     - ``scan_en``
     - ``test_clk``
     - Length
   * - 1 ring load
     - 0
     - set to 1
     - running
     - at least one edge
   * - 2 entry
     - 0 to 1
     - 1
     - low when ``test_mode`` changes
     - one change
   * - 3 start
     - 1
     - 1
     - running
     - edges 0 to 9, two shift periods
   * - 4 load
     - 1
     - 1
     - running
     - one shift period a flop of the longest chain: 5,084 (run top-08)
   * - 5 to capture
     - 1
     - 1 to 0
     - held low from the fall after the last load period's rise of
       ``shift_clk4``; the functional inputs, ``rst_n`` and ``hresetn``
       change 4 to 5 ns after that rise's mean arrival at the registers
     - until ``scan_en`` has settled, and at least until 12 ns after that
       rise
   * - 6 capture
     - 1
     - 0
     - running
     - one shift period, five edges
   * - 7 to shift
     - 1
     - 0 to 1
     - held low after the capture's rise of ``shift_clk4``
     - until ``scan_en`` has settled
   * - 8 unload and next load
     - 1
     - 1
     - running
     - as step 4
   * - 9 exit
     - 1 to 0
     - 1, then 0
     - held low
     - as given below

The gate-level flush (section 13.4) drives steps 1 to 4 with its own timing.
The top bench's ``scan`` and ``phase`` runs (section 13.1) load the ring and
raise ``test_mode`` as in steps 1 and 2, but with ``scan_en`` at 0, and then
run the design on the phases with ``scan_en`` at 0. They change
``rst_n``, ``hresetn`` and every functional input only as in step 5,
4.5 ns after a rise of ``shift_clk4``, with ``test_clk`` held low from the
fall after that rise until 12 ns after it; the RTL has no clock tree, so
the edge at the port is the arrival. Once its traffic starts, the ``scan`` run
holds ``test_clk`` in this way in every shift period, which then lasts
20 ns. No
bench or run yet applies a load, a capture and an unload in sequence.

Divider start state and phase order
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``test_clk`` is held low in function mode, so the ring keeps its power-up
state until the tester's first edge. In step 1 every edge with ``test_mode``
at 0 loads the ring with 11000 (bit 4 first), and the five phase gates hold
every shift clock low. From that state the phases follow the edges as given
in the table below. The ring repeats every five edges.

==================  ==========  ============  ==========================
Edge                Ring after  Phases high   Phase changes
==================  ==========  ============  ==========================
each edge, step 1   11000       none          none
rise of test_mode   11000       3, 4          3 and 4 rise (step 2)
5c                  10001       0, 4          0 rises, 3 falls
5c + 1              00011       0, 1          1 rises, 4 falls
5c + 2              00110       1, 2          2 rises, 0 falls
5c + 3              01100       2, 3          3 rises, 1 falls
5c + 4              11000       3, 4          4 rises, 2 falls
==================  ==========  ============  ==========================

So phase k rises at edge 5c + k and falls at edge 5c + k + 2: lanes 0 to 3
are clocked 0, 2, 4 and 6 ns into each shift period, and the top's registers
of both domains 8 ns into it. Edge 0 is edge 1 of the constraints, whose
generated clocks count ``test_clk``'s rising and falling edges from 1 (edges
1 + 2k, 5 + 2k and 11 + 2k for phase k). A ring that was not loaded in step 1
may hold any rotation of 11000, or is loaded at edge 0 if it holds none, so
the tester would not know which edge is a rise of ``shift_clk0``; step 1 is
therefore required.

Entry
~~~~~

``scan_en`` is set to 1 before ``test_mode`` rises. ``test_mode`` rises while
``test_clk`` is low and is steady at edge 0; both benches change it at a
falling edge of ``test_clk``, 1 ns before the next edge. Case analysis holds
``test_mode`` in every mode, so no run times the change. At the rise:

* ``shift_clk3`` and ``shift_clk4`` go high at once, since the ring holds
  11000, and the other phases stay low.
* The six clock muxes switch from ``clk`` and ``hclk`` to their phases. The
  mux has no glitch protection, so the registers of lane 3 and the top's
  registers of both domains may take one rising clock edge; lanes 0 to 2 take
  none, since their phases are low. With ``scan_en`` at 1 that edge is one
  shift, no SRAM is enabled (section 3), and the load overwrites what it
  shifted.
* The core reset and the AHB reset are taken from ``rst_n`` and ``hresetn``
  instead of their synchronizers (below).

``clk`` and ``hclk`` reach no register while ``test_mode`` is 1, so their
level is free from here to step 9. Edges 0 to 9 are the ten ``test_clk``
cycles that section 4.2 asks before the first shift; the chains shift in
them, and the load pushes out what they shift.

Shift
~~~~~

In each shift period lane 0's chains shift at edge 5c, lane 1's at 5c + 1,
lane 2's at 5c + 2, lane 3's at 5c + 3 and the top's segments at 5c + 4. A
lane chain's lockup latch is closed while its phase is high, from edge
5c + k to 5c + k + 2, so the next lane or the top's segment, which shifts one
edge later, takes the value that the chain's last flop held before its own
shift. ``scan_in[i]`` is taken at each rise of ``shift_clk0``, and
``scan_out[i]`` changes after each rise of ``shift_clk4``. So a bit driven on
``scan_in[i]`` before the rise of ``shift_clk0`` in period c leaves on
``scan_out[i]`` after the rise of ``shift_clk4`` in period c + L - 1, where L
is the chain's length.

The tester changes ``scan_in`` within 1 ns after a rise of ``shift_clk0``, for
the next rise, and strobes ``scan_out`` within the 1 ns before a rise of
``shift_clk4``, where it shows the bit that the previous rise shifted out.
Both windows count from the phase's mean arrival at the registers (section
6.2), which follows the edge at the ``test_clk`` port by the clock tree's
latency ("Barramundi-HPF integration datasheet", section 3.4). A load of the
eight chains takes as many shift periods as the longest chain: 5,084 in run
top-08, 50.84 us. The first bits that a shorter chain takes are padding.

Capture
~~~~~~~

``scan_en`` changes only while ``test_clk`` is held. After the last load
period's edge 5c + 4 and the falling edge of ``test_clk`` after it, the tester
holds ``test_clk`` low, sets ``scan_en`` to 0, and lets ``test_clk`` run again
once ``scan_en`` has settled at every scan flop, clock gate and SRAM wrapper.
While ``test_clk`` is held, the ring and every phase hold, with
``shift_clk3`` and ``shift_clk4`` high, so no register is clocked, and a
clock gate takes the new test enable only when its clock is low. Case
analysis holds ``scan_en`` in every mode, so no run times its change, and
the time that it needs to settle is not measured yet. A change while
``test_clk`` runs, in the 2 ns between a rise of ``shift_clk4`` and the next
rise of ``shift_clk0``, is not timed and is not part of this sequence.

The next five edges, 5c to 5c + 4, are the capture period, one pulse of
each phase: lanes 0 to 3 capture at edges 5c to 5c + 3, and the top's
registers of both domains at edge 5c + 4. Then the tester holds ``test_clk`` low
again, sets ``scan_en`` to 1 and lets ``test_clk`` run once it has settled.
The next edge is a rise of ``shift_clk0`` and starts the unload, which is the
next pattern's load.

The phase order fixes what each capture sees:

* A path from a lane to the top (``seg_ready``, ``cand_``, ``cfg_busy``,
  ``cfg_rdata``) is launched at the lane's capture edge and taken at edge
  5c + 4 of the same period, 8 - 2k ns later for lane k. The top captures the
  values that the lanes' captures gave.
* A path from the top to a lane is taken at the lane's capture edge from the
  state that the load left in the top.
* With ``scan_en`` at 0 the SRAM enables follow their registers, so a
  capture may read or write an SRAM. The filters and the tail store hold
  unknown contents after test.

The tester sets the functional inputs, ``rst_n`` and ``hresetn`` for a
capture while ``test_clk`` is held in step 5. It holds ``test_clk`` low
from the fall after the last load period's rise of ``shift_clk4`` until at
least 12 ns after that rise at the port, and changes these inputs 4 to 5 ns
after that rise's mean arrival at the registers, in the frame of the
``scan_in`` window. Their input delays on ``shift_clk4`` in shift and
capture mode are therefore 4,000 ps least and 5,000 ps most. The capture's
rise of ``shift_clk0`` comes 12 ns or more after the rise of
``shift_clk4``, not 2 ns, and each later phase 2 ns after the one before.
The hold serves ``rst_n`` into the top's lane reset registers, which the
constraints time with one shift period more for setup (a multicycle path of
2 from ``rst_n`` to phases 0 to 3, hold at the first edge). Phase k's
capture edge then comes at least 12 + 2k - 5 = 7 + 2k ns after the latest
change, and its hold edge, the previous rise of phase k, 6 ns (phase 3) to
12 ns (phase 0) before the earliest. Lane 0's register is clocked with
lane 0's inner registers, 706.8 ps after phase 0's edge at SS, while the
input delay counts from the top's phase-4 registers, 1,161.7 ps after
theirs (run top-12, global route). Timed in one shift period, phase 0
would rise 2 ns after ``shift_clk4``, and the path from the port would have
2,000 - 5,000 - 455 - 300 = -3,755 ps before the register's setup time and
the 642 ps that the input buffer, the reset selection and the core reset's
buffers take (run top-12). Every output comes from registers on ``shift_clk4``
(the top's ``clk`` and ``hclk`` registers), and ``ahb_hreadyout`` and
``ahb_hresp`` also follow the AHB reset through logic in ``hpf_ahb``, which in
test mode is ``hresetn`` itself. So the outputs show the state that the load
left, with ``hresetn`` as set for the capture, from step 5 to the capture's
rise of ``shift_clk4``; the tester strobes them within the 1 ns before that
rise.

Resets in test mode
~~~~~~~~~~~~~~~~~~~

While ``test_mode`` is 1 the core reset ``core_rst_n`` is ``rst_n`` and the
AHB reset ``ahb_rst_n`` is ``hresetn``, each straight from its port, without
its two-flop ``hpf_sync``. Every register's reset is synchronous, and a scan
flop with ``scan_en`` at 1 takes its scan input, so a reset acts only at an
edge of its registers' phase with ``scan_en`` at 0: in the capture period,
or at every edge while ``scan_en`` stays 0. What each reset reaches in test
mode is given in the table below.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Part
     - ``rst_n``
     - ``hresetn``
   * - Registers that the port reaches at their next capture edge
     - the top's ``clk`` registers on ``shift_clk4``: ingress, tail store
       (the sweep starts), dispatcher, merger, the command engine of
       ``hpf_cdc`` (its reset is ``~rst_n``, the held core reset or the AHB
       reset from the core side's synchronizer), the register that holds
       the core reset for the
       AHB side, and the lane reset registers ``lane0_rst_n`` to
       ``lane3_rst_n`` of the top on phases 0 to 3
     - ``hpf_ahb`` (its port registers have no reset) and the AHB side of
       ``hpf_cdc`` on ``shift_clk4``, including the register of the AHB reset
       for the core side
   * - Registers behind a further register
     - each lane's own reset register takes the top's lane reset register at
       the lane's capture edge, and the lane's logic takes the lane's
       register at the next. So a lane's logic is reset in a capture only by
       the value that the load put in the lane's reset register, a flop of
       the lane's chains
     - the request toggle of ``hpf_cdc``, reset from the AHB reset
       register; the core side of ``hpf_cdc``, through that register and a
       two-flop ``hpf_sync`` on ``shift_clk4``
   * - Crossing synchronizers
     - the core reset reaches the AHB side through the register above and a
       two-flop ``hpf_sync`` on ``shift_clk4``; these stay in test mode
     - as in the row above; these stay in test mode

The four lane reset registers of the top are left out of every chain (section
5). The scan swap ties each one's scan input to its own inverted output (QN),
and its scan enable is ``scan_en`` (``flow/scan/swap.tcl``; the routed
netlist of run top-08). So with ``scan_en`` at 1 each toggles at every rise
of its phase, and at a capture edge it takes ``rst_n``. The value that a
lane's own reset register takes at a capture edge is therefore the level of
``rst_n`` at the previous capture edge of that phase, inverted once for every
rise of the phase with ``scan_en`` at 1 since then, a rise at the entry
included. Before the first capture edge of its phase the tester does not
know it.

Exit
~~~~

The tester leaves test mode as follows.

#. With ``scan_en`` at 1, ``rst_n`` and ``hresetn`` low and ``test_clk`` held
   low after a rise of ``shift_clk4``, ``test_mode`` falls. The clock muxes
   return to ``clk`` and ``hclk``, and any register may take one rising edge,
   which is a shift with no SRAM enabled. The ring keeps its state, and the
   phase gates hold every shift clock low.
#. The reset selection returns to the synchronizers. Their second stages are
   scan flops, so they hold the bits last shifted into them, and while
   ``scan_en`` is 1 they take scan data, not their first stages.
#. ``scan_en`` falls. ``rst_n`` and ``hresetn`` stay low for at least three
   cycles of their clocks after it ("Barramundi-HPF ports, registers and
   timing", section 4.1), with ``clk`` and ``hclk`` running, so that each
   synchronizer carries the reset to its registers and the lanes.
#. The resets are released. The block starts as after any reset:
   ``in_ready`` stays low for the tail-store sweep. The filters hold unknown
   contents, so software clears them (FCMD CLEAR) before lookup is enabled.
   ``test_clk`` stays low; the next edge with ``test_mode`` at 0 would load
   the ring with 11000.


6. Timing
=========

6.1 Corners, derates and uncertainty
------------------------------------

Setup is met at SS (0.63 V, 100 C). Hold is met at SS and at FF (0.77 V, 0 C).
Both hold in func, shift and capture. The typical corner (0.70 V, 25 C) serves
for power and IR drop. Derates are 5% early and late on cells and nets, and 10%
on the SRAMs, which have only a typical view. Uncertainty is given in section
4.1. Port drivers are BUFx4 of the primary threshold flavour (LVT) and port
loads are 5 fF. In function mode every minimum input and output delay is
0; the test modes' delays are given in section 6.2.

6.2 Port budgets
----------------

The top's budgets are given in "Barramundi-HPF ports, registers and timing",
section 1. Budgets are measured from the mean clock arrival at the registers.
Each budget leaves a margin inside the top for the port buffer, the route and
the register. The ingress keeps 909 - 590 - 27 = 292 ps, the candidate stream
909 - 410 - 27 = 472 ps and the AHB-Lite slave 1,818 - 727 - 55 = 1,036 ps.
In function mode ``scan_in`` arrives by 545 ps, which leaves 173 ps of route
ahead of lane 0's own ``scan_in`` budget of 718 ps. Setup to the SI pins is
false in function mode (section 6.5), so these budgets bound hold and the
constraint checks only.

In shift and capture the budgets are the tester's windows of section 5.1,
each counted from its phase's mean arrival at the registers. ``scan_in`` has
1,000 ps of input delay on ``shift_clk0``, 0 ps least. ``scan_out`` and the
other outputs have 1,000 ps of output delay on ``shift_clk4``, 0 ps least.
The functional inputs, ``rst_n`` and ``hresetn`` have 4,000 ps least and
5,000 ps most of input delay on ``shift_clk4``, which leaves
10,000 - 5,000 - 300 = 4,700 ps to the next rise of ``shift_clk4``.
``rst_n`` also feeds the lanes' reset registers, which take it at the
capture's rise of their phase, at least 7 + 2k ns after the latest change
(section 5.1, "Capture"; the multicycle path of section 6.5).

The lane's budgets are the project's, derived from the top, and are given in
the table below. Every lane port faces a register on both sides. The top gets
60% of the ``clk`` period (545 ps) for its clock-to-output or setup time and up
to about 520 um of buffered route to lane 3. The lane keeps
909 - 545 - 27 = 336 ps for its own pin-to-register or register-to-pin path.
At ``cfg_`` the top's register is the lane's ``hpf_cfgstage``, which is
placed beside the lane's pins, so that the top's 545 ps cover a short route
(section 2.7).

==============================================  ===========  ===========  ==============  ==============
Ports                                           func input   func output  shift and       shift and
                                                                          capture input   capture output
==============================================  ===========  ===========  ==============  ==============
``rst_n``, ``seg_``, ``cand_``, ``cfg_``        545 ps       545 ps       8,545 ps        8,545 ps
``scan_in``, ``scan_out``                       718 ps       264 ps       7,200 ps        3,200 ps
==============================================  ===========  ===========  ==============  ==============

In function mode a lane's chain ends in its lockup latch, which opens on the
falling edge at 454.5 ps, and the next lane's first scan flop captures at the
next rising edge. Of the 427.2 ps between, after the setup uncertainty, the
route from one lane's south edge to the next (about 140 um) gets 100 ps and
each lane 163 ps. So ``scan_out`` carries 264 ps of outside delay and
``scan_in`` arrives at 718 ps.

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

The lane's clock stage takes each SRAM clock pin off the clock net before
the tree is built and hangs it, through tap buffers, on a net of the
register tree early enough at FF; an SRAM that then leads by more than
48 ps is clocked later by trim cells, and the global route takes the trim
back where it reads an SRAM under 48 ps (``clock_sram_lead taps`` in
``flow/hpf_lane/backend.tcl``; ``runs/hpf_lane/sram-tap-trial.rst``). On run
lane-11's final database 17 SRAMs lead by 43.9 ps or more and bank 2 by
39.4 ps, short of the 40 ps. The top's clock stage sets the advance by its
balance (section 4.6): each SRAM counts as balanced 140 ps at SS before the
latest register, and the four tail-store SRAMs came 52.7 to 66.2 ps ahead
at FF (run top-06).

The planned critical paths are the stall decision (section 2.5), the 8-to-1
slot-write multiplexers of the bank queues and the SRAM read path (section
9.4). The stall decision must close in one cycle within the SLVT cap. The
worst paths of the placed lane, timed at SS with ideal clocks after the setup
repair of run lane-03, are given in the table below.

=====================================================================  ======  ========
Path                                                                   Levels  Slack
=====================================================================  ======  ========
hash register, through the crossbar's acceptance and a slot            20      +0.2 ps
multiplexer, to a bank-queue slot
bank-queue slot valid, through the segment table's retirement count    23      +2.8 ps
and release, to an entry's clock-gate enable
registered ``seg_ready`` state to the ``seg_ready`` port               8       +4.6 ps
=====================================================================  ======  ========

The hit-collection path from the collect stage's valid bit, through the record
credit and the 16-way arbiter, to the collect register had 27 levels and
-169.9 ps in run lane-02. The record credit is now one FIFO register bit
(section 2.6), and the setup repair closed the rest (run lane-03). The worst
path of the placed top runs from the ingress head's flow selects, through the
same-flow hold and the head's take decision, back to those selects, with 19
levels and +1.7 ps after setup repair (run top-02). The clock tree's skew will take from these margins, and no
path was timed with propagated clocks at placement. After the clock tree of
run lane-04 the worst lane paths are the clock-gate enables, which lose the
tree's latency below the gates (about 190 ps at SS): -70.3 ps after repair at
global route. Routed and extracted (sign-off, run lane-05) the lane misses
setup in func at SS by 81.9 ps on 97 endpoints: ``scan_in`` ports to SI
pins (the 718 ps budget plus the hold buffers of the port's 0 ps minimum),
the window's clock-gate enable (-55.0 ps) and the hit collection's FIFO to
its collect register (-48.3 ps). At the top the tree is balanced across its
muxes, gates and the lanes (section 4.6, run top-06); its worst paths at
global route are long wires inside one cycle across the 733 um die: the
last register of a top chain segment to its ``scan_out`` port (-790.7 ps),
the configuration broadcast from ``hpf_cdc`` to lanes 2 and 3 (-628.9 ps)
and the AHB read data (-337.0 ps). The broadcast and the read-back now pass
a register stage beside each lane (``hpf_cfgstage``, section 2.7), so the
paths between ``hpf_cdc`` and the lanes have a cycle of their own across the
die. The ``ahb_hrdata`` port paths start at the registers of ``hpf_ahb`` and
are not changed by the stage. In the global route of run top-08, with the
stages, the read-back missed setup in func at SS by -721.0 ps on
``core_rdata[49]``, and about 60 bits of ``core_rdata`` by more than
500 ps. Its worst path ran from the engine's lane-select register through
about 1.2 ns of buffered wire to the lane-select multiplexer, which the
placer had spread beside the four stages in their 600 um column, and back
to ``core_rdata``. Each stage now registers its own lane's select and the
engine ORs the four words (section 2.7), so the select and the word each
have a cycle of their own. No run has timed the top with this change yet.

6.4 Threshold flavours and hold buffers
---------------------------------------

Cells are drawn from LVT, RVT and SLVT. LVT is the primary flavour and gives the
flops, ties and clock buffers. SLVT is at most 25% of the standard cells at each
level. Hold buffers are under 10% of the standard-cell area at each level. Both
shares are measured by the project's own scripts on each level's final
database. Placed, the lane has 11.6% SLVT cells (run lane-03) and the top 7.6%
(run top-01). At the lane's global route the hold buffers take 6.86% of the
standard-cell area and SLVT 12.71% of the cells (run lane-04).

6.5 Timing exceptions
---------------------

One false path inside one clock stands, in func only: setup to every SI pin
of a scan flop, and at the top to the lanes' ``scan_in`` pins, which reach only
SI pins inside the lane. With ``scan_en`` held low each scan flop takes D, so
no value at an SI pin reaches a flop. The kit's scan-flop Liberty gives SI a
setup and hold check conditioned on SE and a second pair with no condition,
which case analysis on ``scan_en`` does not remove, so without the exception
the functional clock timed every chain link at 909 ps (run lane-05: -81.9 ps
from ``scan_in`` to SI behind hold buffers; run top-08: -453.3 ps into the
lanes' ``scan_in``). The proof is ``tests/formal/scan_si.sby``: for every
scan-flop master of the layouts, from the kit's Liberty function, SE low
makes the next state independent of SI; and ``scripts/scan_enable_check.py``
shows on each routed netlist that every SE pin is driven from ``scan_en``
through buffers alone. Hold to SI stays in func, as it is the same-edge check
that shift mode makes on the same tree; shift and capture time these paths at
their own clocks. Any other false or multicycle path inside one clock needs a
proof or a testbench assertion and a written reason. The crossings of
section 4.5 are bounded by maximum delay with no hold check, never by clock
groups, so the bound stays timed. Case analysis holds ``test_mode`` and
``scan_en`` at their values from the mode table in each mode, and holds
``test_clk`` low in func.

One multicycle path stands among the shift clocks, in shift and capture:
``rst_n`` to the top's lane reset registers on phases 0 to 3 has one shift
period more for setup, with hold at the first edge (section 5.1). Its proof
is a testbench assertion. The top bench's checker,
``hpf_rstn_multicycle_check``, follows the ring from ``test_clk`` and
``test_mode`` at the ports. Its assertion ``rst_n_step5_window`` fails a
change of ``rst_n`` in test mode outside 4 to 5 ns after a rise of
``shift_clk4`` with ``test_clk`` held low since. Its assertion
``rst_n_lane_setup`` fails a rise of phase k less than 12 + 2k - 5 =
7 + 2k ns after the last change of ``rst_n``, the least time from the
change to the capture edge that the multicycle path times. The checker runs
in every run of the sign-off bench. In the ``scan`` and ``phase`` runs
(Verilator 5.046) the release of ``rst_n`` is measured against 13,380 and
8,196 phase rises, and the first rise of ``shift_clk0`` comes 7.5 ns after
it, a margin of 500 ps.


7. Floorplan
============

7.1 Lane
--------

The lane's outline is a rectangle at 1.4 : 1 (width to height). Its
utilization is 53%, counted as standard cells, taps and macros over the core
area. The outline is sized from the scan-swapped netlist plus the hold-buffer
budget (section 9.2). The core is 214.70 x 153.36 um and the die
216.86 x 155.52 um (run lane-03). Placed, before any hold buffer, the lane's
utilization is 51.1% (run lane-03).

The sixteen banks stand unrotated, in R0 and MY, in two rows along the north
and south edges. Banks 0 to 7 lie along the south edge and banks 8 to 15 along
the north edge, four facing pairs to a row. In each pair the MY bank, with its
pins east, faces the R0 bank, with its pins west, across a pin channel of at
least 12 um, which is 20.2 um in the lane's outline. Every channel opens onto
the central band. The two segment buffers stand side by side at the west end
of the band, beside the ``seg_`` pins, in MY and R0 with their pins facing each
other across one channel of about 16 um. That channel carries both write-data
buses on the same tracks. The window and hash units follow the buffers, the
crossbar and queues fill the middle of the band, and hit collection sits at
the east end beside the ``cand_`` pins.

Rows stop 1 um short of every macro, and a tap lies within 25 um of every
site. The crossbar and queues sit among eighteen macros, so routing congestion
up to M6 is the main physical risk. The global route of every placed lane had
no overflow, with at most 38.25% of M2 in use (runs lane-01 to lane-03).
Congestion after detailed routing is not known yet.

7.2 Top
-------

The four lanes stand in one column, lane 0 at the south, with 8 um channels
between them. The column's south edge lies at y = 50.00 um and its north edge
at y = 696.08 um. Its west edge lies at x = 67.77 um and its east edge at
x = 284.63 um. So every lane lies between bump rows and bump columns of both
rails (section 8.1). The tail store and the dispatcher lie west of the column.
The four tail-store macros stand in two columns of two, in MY with their pins
east, 6 um apart, centred on the column's height. A 20 um channel between them
and the column carries the ``seg_`` bus to the four lanes, because with a
10 um channel the global route of run top-02 did not settle. The merger lies
in the band east of the column, 47.3 um wide. AHB, CDC and test logic fill
the band south of the column, and top logic may fill the band north of it.
The die is 333.02 x 733.05 um (run top-03, section 9.3). Each lane's
``hpf_cfgstage`` belongs beside that lane's ``cfg_`` pins on its south edge:
lane 0's in the band south of the column, and the others' in the 8 um
channel below their lane. The floorplan and placement scripts do not place
the stages there yet.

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

Each lane's west edge holds 371 pins on M4 at 0.144 um, every third track
(from run lane-06 on). With 340 pins on every second track (0.096 um), every
router marker left after the tenth pass of the top's detailed route stood
within 0.63 um of a lane's west edge (run top-07), 197 markers in run
top-08. The route stage keeps
standard cells 2.5 um clear of that edge and removes the top grid's M2 to M5
via stacks within 4.5 um of it, as in front of an SRAM's pin edge
(``pin_edge_blocks``, ``flow/common/detail_route.tcl``). The top's router ends
at pass 24.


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
points where M9 straps pass under a pad are its sources. The die of run
top-03, 333.02 x 733.05 um, holds 7 x 15 = 105 VDD bumps and 6 x 14 = 84 VSS
bumps.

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
inside the lane, from its M6 pins     1.4%       9.8 mV   the lane's sign-off IR check, and the IR sum
bumps to the lane's M6 pins           1.0%       7.0 mV   the top's sign-off IR check, and the IR sum
sum, for every lane and rail          2.4%       16.8 mV  the project's IR sum script
====================================  =========  =======  ==========================================

The lane gets the larger share because its current density is the highest in
the block. Its SRAMs alone draw 22.2 mW over the lane's 0.0337 mm2
(0.66 W/mm2), against 0.41 W/mm2 for the block's 100.8 mW of SRAM power over
the die of run top-03 (estimate, SRAM power only).

The locked limits carry the split: each level's ``ir_drop_pct`` is its share,
1.4% for the lane and 1.0% for the top, so each level's sign-off IR check holds
its own share. The project's IR sum script (``scripts/ir_sum.py``, ``make
ir-sum``) checks both shares and the sum for each lane copy and each rail
under both loads, since the two levels' drops add.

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
stall cycles per 1,000 cycles in which a lane has a group at its crossbar, for
the worst lane, from the STALLS and ACTIVE counters over the run. Its bound is
125, one cycle in eight.

Both benches passed at commit ``bdff44d`` (``signoff run --only
design,bench,coverage``), and their workload runs gave the figures in the
table below. The top's workload run offers 640 random 128-byte segments of 512
flows back to back, 40% of them with a planted anchor. The lane's offers 240
random 128-byte segments back to back, half of them with a planted anchor.

=================================  ===========  ===========  ================
Figure                             Lane bench   Top bench    Bound
=================================  ===========  ===========  ================
``bytes_per_kcycle``               not printed  28,404       at least 22,728
``conflict_stalls_per_kcycle``     57.7         63.1         at most 125
=================================  ===========  ===========  ================

The top's figure is that of its worst lane, with 182 stall cycles in 2,885
active cycles. So the measured stall fraction is about half the bound of the
table above, and the block carries 28.4 bytes a cycle on 128-byte segments.
The top bench's lengths run measured each segment length at L = 4 and L = 8,
as given in the table below. Every length of 128 bytes or more is above the
line rate. The 129-byte case is bound by the ingress.

===============  ==========  ==========
Segment (bytes)  L = 4       L = 8
===============  ==========  ==========
128              28,029      28,444
129              25,349      25,572
132              26,167      26,167
136              27,200      26,960
2,048            31,933      31,867
===============  ==========  ==========

The figures are bytes per 1,000 cycles, from the same sign-off run.

9.2 Lane area and outline
-------------------------

The lane's core area follows from its contents at 53% utilization, as given in
the table below. The floorplan of run lane-03 sized it.

==========================================  ===========  ===============================
Content                                     Area (um2)   Basis
==========================================  ===========  ===============================
macros, 16 x 361.2 + 2 x 1,556.1            8,890.6      kit LEF
standard cells after the scan swap          7,657.2      netlist of run lane-03
hold-buffer budget, 10% of the cells        765.7        arithmetic
taps, one every 25 um of each row           137.4        estimate of the floorplan
sum                                         17,450.9
core area, sum / 0.53                       32,926
==========================================  ===========  ===============================

At 1.4 : 1 the core is sqrt(32,926 / 1.4) = 153.36 um high, 568 rows of
0.27 um, and 214.70 um wide. The bank rows need at least
8 x 16.72 + 4 x 12 = 181.8 um, so they fit, with pin channels of
(214.70 - 133.76) / 4 = 20.2 um. The central band is
153.36 - 2 x 21.6 = 110.2 um high and holds the 46.8 um segment buffers. A
core margin of 1.08 um on each side gives a die of 216.86 x 155.52 um.

The first estimate of this section, 3,500 um2 of standard cells and an
outline of about 186 x 134 um, rested on the requirements' 26,000 cells. The
synthesized lane has 6,986.1 um2 of standard cells before the scan swap (chip
area less the macros' Liberty area, run lane-03), twice the estimate, and the
outline above replaces it. Placed, the standard cells cover 7,807.6 um2 and
the taps 112.3 um2 (run lane-03).

9.3 Die
-------

The column of four lanes with 8 um channels is 4 x 155.52 + 3 x 8 = 646.08 um
high. Its south edge lies at y = 50 um, on the first VSS row and above the
first VDD row at y = 25 um. Its north edge then lies at y = 696.08 um, below
the VSS row at y = 700 um and the VDD row at y = 725 um. The VDD pad at
y = 725 um must lie with its centre at least 8 um inside the die, so the die is
733.05 um high.

In x the tail store takes 1.08 to 47.76 um, two macros of 20.33 um 6 um apart
after the core margin. The dispatch channel takes 20 um, so the column runs
from x = 67.77 um to 284.63 um. It ends past the VDD column at x = 275 um, so
the die must hold the VSS column at x = 300 um and the VDD column at
x = 325 um, and is 333.02 um wide. The band east of the column is 47.3 um
wide. The die is 333.02 x 733.05 um, or 0.244 mm2 (run top-03). The first
estimate of this section was about 300 x 660 um, from lanes of 186 x 134 um.
The top's own standard cells cover 2,051.9 um2 placed (run top-01).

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

A bank holds at most ``HPF_QDEPTH`` probes in its queue and four among its
read stage, its bit-test stage and its hit buffer, because of the credit rule
of section 2.6. The window and hash registers hold 16 more and the collect
register one. At a depth of 6 a lane holds at most 16 x (6 + 4) + 16 + 1 = 177
probes. Retirements reach the counts two cycles late, so up to 2 x 17 = 34
more may still stand in a count. An 8-bit count per segment-table entry, at
most 211, never overflows.

Without conflicts a 32-byte segment issues in 5 cycles. Its last record enters
the candidate FIFO at the end of cycle 6 of its last group, and the entry is
free again 10 cycles after that group's issue cycle. Its entry is then held for
about 15 cycles, and segments of 32 bytes start every 5 cycles, so about 3 of
the 8 entries are in use. The other entries absorb queue and back-pressure
waits.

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

The lane was synthesized at each depth from a copy of ``hpf_pkg`` with
``HPF_QDEPTH`` changed, on the lane RTL of commit ``fafc471``. The counts are
given in the table below. They include the 18 macros, and the standard-cell
area is taken before the scan swap. The runs are recorded in "hpf_lane cell
count by queue depth", under ``runs/hpf_lane/``.

=====  ==========  ==========  ======================
Depth  Cells       Flip-flops  Standard-cell area
=====  ==========  ==========  ======================
4      52,784      9,206       6,976.3 um2
5      64,503      9,894       8,345.0 um2
6      70,009      10,550      9,094.7 um2
=====  ==========  ==========  ======================

Depth 4 lies nearest 26,000 and is the depth in ``hpf_pkg``. Its count is
twice the estimate, so the planned size is corrected to the measured one
(section 1.1) and the function stays as it is. The lane RTL of commit
``272a405`` gives 52,909 cells at depth 4 (run lane-03). At depth 4 the worst
lane has 63.1 stall cycles per 1,000 active cycles in the top bench and 57.7
in the lane bench, against the bound of 125 (section 9.1).


11. Lane latency and buffer residency
=====================================

Lane latency is counted from a window's issue cycle to its record on the lane's
``cand_valid``. It is a fixed 7 cycles without conflicts and with
``cand_ready`` high (section 2.3), against the limit of 12 cycles. The top adds
B = 2 cycles to the block's ``cand_``, so a record leaves the block 9 cycles
after its window's issue cycle. The figure ``lane_latency_cycles`` is measured
through the ports in idle-lane and idle-block bench runs. The fixed delays of
"Barramundi-HPF ports, registers and timing", section 6, and the window's
group within its segment are taken off. Its locked goal is at most 12. Both
benches measured 7 cycles, and both latency runs, which check D, LAT, A and B
exactly, passed (``signoff run --only design,bench,coverage`` at commit
``bdff44d``).

The requirements count the latency from the lane's input port. No fixed count
can hold from there for every byte. A 2,048-byte segment is written at 32 bytes
a cycle and read at 8 bytes a cycle, so its last byte waits about 192 cycles
more than its first before issue, and a segment behind another waits for that
one's issue too. So the buffer residency is stated separately. Without stalls a
byte is issued at most 581 cycles after its beat is accepted at the lane, as
"Barramundi-HPF ports, registers and timing", section 6.1 gives. Each stall
cycle adds one cycle. The lane bench's lengths run checks this bound on three
conflict-free 2,048-byte segments sent back to back. The verifier's replay
buffer is sized from both figures.

This reading of the latency requirement is an open question on the
requirements.


12. Hand-off views and sign-off
===============================

The Makefile builds the hand-off views of each level, given in the table below.

=========================  =========  ====================================================
View                       Levels     Content
=========================  =========  ====================================================
GDS                        lane, top  final layout
LEF                        lane, top  abstract; the lane's serves the top
Liberty                    lane, top  timing model at SS, TT and FF, each corner written
                                      alone and without the port driving cell; the
                                      top's reads each lane by its view of that corner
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

As built, the flow runs to the routed GDS at both levels. ``make handoff``
collects the views of both levels into ``build/handoff/LEVEL/`` with a
manifest of sizes and checksums ("Barramundi-HPF integration datasheet" lists the
files). The kit has one set of extraction rules, so the SPEF of each corner is
one extraction under that corner's name, and the Liberty views are written in
the functional constraints only. ``make views-lane``
writes the lane's views of the table from its final database (run lane-05):
abstract LEF, netlist, extracted SPEF, constraint copies and one Liberty view
a corner, each corner in a session of its own, with propagated clocks. From a
database with a clock tree but no routing (``VIEW_SOURCE=global_route``) the
same target writes working views with estimated parasitics, with which an
early top can start; they are not hand-off views.


13. Verification
================

13.1 Reference model and testbenches
------------------------------------

A reference model, written from this specification and "Barramundi-HPF ports,
registers and timing" before the RTL, computes the exact set of records for a
segment stream, a filter image and an anchor length. Two self-checking
testbenches are written from the same documents, independently of the RTL, and
drive only the ports: ``hpf_lane_tb`` for the lane and ``hpf_top_tb`` for the
block. Each carries its own reference of splice, masking, CRC-32C and lookup,
checked first against the model's hash vectors. Each compares the records at
``cand_`` with the expected set as a multiset, since their order is free, and
checks the counters, the command responses and the resets. Record order is
checked only where this specification fixes it, in the round robin of the hit
collection (section 2.6). The top bench leaves the lane field out of the
comparison and checks it against each lane's CANDIDATES counter instead. The
top bench's runs test all four lane copies where they stand. In every run the
lane bench checks that ``cfg_rdata`` keeps its value from the fall of
``cfg_busy`` to the next command, since the configuration stage and the
command engine take it one and two cycles later (section 2.7).

Every run of both benches passed at commit ``bdff44d`` (``signoff run --only
design,bench,coverage``), and again at commit ``1a8aac6`` with the tests added
for the surviving mutants (section 13.2), in ``signoff run --only
lock,design,bench,coverage,mutants`` at both levels. The lane bench's runs are
given in the table below.

.. list-table::
   :header-rows: 1
   :widths: 16 64 20

   * - Run
     - Traffic and checks
     - Figures
   * - ``workload``
     - An idle-lane latency measurement, then 240 random 128-byte segments
       back to back, half with a planted anchor.
     - ``lane_latency_cycles`` 7, ``conflict_stalls_per_kcycle`` 57.7
   * - ``latency``
     - Single conflict-free segments with one hit each into an idle lane,
       with the hit in the tail or in a later group. Checks D and LAT exactly.
       Then one such segment for each of the 16 banks, whose hit window the
       bench's own hash puts in that bank, each into an idle lane: each
       record must leave LAT cycles after its window's issue cycle.
     -
   * - ``lengths``
     - Segments of 1, 7, 32, 128, 129, 132, 136 and 2,048 bytes at L = 4 and
       L = 8 with every tail length. Three conflict-free 2,048-byte segments
       back to back, which must give no stall cycle and meet the residency
       bound.
     -
   * - ``backpressure``
     - Every window in one bank, which must stall at least once a group, then
       long spells, random cycles and a long time of ``cand_ready`` low. Then
       four rounds in which four hits fill the candidate FIFO and two hits in
       each of two other banks wait in their hit buffers: once ``cand_ready``
       rises, no bank gives two records in a row while the other still holds
       a hit.
     -
   * - ``short``
     - More than 32 segments shorter than L in each of three rounds, at
       L = 5, 6 and 7, then ordinary traffic.
     -
   * - ``reuse``
     - 32-byte and 128-byte segments with hits in their last bytes. Every
       segment-table entry in use while records are held back. Tiny spliced
       segments with probes in flight. Then two rounds with ``cand_ready``
       low in which a segment with twelve hits and seven with one hit each,
       and a miss in every bank, hold the eight entries: WINDOWS must count
       their windows and none of a ninth segment's.
     -
   * - ``config``
     - Writes and read-backs, a read-back of a word of ones and of a word of
       zeros with the command port idle after each, a clear followed at once
       by writes to rows 0, 64 and 127, each anchor length, lookup disabled,
       anchor length and enable changed while a segment is in issue, and
       writes to banks that traffic is probing.
     -
   * - ``reset``
     - A beat and a command offered as the reset ends. Reset in mid-traffic,
       with records held back, and during a clear sweep. The filters keep
       their contents.
     -
   * - ``random``, seeds 1 and 2
     - Six phases of random lengths, anchor lengths, ``cand_ready`` patterns
       and gaps.
     -
   * - ``bank_rate``
     - Eight banks, one after the other. Unspliced segments of 40 to 400
       bytes, and one of 2,048 bytes, whose every group of eight windows
       reaches eight banks, one window of each group the chosen bank; the
       chosen bank's words all ones and the others zero, then only every
       fourth group's probe of that bank a hit. Every record must leave LAT
       cycles after its window's issue cycle, and STALLS must not move.
     -

The top bench's runs are given in the table below.

.. list-table::
   :header-rows: 1
   :widths: 16 64 20

   * - Run
     - Traffic and checks
     - Figures
   * - ``workload``
     - An idle-block latency measurement, then 640 random 128-byte segments
       of 512 flows at full rate, 40% with a planted anchor. Gives the
       activity for power.
     - ``bytes_per_kcycle`` 28,404, ``conflict_stalls_per_kcycle`` 63.1,
       ``lane_latency_cycles`` 7
   * - ``latency``
     - Single segments into an idle block. Checks A, D, LAT and B exactly.
       Then four 47-byte segments of one repeated byte, one at a time, whose
       last groups of eight windows to one bank wait at the crossbar with no
       group behind them. ACTIVE must equal issue plus stall cycles.
     -
   * - ``lengths``
     - Streams of segments of 1 to 2,048 bytes at L = 4 and L = 8. Each
       length of 128 bytes or more must carry the line rate.
     - section 9.1
   * - ``splice``
     - Anchors across boundaries, with sequence mismatches, sequence numbers
       that differ above bit 15 and ``in_fin``. One-beat segments of one flow
       back to back, two flows of one tail-store pair, and segments shorter
       than L spliced one to the next. Eight four-beat segments of one flow
       offered in every cycle, whose last beats must be accepted 8 cycles
       apart: 4 beats and the 4-cycle wait for the write-back, with no gap
       from ``in_ready``.
     -
   * - ``backpressure``
     - Repeated anchors behind long spells of ``cand_ready`` low, random
       back-pressure with gaps and withdrawn beats, and a record held for
       2,000 cycles. No record is lost or repeated.
     -
   * - ``config``
     - Every local register and error response, a read of FDATA_LO and
       FDATA_HI in the data phase after its write, a transfer held by another
       slave's wait state, filter writes and read-backs in every lane, a clear
       with writes waiting behind it, each anchor length, lookup disabled,
       read-backs of lane 0 while each lane issues a 1,024-byte segment of one
       repeated byte (every other lane must count the stall cycles of the
       segment alone), and CTRL written while 2,048-byte segments are in
       issue.
     -
   * - ``core_reset``
     - ``rst_n`` alone in mid-traffic, during commands and during a clear
       sweep, and a beat and a command in the first cycle after the reset.
       Then ``rst_n`` falling 1 to 1,400 ps after the address phase of a
       FILTER_WRITE or a CLEAR, before the request toggle, for 3 cycles: each
       must end with ERROR and leave the filter as it was.
     -
   * - ``ahb_reset``
     - ``hresetn`` alone after an odd number of commands, in mid-traffic,
       during a clear sweep and while a filter write waits, and a transfer in
       the first fabric cycle after the release. Then ``hresetn`` falling at
       24 times over the first two data cycles of a FILTER_WRITE, for 3
       cycles: every lane must read the old or the new word, the same in
       each.
     -
   * - ``random``, seed 1
     - Six phases of random traffic, back-pressure, gaps and bus timing.
     -
   * - ``scan``
     - Test mode entered from function mode, with ``scan_en`` low, resets and
       traffic on the shift clocks. ``in_ready`` rises on a ``test_clk`` edge
       after the sweep. Every input then changes in step 5 of each shift
       period (section 5.1), and the top's outputs change only at a rise of
       ``shift_clk4``. At the end ``hresetn`` alone, after which every
       register reads its reset value.
     - 33 records, 592 output changes, 10,320 input changes
   * - ``phase``
     - The top's outputs change 8 ns into each 10 ns shift period, on
       ``shift_clk4``.
     -

In every run of the top bench, ``hpf_rstn_multicycle_check`` holds ``rst_n``
to the premise of its multicycle path in test mode (section 6.5), and
``hpf_test_input_check`` holds the functional inputs and ``hresetn`` to
their input delays in shift and capture, 4,000 ps least and 5,000 ps most
on ``shift_clk4``. Its assertion ``test_input_step5_window`` fails a change
of any of them in test mode outside 4 to 5 ns after a rise of
``shift_clk4`` with ``test_clk`` held low since. The ``scan`` and ``phase``
runs change ``rst_n``, ``hresetn`` and the functional inputs only in step 5
of the tester sequence (section 5.1). In the ``scan`` run (Verilator 5.046)
all 18 ports of the check change, 10,320 times in all, and in the ``phase``
run ``hresetn`` changes once, each time 4,500 ps after the rise.

13.2 Coverage and mutants
-------------------------

All runs together reach 90% of the RTL's lines and 90% of its branches. The
runs catch mutants at the rates that sign-off requires, over all modules and in
control logic. A surviving mutant gets a better test, and the design is never
changed to remove one.

The figures are given in the table below, on the RTL of commit ``e686295``,
whose lane RTL is that of commit ``272a405``. The columns "before" come from
commit ``5ca2642`` and the columns "after" from commit ``1a8aac6``, which adds
the tests of the survivors (section "Surviving mutants" below) and changes no
RTL. Coverage and the default draw of mutants come from ``signoff run --only
lock,design,bench,coverage,mutants -j 4`` at each level, and the second draw
from ``signoff run --only mutants --seed 2 -j 4``. Every one of these runs
passed but one: the lane's second draw failed at commit ``5ca2642``, with 24
of 30 mutants over all modules caught against the bar of 26.

==================================  ==========  ==========  ==========  ==========  =============
Figure                              Lane        Lane        Top         Top         Bar
                                    before      after       before      after
==================================  ==========  ==========  ==========  ==========  =============
lines                               100%        100%        99.4%       99.4%       at least 90%
                                    (527/527)   (527/527)   (987/993)   (987/993)
branches                            100%        100%        98.4%       98.4%       at least 90%
                                    (169/169)   (169/169)   (377/383)   (377/383)
mutants, all modules, default draw  27 of 30    29 of 30    28 of 30    29 of 30    at least 26
mutants, control, default draw      16 of 20    18 of 20    20 of 20    20 of 20    at least 14
mutants, all modules, second draw   24 of 30    27 of 30    27 of 30    30 of 30    at least 26
mutants, control, second draw       17 of 20    17 of 20    18 of 20    19 of 20    at least 14
==================================  ==========  ==========  ==========  ==========  =============

The tests added at commit ``1a8aac6`` lengthen the top bench's eleven runs
from 19.1 s to 20.7 s together, and the lane bench's ten runs from 1.1 s to
1.2 s (simulation wall time in the sign-off runs above). At commit
``bdff44d``, before the configuration stages, the top read 99.4% of lines (976
of 982), 98.4% of branches (377 of 383), 27 of 30 mutants over all modules and
20 of 20 in control logic, and the lane the figures of the column "Lane
before".

The top's uncovered points are six branches of the data-phase state machine
of ``hpf_ahb``, in its held, check and error states.

RTL freeze
~~~~~~~~~~

The design's RTL is at commit ``04cdb12``, the last change to ``rtl/``. The
RTL was frozen at commit ``272a405``. The changes to ``rtl/`` since then,
each made for a report, a review or a failing test named in its commit, are:

* ``26a239e`` and ``e686295``: the configuration stage ``hpf_cfgstage``
  between ``hpf_cdc`` and each lane, with the command engine's wait for it,
  and its command registers kept apart in synthesis (sections 1.1, 2.2 and
  2.7);
* ``734e1f0``: the scan joins between the levels;
* ``677eab1``: the registered read-back select in each configuration stage
  (section 2.7);
* ``a9a1219``: the AHB slave's state reset;
* ``5ee0b1a``, ``747d049``, ``f05b966`` and their merge ``d0bc774``: the
  lane's changes CR-1 to CR-12 ("Design review");
* ``193d1b1``: the four-entry hit buffers (section 2.6); ``2ffa78b`` changes
  a comment only;
* ``3a9863c``: the filter word register, loaded when a command is passed to
  the core side;
* ``04cdb12``: the command engine held in reset until the handshake is reset
  on both sides.

A later RTL change needs a reason from a report, a review or a failing test,
named in its commit. Each figure of this section names the commit that it
was taken on. The layouts and sign-off runs name theirs in the README's
tables and in the run records under ``runs/``.

At commit ``e686295`` ``signoff run --only lock,design,bench,coverage,mutants``
passed at the top with 99.4% of lines (987 of 993), 98.4% of branches (377
of 383), 28 of 30 mutants over all modules and 20 of 20 in control logic.
The two survivors, in ``hpf_ingress`` and ``hpf_testclk``, are the same as
on the RTL before the change, and the one mutant drawn in ``hpf_cfgstage``
was caught. The top bench's workload run gave 28,261 bytes per 1,000 cycles
and 62.7 stall cycles per 1,000 active cycles in the worst lane, against
28,404 and 63.1 before the change.

A second draw of mutants (``signoff run --only mutants --seed 2``) caught 27
of 30 over all modules and 18 of 20 in control logic at commit ``e686295``,
and it caught the mutants drawn in ``hpf_cfgstage`` and in the engine's busy
count. Its five survivors are the same as on the RTL before the change: in the
lane mask of ``hpf_cdc``, the FDATA_LO view of ``hpf_ahb``, the top's
test-mode select of the AHB reset, the read-bank enable of ``hpf_lanecfg`` and
a group flag of ``hpf_window``. Their status is given in section "Surviving
mutants" below.

At commit ``677eab1`` ``signoff run --only lock,design,bench,coverage,mutants``
passed at the top with 99.4% of lines (992 of 998), 98.4% of branches (379
of 385), 28 of 30 mutants over all modules and 20 of 20 in control logic.
The survivors are the phase-gate mutant of ``hpf_testclk`` (as before) and
the clock pin of lane 3's ``u_lockup3`` stuck at 0, both equivalent
(section "Surviving mutants" below). No mutant of this draw falls in the
new select or gating logic. On copies of the RTL with one stage's select
tied, the top bench fails: with lane 3's stage selected always in its
``workload``, ``latency``, ``config``, ``core_reset`` and ``ahb_reset``
runs, and with lane 1's stage never selected in ten of its eleven runs.
The top bench's workload run gave 28,261 bytes per 1,000 cycles and 62.7
stall cycles per 1,000 active cycles in the worst lane, as before the
change.

The top bench has no cycle count of the configuration path, so it is
unchanged. With the stages in place it fails in its ``config``, ``latency``,
``core_reset``, ``ahb_reset`` and ``workload`` runs when the command engine
keeps its former count, or waits one cycle less than section 2.7 gives.

Surviving mutants
~~~~~~~~~~~~~~~~~

Each mutant that survived a draw before commit ``1a8aac6`` is given in the
table below with its status, and so is the one new survivor of the top's
default draw on the RTL with the read-back select of section 2.7, and the
one new survivor of the lane's default draw on the RTL with the registered
head valid of section 2.6. A mutant that changes what a port shows got a
test in the run named, which fails with the mutant applied and passes on the
design; the failure was seen in the mutants check at commit ``1a8aac6``, or
at the commit that the row names, and by hand on a copy of the RTL with the
change applied. A mutant that no port can see is called equivalent, with the
reason. Sign-off's proof of equivalence cuts out latches and kit-cell
instances and stops after about a minute, so these stay survivors in its
count, and no test is added for them.

.. list-table::
   :header-rows: 1
   :widths: 14 40 46

   * - Draw
     - Mutant
     - Status
   * - top, default
     - ``hpf_ingress``: the present ``in_ready`` taken as 1 in the sum that
       sets the next ``in_ready``, so ``in_ready`` stays low one cycle longer
       after a held first beat leaves the head
     - caught by ``splice``: four-beat segments of one flow, offered in every
       cycle, must have their last beats accepted 8 cycles apart (section
       2.2 and "Barramundi-HPF ports, registers and timing", section 2.2);
       the mutant gives 9
   * - top, default
     - ``hpf_testclk``: ``test_mode`` stuck at 1 at pin B of the phase gate
       of ``shift_clk[1]``
     - equivalent. ``shift_clk[1]`` reaches only pin B1 of lane 1's clock
       multiplexer, whose pin B2 is ``test_mode``. With ``test_mode`` 0 that
       AND term is 0 whatever B1 is, and with ``test_mode`` 1 the gate gives
       ring bit 1 as the design does, so lane 1's clock is the same at every
       instant
   * - top, second
     - ``hpf_cdc``: the lane mask takes every command as a write, so a
       FILTER_READ or COUNTER_READ goes to all four lanes
     - caught by ``config``: read-backs of lane 0 while each lane issues a
       segment whose windows all look up one bank; the mutant's read-backs
       take that bank's RAM in the other lanes and add stall cycles (899
       against 887)
   * - top, second
     - ``hpf_ahb``: bit 17 of the write data inverted in the FDATA_LO view
       that serves a read in the cycle after the write
     - caught by ``config``: FDATA_LO and FDATA_HI read in the data phase
       after their write
   * - top, second
     - ``hpf_top``: ``hresetn`` stuck at 1 in the test-mode select of the AHB
       reset
     - caught by ``scan``: ``hresetn`` alone in test mode, after which every
       register must read its reset value
   * - top, second
     - ``hpf_lanecfg`` in lane 3: the read-bank register loaded in every
       cycle but the read's first
     - equivalent at the top. The command engine holds ``cfg_bank`` from a
       command's issue to the next issue, and issues only when every lane is
       idle (section 2.7), so the lane's command register holds the read's
       bank in the cycles in which the register is loaded. At the lane's own
       ports ``cfg_bank`` may change between commands: the lane bench drives
       it at random then, and its ``config`` and ``reset`` runs fail with
       this change applied to the lane (by hand, commit ``1a8aac6``). It
       stays a survivor of the top's second draw
   * - top, second
     - ``hpf_window`` in lane 2: ``group_full`` set while the crossbar holds
       a group
     - caught by ``latency``: a last group that waits with the window
       register empty gives one ACTIVE cycle too many
   * - top, default, after the read-back select
     - ``hpf_lockup`` in lane 3: the clock pin of ``u_lockup3`` stuck at 0
     - equivalent, for the reason given for ``u_lockup5`` in the lane's
       default draw below. The latch's D is tied to 0 in the lane's RTL,
       and lane 3's ``scan_out`` drives the top's ``scan_out`` ports, so
       the top's ``scan_out[3]`` is 0 whether the latch is open always or
       only while lane 3's clock is low, from the first low phase of that
       clock on, before any reset has acted
   * - lane, default
     - ``hpf_segtab``: a miss in bank 15 of entry 5 not subtracted from the
       entry's count, so the entry is never freed
     - caught by ``reuse``: with all eight entries held, WINDOWS reads 863
       against 992, one segment short
   * - lane, default
     - ``hpf_lanecfg``: bit 48 of ``cfg_rdata`` cleared in the cycles after a
       read-back
     - caught by ``config``: ``cfg_rdata`` must hold from the fall of
       ``cfg_busy`` to the next command, checked for a word of ones
   * - lane, default
     - ``hpf_lockup``: the clock pin of ``u_lockup5`` stuck at 0
     - equivalent. In the RTL the lockup latch's D is tied to 0 until scan
       insertion rewires it, so ``scan_out[5]`` is 0 whether the latch is
       open always or only while the clock is low, from the first low phase
       of the clock on, before any reset has acted
   * - lane, default, control
     - ``hpf_window``: ``cur_last`` stuck at 1, so group 4r+3 does not wait
       for row r+1 in the read register
     - equivalent: the wait never happens (section 2.3). In an idle lane
       row 0 is read in the cycle in which the splice group is formed and
       row 1 two cycles later, so row 1 stands in the read register in the
       cycle in which group 3 is formed; a segment that follows another only
       adds cycles. Row r+1 is read in the cycle after row r enters the
       current-row register and stands in the read register two cycles
       later, while group 4r+3 comes four cycles after that entry at the
       earliest. A copy of the RTL that prints each cycle in which the design
       would wait printed none in any run of either bench at commit
       ``1a8aac6``
   * - lane, default, control
     - ``hpf_segtab``: entry 6 marked allocated by every allocation of
       another entry, so it is lost
     - caught by ``reuse``: 863 windows against 992
   * - lane, default, control
     - ``hpf_hitcol``: the round-robin pointer moved only in cycles with no
       hit to collect
     - caught by ``backpressure``: parked hits of two banks must leave in
       turn; the mutant gives banks 13, 13, 15, 15
   * - lane, default, control
     - ``hpf_bankq`` of bank 2: the read pointer reset to 2 instead of 0
     - equivalent. Every slot of the queue is named relative to the read
       pointer modulo 4: the write pointer, the slot ranks, the head and the
       popped probe. The slot valid bits reset to 0, so the state after reset
       is the design's state turned by two slots, and every output is the
       same
   * - lane, default, after the registered head valid
     - ``hpf_hitbuf`` of bank 15: the push term ``push & (write_ptr ==
       read_ptr)`` stuck at 0 in the head valid's next value without a pop,
       so a hit pushed into the empty buffer shows its head valid one cycle
       late
     - caught by ``latency`` (commit ``6e7f0e2``): one segment with a single
       hit into an idle lane for each of the 16 banks, the bank taken from
       the bench's hash, each record 7 cycles (LAT) after its window's issue
       cycle (section 2.3); the mutant gives 8 cycles in bank 15

On the lane's RTL with the registered head valid, ``signoff run --only
lock,design,bench,coverage,mutants -j 4`` caught 28 of 30 mutants over all
modules and 18 of 20 in control logic with the bench of commit ``bc2fbe3``,
and 29 of 30 and 18 of 20 with the bank sweep of the ``latency`` run at
commit ``6e7f0e2``. Both runs passed, with 100% of lines (566 of 566) and
100% of branches (173 of 173). At commit ``6e7f0e2`` the three survivors
are the clock pin of ``u_lockup5``, ``cur_last`` of ``hpf_window`` and the
read pointer reset of bank 2's queue. The table gives each as equivalent on
the RTL of its own draw; the lane's RTL has changed since, in commits
``5ee0b1a``, ``747d049`` and ``f05b966``, and the reasons are not yet
checked again against it. Sign-off of run lane-10 (the lane's RTL at
``2ffa78b``) read 100% of lines (566 of 566), 100% of branches (173 of 173),
29 of 30 mutants over all modules and 18 of 20 in control logic, with the
same three survivors.
The sweep lengthens the ``latency`` run from 934 to 2,561 cycles (0.008 s
to 0.028 s of simulation wall time in these runs).

The lane's second draw was not examined before commit ``1a8aac6``. The tests
above catch three of its survivors at that commit: the release of entry 1
that leaves its used bit set and the allocation of entry 2 inverted, both in
``hpf_segtab`` and caught by ``reuse``, and the round-robin mask bit of bank 9
in ``hpf_hitcol``, caught by ``backpressure``. Six survivors of that draw
are not yet examined: the clock pin of ``u_lockup6`` inverted, the RAM enable
of bank 15 stuck on, the reset of bank 4's read stage removed, bit 19 of the
STALLS counter stuck at 0, the window unit's segment-end term stuck at 0 in
``row_empty``, and the last-row flag of segment buffer 1 stuck at 1.

13.3 Gate-level simulation, equivalence and crossings
-----------------------------------------------------

Every run passes on the synthesized and the final netlist of each level, from
random and all-ones starts. The final netlist is proved equivalent to the
synthesized one and to the RTL, with scan held off in func. The crossings of
section 4.5 are checked in each mode. None of these sign-off checks has run
yet, because they need the final netlists.

13.4 The project's own checks
-----------------------------

The project's own checks cover what sign-off does not measure. They are given
in the table below. Each is seen to fail once on a bad input kept among the test
cases, and a check that cannot run fails.

.. list-table::
   :header-rows: 1
   :widths: 22 56 22

   * - Check
     - What it shows
     - State
   * - scan shift simulation
     - A flush through every chain of each routed netlist gives each chain's
       length and polarity. It asserts that no SRAM enable is active in shift,
       and gives each instance's charge per shift edge.
     - written (``scripts/scan_flush.py``, ``make flush-lane``, ``make
       flush-top``), seen to fail on its kept cases; passes on the stitched
       netlists of runs lane-04 and top-05. A 2 ns slot of the lane's shift
       is dumped as a VCD (``make shift-vcd-lane``) for the IR runs
   * - chain balance
     - The eight chains of each level lie within 10% of each other.
     - in the stitch stage, which stops on a wider spread: 0.09% in the lane
       (run lane-04), 0.08% at the top (run top-05)
   * - four-state reset simulation
     - In Icarus, from an all-unknown start, no control output of the top is
       unknown after reset.
     - not written
   * - stall decision proof
     - In every cycle after a reset, ``hpf_xbar``'s per-bank decision and
       all its outputs equal those of the former decision, the AND of the
       eight windows' acceptances (section 2.5), at ``HPF_QDEPTH`` 4, 5 and
       6, by k-induction, with the free-slot inputs left free.
     - passes at each depth (``tests/formal/hpf_xbar_done.sby``, ``make
       test-formal``), and fails on its kept case, in which one bank takes
       one window more than its free slots
   * - segment-table index checks
     - In every cycle of every lane bench run, each index in flight names an
       entry in use, and each entry in use holds the flow and sequence of its
       allocation (section 2.4).
     - passes on all ten runs (``tests/test_lane_index.py``, ``make
       test-functions``), and fails on its kept case, a table that frees its
       entries one probe early. The sign-off bench may not reach inside the
       lane, so the checks run in a bench of their own around it
   * - ``rst_n`` multicycle premise
     - In test mode ``rst_n`` changes only 4 to 5 ns after a rise of
       ``shift_clk4`` with ``test_clk`` held low since, and each rise of
       phase k comes at least 7 + 2k ns after the change (section 6.5).
     - passes in the top bench's ``scan`` and ``phase`` runs with a margin
       of 500 ps (``tests/test_rstn_multicycle.py``, ``make
       test-functions``), and fails on the bench's four bad releases:
       ``test_clk`` held only until 11 ns after the rise
       (``+bad_rstn_step=short_hold``, 6.5 ns against 7 ns), and a change
       at the rise of ``shift_clk4`` (``+bad_rstn_step=at_rise``), at the
       fall of ``test_clk`` 1 ns after it (``+bad_rstn_step=at_fall``) and
       6 ns after it (``+bad_rstn_step=late``)
   * - test-mode input window
     - In test mode the functional inputs and ``hresetn`` change only 4 to
       5 ns after a rise of ``shift_clk4`` with ``test_clk`` held low
       since, within their least and most input delay in shift and capture
       (section 5.1).
     - passes in the top bench's ``scan`` run on all 18 ports and in its
       ``phase`` run on ``hresetn`` (``tests/test_rstn_multicycle.py``,
       ``make test-functions``), and fails on the bench's three bad input
       timings: at the rise itself (``+bad_input_step=at_rise``), at the
       fall of ``test_clk`` 1 ns after it (``+bad_input_step=at_fall``)
       and 6 ns after it (``+bad_input_step=late``)
   * - ring counter proof
     - From each of the 32 states, ``hpf_testclk``'s ring holds a rotation of
       11000 after one ``test_clk`` cycle.
     - passes (``tests/formal/hpf_testclk.sby``, commit ``bdff44d``), but
       its failing case is not yet kept among the test cases
   * - flat timing
     - Setup and hold across the lane boundary in every mode and corner, with
       both levels' final netlists and each lane copy's parasitics.
     - written (``flow/common/flat_sta.tcl``, ``make flat-top``), seen to fail
       on its kept cases; run on placed netlists only, since no sign-off run
       of a routed level exists yet
   * - IR sum
     - For each lane copy and rail, the lane's drop is at most 1.4%, the top's
       drop at the lane's pins at most 1.0%, and their sum at most 2.4%, under
       both loads (section 8.2). It writes the IR maps.
     - written (``flow/common/ir.tcl``, ``scripts/ir_sum.py``, ``make
       ir-sum``), seen to fail on its kept cases; on the placed databases it
       fails the top's share (section 8.2 figures in run top-05)
   * - SLVT share, hold-buffer share
     - Section 6.4, at each level.
     - written and seen to fail on its kept cases, to run on the final
       databases
   * - SRAM clock advance
     - Every SRAM clock pin is at least 40 ps ahead of its driving registers at
       FF.
     - in the clock stage (``reports/sram_clock_advance.txt``); it reports
       all 18 lane SRAMs and all 4 top SRAMs short (runs lane-04, top-05)
   * - floorplan and scan targets
     - Utilization, outline ratio, keep-outs, pin sides, macro orientation,
       chains and routing layers against sections 5 and 7.
     - written and seen to fail on its kept cases, runs on the placed lane in
       continuous integration

13.5 Continuous integration
---------------------------

Every landing runs the tests of the reference model and of the project's own
layout scripts, the ring counter proof, and the sign-off lock, design, bench,
coverage and mutant checks at both levels; coverage joined at RTL freeze
(section 13.2). It also
runs the lane's flow through placement, whose database gate fails on an
unconstrained endpoint, a constraint that matches nothing, an illegal macro or
an unconnected supply, and then the floorplan and scan target check. It runs
the early sign-off check on the placed lane and on the synthesized top. The
full rebuild with sign-off at both levels takes hours and runs outside
continuous integration.

13.6 Checks that do not apply
-----------------------------

ASAP7 has no antenna rules, so the antenna check has nothing to judge. The
flow's own LVS target fails as installed and is not used. LVS is judged by
sign-off, which allows no class of error beyond a stock block's.
