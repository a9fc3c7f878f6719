==========================================
Barramundi-HPF ports, registers and timing
==========================================

Barramundi-HPF screens reassembled TCP payload for the anchor prefixes of up
to 4,096 signatures. Segments enter on a 256-bit stream, are spread over four
lanes, are hashed eight windows a cycle in each lane, and are looked up in a
blocked Bloom filter. Each hit leaves as a 64-bit candidate record for the
exact-match verifier. This document states what is seen at the ports and
registers of the top (``hpf_top``) and of the lane (``hpf_lane``), fully enough
to verify from. Cycle counts are cycles of ``clk`` unless another clock is
named. The hashing and length masking follow "FPGA implementation of fast
patterns search" (Machaczek, Russek, Jamro, Wiatr), sections 2.1 and 3.


1. Top ports
============

All ports of ``hpf_top`` are listed in the table below. Budgets are measured
from the mean clock arrival at the registers.

======================  =====  ===========  ====  =========================================================
Port                    Dir    Width        Edge  Function
======================  =====  ===========  ====  =========================================================
``clk``                 in     1            W     core clock, 909 ps (1.1 GHz)
``rst_n``               in     1            W     core reset, active low, asynchronous
``in_valid``            in     1            W     ingress beat valid
``in_ready``            out    1            W     ingress beat accepted when high with ``in_valid``
``in_data``             in     256          W     payload, byte *i* on bits [8i+7:8i], byte 0 first in the stream
``in_bytes``            in     6            W     valid bytes of the last beat, 1 to 32, ignored on other beats
``in_last``             in     1            W     last beat of a segment
``in_fin``              in     1            W     end of flow, read on the last beat
``in_flow``             in     12           W     flow ID, the same on every beat of a segment
``in_seq``              in     32           W     sequence number of the beat's first byte
``cand_valid``          out    1            E     candidate record valid
``cand_ready``          in     1            E     record taken when high with ``cand_valid``
``cand_data``           out    64           E     candidate record (section 4)
``hclk``                in     1            S     AHB-Lite clock, 1,818 ps (550 MHz), asynchronous to ``clk``
``hresetn``             in     1            S     AHB-Lite reset, active low, asynchronous
``ahb_hsel``            in     1            S     slave select
``ahb_haddr``           in     32           S     address, of which bits [4:2] select the register
``ahb_htrans``          in     2            S     transfer type, where NONSEQ and SEQ start a transfer
``ahb_hwrite``          in     1            S     write when high
``ahb_hsize``           in     3            S     transfer size, of which only word (3'b010) is accepted
``ahb_hburst``          in     3            S     burst type, not used by the slave
``ahb_hprot``           in     4            S     protection, not used by the slave
``ahb_hwdata``          in     32           S     write data
``ahb_hready``          in     1            S     previous transfer complete on the bus
``ahb_hreadyout``       out    1            S     this slave's transfer complete
``ahb_hrdata``          out    32           S     read data
``ahb_hresp``           out    1            S     1 for ERROR
``test_clk``            in     1            S     test clock, 2,000 ps (500 MHz)
``test_mode``           in     1            S     1 in shift and capture, static during test
``scan_en``             in     1            S     1 in shift
``scan_in``             in     8            S     chain inputs
``scan_out``            out    8            S     chain outputs
======================  =====  ===========  ====  =========================================================

``ahb_hburst``, ``ahb_hprot`` and ``ahb_haddr[31:5]`` are ignored. The budgets
in function mode are given in the table below.

=================  ==========================================  ================================
Interface          Input and output delay                      Clock
=================  ==========================================  ================================
``in_``            590 ps maximum, 0 ps minimum                ``clk``
``cand_``          410 ps maximum, 0 ps minimum                ``clk``
``ahb_``           727 ps maximum (40%), 0 ps minimum          ``hclk``
``scan_``          545 ps maximum, 0 ps minimum                ``clk``
=================  ==========================================  ================================

In shift and capture each tester window counts from its phase's mean
arrival at the registers, which follows the edge at the ``test_clk`` port
by the clock tree's latency. The tester changes ``scan_in`` within 1 ns after
``shift_clk0``'s arrival, 1,000 ps of input delay. It strobes ``scan_out``
and the ``in_``, ``cand_`` and ``ahb_`` outputs within 1 ns before
``shift_clk4``'s, 1,000 ps of output delay. It changes the ``in_``,
``cand_`` and ``ahb_`` inputs, ``rst_n`` and ``hresetn`` 4 to 5 ns after
``shift_clk4``'s arrival, with ``test_clk`` held low, an input delay of
4,000 ps least and 5,000 ps most ("Barramundi-HPF specification", section
5.1). In function mode the tester holds ``test_clk`` low.


2. Ingress stream
=================

2.1 Beats and segments
----------------------

A beat is accepted in a cycle in which ``in_valid`` and ``in_ready`` are both
high. A segment is the run of beats from the first beat after reset or after a
beat with ``in_last``, up to and including the next beat with ``in_last``.
Every beat but the last carries 32 bytes. The last beat carries ``in_bytes``
bytes, the lowest-numbered bytes of ``in_data``. A segment holds 1 to 2,048
bytes (at most 64 beats). A longer segment is not allowed, and the block's
behaviour for one is not defined. ``in_flow`` and ``in_seq`` of the first beat
name the segment. ``in_fin`` of the last beat ends the flow.

``in_ready`` is a register output. A sender may change ``in_valid`` and the
payload at any time. ``in_ready`` is low while ``rst_n`` or its
synchronizer holds the core in reset, and during the tail-store sweep of
2,048 cycles that follows every core reset. After ``rst_n`` falls,
``in_ready`` and ``cand_valid`` may stay high up to the third rising edge of
``clk`` (the fourth when the synchronizer's first stage resolves late), and
fall at the edge at which the reset reaches the logic behind them. A beat
accepted until then is lost with its segment, and a record taken until then
is valid. It stays low for at least 2,048
cycles after ``rst_n`` is released and is high again by 2,064 cycles after
it.

2.2 Splicing
------------

Each flow has one tail-store entry with a valid bit, a tail of up to seven
bytes, the tail length and the low 16 bits of the expected sequence number.
When a segment's first beat is taken, its flow's entry is read. The segment is
spliced when the entry is valid and its expected sequence equals
``in_seq[15:0]`` of the first beat. The spliced stream is then the tail bytes
(T, ``tail_len`` bytes, oldest first) followed by the segment's bytes (D).
Otherwise T is empty.

When the segment's last beat has been taken, the entry is written back. The
new tail holds the last ``min(7, |T| + |D|)`` bytes of T followed by D, the
expected sequence is ``in_seq + \|D\|`` (low 16 bits) of the first beat, and the
entry is valid. With ``in_fin`` the entry is written invalid.

A segment's first-beat read waits while a write-back for the same flow is
outstanding. A write-back is outstanding from its segment's first-beat read
until the entry has been written. So a segment always sees the entry that
its flow's previous segment wrote. A write-back and a first-beat read of the
same tail-store pair in one cycle: the write goes first, and the read waits
one cycle. A one-beat segment of the same flow directly behind another
one-beat segment therefore waits 4 cycles before its first beat is taken
from the ingress buffer.

After every core reset all 4,096 entries are written invalid (2,048 cycles, in
both pairs at once).

2.3 Windows
-----------

With anchor length L (4 to 8), a window at position p of the spliced stream
is the eight bytes p to p+7. Bytes L to 7 of the window are replaced by zero
before hashing. A window is issued when its first L bytes lie inside the
spliced stream (p + L <= \|T\| + \|D\|) and it starts no earlier than the last
L-1 tail bytes (p >= \|T\| - (L-1), and p >= 0). Windows that start in the
segment's last L-1 bytes are issued with the next segment of the flow, after
splicing. So each window of a flow's byte stream is issued exactly once when
every segment is spliced and issued with the same anchor length, and no
window is issued twice.

The sequence number of a window is the sequence number of its first byte:
``seq = first-beat in_seq - |T| + p`` (modulo 2^32). A window is spliced when
p < \|T\|.

While ``CTRL.ENABLE`` is 0 segments are still taken, spliced and written
back, but no window is looked up and no record is made.

2.4 Hash
--------

Each masked window is hashed with CRC-32C, exactly as in the table below.

====================  ==================================================
Item                  Value
====================  ==================================================
Polynomial            0x1EDC6F41 (reflected form 0x82F63B78)
Input order           byte 0 of the window first, each byte LSB first
Initial value         0xFFFFFFFF
Output                reflected, then XOR 0xFFFFFFFF
Check value           ``crc("123456789") = 0xE3069283``
Length                always eight bytes, masked bytes included as zero
====================  ==================================================

The 32-bit result h gives the fields below. Bits h[31:29] are not used.

=========  ============  ===========================================
Field      Bits of h     Use
=========  ============  ===========================================
bank       [3:0]         one of 16 filter banks
word       [10:4]        one of 128 words of 64 bits in the bank
bit A      [16:11]       first bit position in the word
bit B      [22:17]       second bit position in the word
bit C      [28:23]       third bit position in the word
=========  ============  ===========================================

A window hits when bits A, B and C of filter word (bank, word) are all 1.
Bits A, B and C may coincide. To load a signature, software hashes its first
L bytes padded with zeros to eight bytes and sets its three bits. The filter
is the same in every lane.

2.5 Candidate records
---------------------

Each hitting window gives exactly one record. The record's fields are given in
the table below.

===========  ======  ===========================================================
Bits         Width   Field
===========  ======  ===========================================================
[63:52]      12      flow ID of the segment
[51:20]      32      sequence number of the window's first byte
[19:18]      2       lane that looked the window up (0 to 3)
[17:14]      4       bank (h[3:0])
[13:7]       7       word (h[10:4])
[6:1]        6       bit A (h[16:11])
[0]          1       1 when the window starts in the tail (spliced)
===========  ======  ===========================================================

Records may leave in any order, across segments, flows and lanes. The set of
records is exact: no hit is lost or repeated, including while ``cand_ready``
is low for any time. A record waits on ``cand_valid`` until it is taken, with
``cand_data`` stable.


3. AHB-Lite slave
=================

3.1 Transfers
-------------

The slave is AHB-Lite, 32 bits wide, on ``hclk``. A transfer starts when
``ahb_hsel``, ``ahb_hready`` and ``ahb_htrans[1]`` are high. Only word
transfers to the registers below, with ``ahb_haddr[1:0]`` zero, are accepted.
Any other transfer, including any transfer to offset 0x1C, gets a two-cycle
ERROR response at the start of its data phase and changes nothing. Reads and
writes of the local registers (FDATA_LO, FDATA_HI, STATUS, RDATA_LO,
RDATA_HI, and reads of CTRL and FCMD) have no wait state. A write to STATUS,
RDATA_LO or RDATA_HI ends with OKAY and changes nothing.

A write to CTRL or FCMD is a command for the core side. The first cycle of
its data phase is always a wait cycle, in which the write data is checked.
A command word that is refused (section 3.2), or a command that finds the
core domain in reset, then gets the two-cycle ERROR response. Otherwise the
data phase is held with ``ahb_hreadyout`` low until the command has been
carried out, and then ends with OKAY. A command that sees the core domain
enter reset while it waits ends with ERROR. If the core side had already
passed it to the lanes, it may have been carried out, a clear in part, so
software repeats it; otherwise it is not carried out.

3.2 Registers
-------------

The register map is given in the table below. Offsets are ``ahb_haddr[4:0]``.

======  ==========  ======  ============  ===============================================================
Offset  Name        Access  Reset         Fields
======  ==========  ======  ============  ===============================================================
0x00    CTRL        RW      0x0000_0008   [3:0] ANCHOR_LEN (4 to 8), [8] ENABLE, written by a command
0x04    STATUS      RO      0x0000_0000   [0] BUSY (a command is in progress), [1] CORE_RESET
0x08    FDATA_LO    RW      0x0000_0000   filter word bits [31:0] for FCMD
0x0C    FDATA_HI    RW      0x0000_0000   filter word bits [63:32] for FCMD
0x10    FCMD        RW      0x0000_0000   [6:0] ROW, [11:8] BANK, [13:12] LANE, [17:16] COUNTER, [26:24] OP
0x14    RDATA_LO    RO      0x0000_0000   read-back or counter bits [31:0]
0x18    RDATA_HI    RO      0x0000_0000   read-back bits [63:32]
======  ==========  ======  ============  ===============================================================

A CTRL write with ANCHOR_LEN outside 4 to 8 ends with ERROR and changes
nothing. CTRL is read from the AHB side's copy. CTRL, FCMD, RDATA_LO and
RDATA_HI change only when a command ends with OKAY, and at the resets of
section 4.1. Bits of CTRL, STATUS and FCMD that the table does not name read
0.

STATUS.BUSY reads 1 while a command's handshake between the clock domains
is pending, while the core side's command engine is working, or while any
lane is busy with a command or a clear sweep. The core side's part is seen
through a synchronizer. CORE_RESET reads 1 while the core domain is in reset,
as seen through a synchronizer. It reads 0 again within twelve ``hclk``
cycles after ``rst_n`` is released.

The FCMD operations are given in the table below.

====  ==============  =====================================================================
OP    Name            Action
====  ==============  =====================================================================
0     FILTER_WRITE    write {FDATA_HI, FDATA_LO} to word ROW of bank BANK in all four lanes
1     FILTER_READ     read word ROW of bank BANK of lane LANE into RDATA_HI, RDATA_LO
2     CLEAR           write zero to all 2,048 words of every lane, ending when all four lanes are done
3     COUNTER_READ    read counter COUNTER of lane LANE into RDATA_LO, with RDATA_HI set to 0
4-7   none            ERROR response
====  ==============  =====================================================================

Each lane has four 32-bit counters that wrap and are cleared by the core
reset. They are given in the table below.

=======  ===========  ==========================================================================
Counter  Name         Counts
=======  ===========  ==========================================================================
0        WINDOWS      windows issued for lookup, added as each group is issued
1        STALLS       stall cycles, in which the crossbar holds a group that the bank queues
                      cannot take whole
2        CANDIDATES   records written to the lane's candidate FIFO
3        ACTIVE       cycles in which a group waits at the crossbar, which are issue cycles
                      plus stall cycles
=======  ===========  ==========================================================================

STALLS counts every cause that keeps a bank queue full when a group needs
it. Bank conflicts within a group are one cause. Records held back by
``cand_ready`` fill the hit buffers and then the queues, and a clear sweep
stops every bank's reads, so both add stall cycles once the queues are full. A cycle in which issue
waits for a free segment-table entry is counted by neither STALLS nor ACTIVE.

3.3 Command outcomes
--------------------

A filter write and a probe read of the same bank in one cycle: the write goes
first and the probe reads one cycle later. Probes already read see the old
word. A filter write, read-back or counter read is started only when every
lane has finished its previous command, including a clear sweep. A clear is
acknowledged only when the sweep has finished in all four lanes. So no filter
write or read-back overlaps a sweep. While a sweep runs, probes wait in their
queues (section 3.2, STALLS).

A CTRL command takes effect for segments whose issue starts after it has been
acknowledged. Segments already in issue keep the anchor length and enable
that they started with. The order between the acknowledge and segments that
start issue in the same few cycles is free. So the first segment of each
flow after a change of ANCHOR_LEN may miss or repeat the windows that start
in the last 7 bytes before it.

AHB-Lite has one transfer in its data phase at a time, so a second command
cannot arrive while one is pending. The master holds the next address phase
until ``ahb_hreadyout`` rises.


4. Resets and modes
===================

4.1 Resets
----------

Each reset port goes through a two-flop synchronizer into a synchronous
reset. In test mode (``test_mode`` high) the synchronizer is bypassed and the
port drives the reset directly. A reset must be held low for at least three
cycles of its clock.

``rst_n`` alone resets the core domain: the ingress, tail store, dispatcher,
lanes, merger and the core side of the command handshake. Segments in flight
and records not yet taken are lost. ``in_ready`` stays low until the
tail-store sweep has ended. The filters keep their contents, except that a
clear sweep in progress stops part way, so software clears again. CTRL returns
to its reset value on both sides. A command transfer waiting at the slave ends
with ERROR.

``hresetn`` alone resets the AHB slave and the AHB side of the handshake.
``ahb_hreadyout`` is high and ``ahb_hresp`` is OKAY while it is in reset,
except for a transfer held as the next paragraph states. The core side of the
handshake is reset too, through a synchronizer, and CTRL returns to its reset
value on both sides. Traffic continues. A command that the core side had
already passed to the lanes may still be carried out. A clear sweep already
running in the lanes continues to its end, and the next filter command waits
until all four lanes are idle, so a sweep begun before the reset cannot erase
a later write.

A transfer whose address phase falls in any cycle after ``hresetn`` has been
released is executed, including an address phase sampled at the first rising
edge of ``hclk`` at which ``hresetn`` is high. While the slave's
synchronized reset is still active, the data phase of such a transfer is held
with ``ahb_hreadyout`` low, and the transfer is carried out once the reset has
ended. The bus must hold ``ahb_hready`` high while ``hresetn`` is asserted,
so that no state left from power-up is taken for such a transfer.

A reset of either domain resets the handshake on both sides. So no reset
makes the core side repeat a command that it has already finished.

4.2 Modes
---------

The modes are given in the table below.

=========  =============  ===========  ==========================================
Mode       ``test_mode``  ``scan_en``  Clocks
=========  =============  ===========  ==========================================
func       0              0            ``clk``, ``hclk``
shift      1              1            ``shift_clk0`` to ``shift_clk4`` from ``test_clk``
capture    1              0            one pulse of each shift clock
=========  =============  ===========  ==========================================

The shift clocks are made from ``test_clk`` by a five-bit ring counter. At
each rising edge of ``test_clk`` the ring is loaded with 11000 while
``test_mode`` is 0 and whenever its state is not a rotation of 11000, and is
rotated otherwise. Shift clock k (0 to 3 for lanes 0 to 3, 4 for the top's own
registers) is ring bit k gated with ``test_mode``. After a load of 11000,
shift clock 0 rises at the next rising edge of ``test_clk``. Shift clock k
then rises at 2k ns and falls at 2k + 4 ns in a 10 ns period. Ten
``test_clk`` cycles are applied before the first shift. While ``scan_en`` is
1 every SRAM has chip enable and write enable low.


5. Lane ports
=============

The lane ``hpf_lane`` is the hardened partition, placed four times. Its ports
are given in the table below. Every input lands in a register before any other
logic.

=====================  =====  =====  =====================================================
Port                   Dir    Width  Function
=====================  =====  =====  =====================================================
``clk``                in     1      lane clock (``clk`` in func, its shift clock in test)
``rst_n``              in     1      synchronous reset, active low, registered at the top
``seg_valid``          in     1      segment beat valid
``seg_ready``          out    1      beat accepted when high with ``seg_valid``
``seg_data``           in     256    payload, as ``in_data``
``seg_bytes``          in     6      valid bytes of the last beat, 1 to 32
``seg_first``          in     1      first beat of a segment
``seg_last``           in     1      last beat of a segment
``seg_flow``           in     12     flow ID, read on the first beat
``seg_seq``            in     32     sequence number of the first byte, read on the first beat
``seg_tail``           in     56     tail bytes, read on the first beat (below)
``seg_tail_len``       in     3      tail length 0 to 7, read on the first beat
``cand_valid``         out    1      record valid
``cand_ready``         in     1      record taken when high with ``cand_valid``
``cand_data``          out    64     record, with bits [19:18] at 0 for the top to write
``cfg_anchor_len``     in     4      anchor length 4 to 8, read at the start of each segment's issue
``cfg_enable``         in     1      lookup enable, read at the start of each segment's issue
``cfg_valid``          in     1      one-cycle command strobe, sent only while ``cfg_busy`` is low
``cfg_op``             in     2      0 write, 1 read, 2 clear, 3 counter read
``cfg_bank``           in     4      bank for write and read
``cfg_row``            in     7      row for write and read, and in row[1:0] the counter
``cfg_wdata``          in     64     filter word for write
``cfg_busy``           out    1      high from the cycle after ``cfg_valid`` until the command is done
``cfg_rdata``          out    64     read-back or counter data, valid once ``cfg_busy`` falls
``scan_en``            in     1      scan shift enable
``scan_in``            in     8      chain inputs
``scan_out``           out    8      chain outputs
=====================  =====  =====  =====================================================

The tail field ``seg_tail`` holds the last seven bytes of the flow before the
segment, byte j on bits [8j+7:8j], byte 6 the newest. With ``seg_tail_len`` n
below 7 only bytes 7-n to 6 are meaningful.

``seg_ready`` is high while the lane has a free segment buffer or is filling
one. Once the lane has taken a segment's first beat, ``seg_ready`` stays high
through the segment's last beat. A lane holds two segment buffers of 2,048
bytes, one filling while the other is issued. Records leave the lane's
``cand_`` port in any order, at most one a cycle.

A lane command keeps ``cfg_busy`` high for 1 cycle for a filter write or a
counter read, 3 cycles for a read-back and 128 cycles for a clear.


6. Timing seen at the ports
===========================

6.1 Lane
--------

The lane's fixed delays, with ``cand_ready`` high and no conflict, are given
in the table below. Each bank reads one probe a cycle, hit or miss. A probe
conflicts when it finds an earlier probe still waiting in its bank's queue,
as the second of two windows of one group in one bank does.

======  ======  =================================================================
Name    Cycles  From, to
======  ======  =================================================================
D       3       last beat accepted at ``seg_`` (idle lane), to the segment's splice cycle
LAT     7       issue cycle of a window, to its record on ``cand_valid``
======  ======  =================================================================

A segment's issue is one splice cycle, which issues the windows that start in
the tail, and then one cycle for each group of eight windows at segment byte
offsets 8c to 8c+7, up to the last window that is issued. So a segment of
\|D\| bytes takes 1 + ceil((\|D\| - L + 1) / 8) issue cycles without stalls (1
when \|D\| < L). A segment whose issue starts with ``cfg_enable`` low is
dropped in one cycle, takes no issue cycle and gives no record. A group that
cannot be taken whole by the bank queues leaves its rest for the next cycle,
and each such cycle is a stall cycle. A cycle in which issue waits for a free
segment-table entry is not a stall cycle (section 3.2). A window's issue cycle
is the issue cycle of its group, which for a window that starts in the tail
is the splice cycle. Lane latency is LAT, at most 12 cycles, counted from
issue. Its origin is issue rather than the lane's input, because a byte waits
in the segment buffer for its turn. Without stalls a byte is issued at most 581
cycles after its beat is accepted (the previous segment's 257 issue cycles,
the segment's own 64 fill cycles and 257 issue cycles, and D).

6.2 Top
-------

The top's fixed delays, with an idle block, are given in the table below.

======  ======  =================================================================
Name    Cycles  From, to
======  ======  =================================================================
A       4       beat accepted at ``in_``, to the same beat at a lane's ``seg_``
B       2       record on a lane's ``cand_valid``, to the record on ``cand_valid``
======  ======  =================================================================

A record therefore leaves the block LAT + B = 9 cycles after its window's
issue cycle. For a segment that enters an idle block, a window of group c
leaves A + D + 1 + c + LAT + B = 17 + c cycles after the segment's last beat
is accepted at ``in_``.

The block carries at least 22.73 bytes a cycle (200 Gb/s at 1.1 GHz) on random
payload in segments of 128 bytes or more, offered at 32 bytes a cycle.
