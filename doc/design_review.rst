=============
Design review
=============

The architecture of Barramundi-HPF was reviewed against the requirements before
design work began. Each fault below was shown by a concrete case worked through
the architecture step by step, and the architecture was then fixed. The fixes
stand in "Barramundi-HPF specification", whose sections the table names. Rows
DR-01 to DR-12 come from the first review, which took ordinary operation, then
limits, errors and mode changes, then the budgets. Rows SR-1 to SR-5 come from a
second review of the same architecture.

Severity is high for a fault that loses, corrupts or stops records, erases the
filter, or leaves the layout unbuildable. It is medium for a fault that misses
a target or fails only in test, and whose fix lies in a parameter, a script or
the test procedure. No fault was rated low. The state of each test and run is
kept in "Review status".

1. Faults
=========

The faults and their fixes are given in the table below.

.. list-table::
   :header-rows: 1
   :widths: 7 37 8 30 18

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - DR-01
     - With 128-byte segments at full load, segment A's last windows are still
       in flight when segment C's first beat rewrites the descriptor of A's
       buffer, so A's hits carry C's flow and sequence base. The record's lane
       field had no source, since the four lanes share one netlist.
     - high
     - An eight-entry segment table, written at the start of each segment's
       issue, whose index every window and probe carries (section 2.4).
       ``hpf_merge`` writes the lane field from the granted port (section 2.2).
     - ``hpf_lane_tb +test=reuse``, and the lane field in the
       ``hpf_top_tb`` runs
   * - DR-02
     - With ``cand_ready`` low the candidate FIFO fills and a bank's hit waits,
       but the two probes read in the cycles before still reach the bit test
       and their hits have nowhere to go. A repeated anchor puts every hit in
       one bank.
     - high
     - A four-entry hit buffer per bank. A bank pops its queue only when its
       free entries outnumber its reads in flight (section 2.6).
     - ``hpf_lane_tb +test=backpressure``, ``hpf_top_tb +test=backpressure``
   * - DR-03
     - A clear followed by a filter write: the clear was acknowledged once
       ``clk`` took it, about 8 ns later, so the write reached the lanes 15 to
       20 cycles into the 128-cycle sweep and was zeroed.
     - high
     - A clear is acknowledged only when the sweep has ended in all four
       lanes, and no write or read-back starts while a lane is busy (section
       2.7).
     - ``hpf_lane_tb +test=config``, ``hpf_top_tb +test=config``
   * - DR-04
     - Flow 5 sends a 5-byte segment at sequence 1000 and the next at 1005 on
       the following beat. The second first-beat read comes before the first
       write-back, finds the old expected sequence, and does not splice, so the
       windows at 998 to 1004 are never hashed.
     - high
     - A first-beat read waits while a write-back of the same flow is
       outstanding, from that segment's own first-beat read until its write
       (section 2.2).
     - ``hpf_top_tb +test=splice``
   * - DR-05
     - ``hresetn`` alone after an odd number of commands resets the request
       toggle, and the core side runs the reset value of the command on all
       lanes. ``rst_n`` alone during a write resets the acknowledge side, and
       the slave ends the write with OKAY although nothing was written.
     - high
     - Both sides of ``hpf_cdc`` are reset by the OR of both resets, each
       synchronized into the other domain. A command that finds the core side
       in reset ends with ERROR (section 4.4).
     - ``hpf_top_tb +test=core_reset``, ``+test=ahb_reset``
   * - DR-06
     - Powered up with ``test_mode`` at 1, the ring counter keeps its power-up
       state. 00000 gives no shift clock, 11111 holds every phase high, and
       10000 gives a 2 ns high time with no hold margin at the lockup latches.
     - medium
     - The ring is also loaded with 11000 whenever its state is not a rotation
       of 11000. Ten ``test_clk`` cycles precede the first shift (section 4.2).
     - ring counter proof from all 32 states, ``hpf_top_tb +test=scan``
   * - DR-07
     - In shift every SRAM sees its phase clock with enables from scan data.
       A lane's 18 macros then draw about 20 pJ a shift edge, 10.1 mW over the
       2 ns slot against 0.9 mW idle, so the shift-slot IR load was too low.
     - medium
     - Every SRAM wrapper holds chip enable and write enable low while
       ``scan_en`` is 1. Capture is unchanged (section 3).
     - scan shift simulation, which asserts no SRAM enable in shift
   * - DR-08
     - At depth 3 with one stall in four cycles, a 128-byte segment takes
       17 / 0.75 = 22.67 cycles and four lanes carry 22.59 bytes a cycle, below
       22.73. A 132-byte segment at L = 4 needs 17 issue groups, not 16.5.
     - medium
     - Depth 4 to 6, inside the requirements' 3 to 6. Swap and splice cost at
       most one cycle per segment, and groups are counted whole (sections 9.1
       and 10).
     - ``hpf_top_tb +test=workload``, ``+test=lengths``
   * - DR-09
     - Bank pins lie on one edge. A rotated row of eight banks needs 172.8 um
       of a 182 um lane. Unrotated rows of eight leave about 3 um of channel for
       276 pins, and the two buffers stacked do not fit the 86.8 um band.
     - high
     - Banks unrotated in R0 and MY, four facing pairs a row, each pair with a
       pin channel of at least 12 um onto the band. The buffers stand side by
       side at the band's west end (section 7.1).
     - runs lane-01 to lane-03, then the routed lane's
       congestion
   * - DR-10
     - The SRAM views need 50 ps of hold on every input at every corner. A
       lane's 1,696 SRAM inputs then need two to five BUFx2 each, 247 to
       618 um2 against a cap of about 392 um2.
     - medium
     - Each SRAM clock pin is clocked at least 40 ps ahead, at FF, of the
       registers that drive it. The outline is sized with the hold-buffer
       budget (sections 6.3 and 9.2).
     - post-route hold repair at FF in all modes, with the hold-buffer share
       and the SRAM clock advance checks
   * - DR-11
     - In a 570 um die, lane 3's north bank row lies 23 to 45 um beyond the
       last VDD row and lane 0's south row below the first VSS row. Their
       current flows one way, near 2.7% from SRAM power alone against 2.4%.
     - high
     - The die height and the column's place put every lane between bump rows
       and columns of both rails, with top logic in bands beyond the outer
       lanes (sections 7.2, 8.1 and 9.3).
     - IR maps at both levels read at the column ends, and the IR sum
   * - DR-12
     - A 2,048-byte segment is written at 32 bytes a cycle and read at 8, so
       its last byte waits about 192 cycles more than its first before issue.
       No lane with two 2 KB buffers holds 12 cycles from its input for every
       byte.
     - high
     - None for the requirement as worded. Latency is counted from window
       issue and the buffer residency is bounded separately. The reading is an
       open question on the requirements (section 11).
     - ``hpf_lane_tb +test=latency``, ``hpf_top_tb +test=latency``
   * - SR-1
     - A segment-table entry is freed when its last probe has been tested,
       while a hit still waits in a hit buffer under back-pressure. A new
       segment takes the entry, and the waiting record carries its flow and
       sequence.
     - high
     - An entry is freed only when its segment's issue has ended and every
       probe has missed or had its record written, counted per entry (section
       2.4).
     - ``hpf_lane_tb +test=reuse``
   * - SR-2
     - ``hresetn`` during a clear sweep clears the AHB side's view of it. The
       next filter write is carried out while the sweep still runs, and the
       sweep erases it.
     - high
     - The core side waits until all four lanes report idle before any filter
       command. The lanes' busy state is not reset by ``hresetn`` (section
       2.7).
     - ``hpf_top_tb +test=ahb_reset``
   * - SR-3
     - A segment shorter than L gives no probe, so no last probe ever frees its
       entry. Eight such segments fill the table and the lane stops for good.
     - high
     - An entry is freed at the end of its segment's issue when no probe is
       outstanding, including when none was queued (section 2.4).
     - ``hpf_lane_tb +test=short``, with more than 32 such segments
   * - SR-4
     - A transfer whose address phase falls in the first cycle after
       ``hresetn`` rises meets the slave's synchronized reset, still active,
       and is lost without an error.
     - medium
     - Address-phase registers without reset capture it. The data phase waits
       with ``ahb_hreadyout`` low until the internal reset ends, and the
       transfer is then carried out (section 4.4).
     - ``hpf_top_tb +test=ahb_reset``
   * - SR-5
     - The limit of 2.4% stands at each level. A lane at 2.0% from its pins and
       a top at 1.5% to the lane pins both pass, while a lane cell sees 3.5%
       from the bumps.
     - medium
     - Budgets of 1.4% inside the lane and 1.0% from the bumps to the lane
       pins, held by the project's IR sum script for every lane copy and rail.
       Sign-off cannot tighten the locked 2.4% of a level, so each level's own
       IR check holds 2.4% only (section 8.2).
     - IR runs at both levels, and the IR sum

Later changes to the architecture are reviewed in the same way, and their
faults are added to this table and to "Review status".

2. Review of the stall-decision and hit-collection change
=========================================================

After run lane-05, two paths of the lane missed the 909 ps cycle at SS after
routing: the stall decision into the window's clock-gate enable (-55.0 ps,
from a bank queue's slot valid bit) and the hit collection's credit bit into
its collect register (-48.3 ps). Two changes were proposed and reviewed
against the requirements and the specification alone, before their RTL:

* Change A (section 2.5): each bank queue keeps its free-slot thermometer in
  a register, so that the crossbar's free-slot check starts from a register
  instead of a count of the slot valid bits.
* Change B (section 2.6): the hit collection's round robin and hit
  multiplexer work from the buffers' head-valid bits alone, and the FIFO's
  credit bit gates only the result.

The review worked each change through reset, a pop and writes in one cycle
to a full or an empty queue, a group with more probes to one bank than
``HPF_QDEPTH``, filter writes and the clear sweep, scan, and the credit bit
set and clear on consecutive cycles. It found the faults below; the fix of
each was taken into the RTL.

.. list-table::
   :header-rows: 1
   :widths: 7 37 8 30 18

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - CR-1
     - The stall decision has two branches into the free-slot check: the
       bank fields through each window's rank, and the slot valid bits
       through their count. Change A shortens only the second, so a path
       that starts at the hash register stays as long.
     - medium
     - Change A goes ahead for the paths that start at a slot valid bit, as
       run lane-05's did. The gate enables of the stall decision also run
       ahead of their registers by the gate's delay and the tree below it,
       so the layout's clock gates take the faster SL flavour (section 6.3).
     - The next routed lane run's report of the clock-gate enables
   * - CR-2
     - An incremental form of the register (present count, less the writes,
       plus one on a pop) repeats the pop condition. A filter write or the
       clear sweep holds the pop while that copy counts it, the register
       then shows a free slot in a full queue, and the next window
       overwrites an unread probe; the offset never decays.
     - high
     - The register is written from the slot valid bits of the next cycle,
       the same terms that set and clear the bits, so it equals their count
       by construction (section 2.5).
     - ``tests/formal/hpf_bankq_free.sby``, and the same proof seen to fail
       on a copy with stale registers
   * - CR-3
     - A bench assertion on the register cannot bind in the synthesized and
       final netlists, where the benches also run, and it fires from a random
       start before the reset has acted.
     - medium
     - A formal proof on ``hpf_bankq`` with its inputs free replaces the
       assertion; the claim holds from the first reset on.
     - ``tests/formal/hpf_bankq_free.sby``
   * - CR-4
     - After scan shift the register, like the slot valid bits, holds any
       value. Functional traffic without a core reset after scan can then
       stall a lane or overwrite probes.
     - medium
     - The specification states that ``rst_n`` is applied after scan and
       before functional traffic (section 5.1). With the fix of CR-2 the
       register is right again one cycle after any start.
     - The four-state reset simulation of the routed lane
   * - CR-5
     - Change B names three users of the grant (the pop, the collect load,
       the round-robin pointer). The collect stage's valid bit, set from an
       ungated grant, writes a record twice when the credit bit is clear.
     - high
     - Only a collected hit, the grant with the credit bit set, pops its
       buffer, sets the collect valid bit, loads the collect register and
       moves the pointer (section 2.6).
     - ``hpf_lane_tb`` runs under back-pressure, and the lane's mutants

3. Review of the per-bank stall decision
========================================

After run lane-06, eleven clock gates of the lane missed setup at SS after
extraction, all behind the stall decision: the segment table's eight entry
gates through the allocation (worst -44.3 ps), the window's row gate
``u_cur_gate`` (-35.8 ps), the hash unit's data gate (-11.4 ps) and the
window register's gate (-7.4 ps). Four ways were proposed: hold
multiplexers at D, a decision registered one cycle early, clock-tree changes
alone, and a shallower decision. The review weighed them against the
requirements, the specification and the proposal alone, before their RTL,
and accepted the last with conditions:

* The crossbar decides per bank that the group is complete: each bank's
  pending windows are sorted into a thermometer, which meets the bank's
  free-slot thermometer, and the 16 results are ANDed (section 2.5). The
  acceptances, the accepted bits and the ranks stay as they were.
* Each entry of the segment table loads the waiting segment's flow and
  sequence base whenever the segment's issue can start and the entry is the
  lowest free one, so that the entry gates are enabled by registers alone
  (section 2.4).

The review asked whether the change keeps the fixed behaviour and whether
the proposed proofs suffice, and it named the risks of reset, hold, timing,
area and scan capture. Its findings are below, with severities as section 1
defines them. Each row names the test that answers it, and an open row says
what is missing.

.. list-table::
   :header-rows: 1
   :widths: 7 37 8 30 18

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - CR-6
     - The per-bank form equals the in-order rule only if it keeps every term
       of the former decision: window valid, the accepted bits, a full
       segment table and a full candidate FIFO. Without the accepted bits a
       bank would count again, in a group's later cycles, the windows that it
       took in an earlier one.
     - high
     - A window is pending when it is valid and not yet accepted, as before.
       A full table holds a segment's start before the window register, and
       a full FIFO holds the banks' pops and so their free slots; both reach
       the decision through the same terms as before (section 2.5).
     - ``tests/formal/hpf_xbar_done.sby``, which compares every output and
       the accepted bits with the former crossbar; the lane's port trace
       comparison below
   * - CR-7
     - The early load replaces the rule that an entry is written at the start
       of its segment's issue. A hit from a segment's last probe waits in a
       hit buffer under back-pressure; if the entry were free by then, a
       waiting segment would overwrite it and the record would take the new
       flow and sequence.
     - high
     - None needed in the RTL: an entry is freed only when its count is zero,
       and a hit keeps its probe counted until its record is written (SR-1,
       section 2.4). A free entry is therefore named by nothing in flight.
       A bench of its own checks this in every cycle, with every index
       holder, and checks that each entry in use holds the flow and sequence
       of its allocation.
     - ``tests/test_lane_index.py``: passes on the ten lane bench runs, with
       1,159 early loads in all, and fails on
       ``tests/cases/hpf_segtab_early_free.sv``, whose entries are freed one
       probe early (both the bench and the checks pass on the former RTL)
   * - CR-8
     - Equal stall counts say nothing about the records' contents or order,
       ``seg_ready``, the configuration read-back or the counters, and a
       proof of the table that looks only at entries in use assumes CR-7.
     - medium
     - The decision is proved equal at each depth (CR-9). The lane's ports
       and its stall decision were compared cycle by cycle, old RTL against
       new, on the ten bench runs. A proof of the lane's ports from reset
       with ``scan_en`` free was not made; the lane holds 18 SRAMs and 9,302
       flops. The index checks of CR-7 stand in for it, as the review
       allows.
     - port trace comparison against the RTL of commit ``d26efd3``:
       ``seg_ready``, ``cand_valid``, ``cand_data``, ``cfg_busy``,
       ``cfg_rdata`` and the stall decision equal in every cycle of all ten
       runs (82,191 cycles); ``lane_latency_cycles 7`` and
       ``conflict_stalls_per_kcycle 57.7`` from both
   * - CR-9
     - The proof must hold at each ``HPF_QDEPTH`` from 4 to 6, and any
       invariant it rests on, such as legal thermometer codes, must itself be
       proved.
     - medium
     - The proof runs at each depth from a copy of the package. It leaves
       the free-slot inputs free, so it rests on no invariant of the queues.
     - ``tests/formal/hpf_xbar_done.sby`` (k-induction, depths 4, 5 and 6),
       and the same proof seen to fail on
       ``tests/cases/hpf_xbar_bank_off.sv``
   * - CR-10
     - With a synchronous reset the segment's start condition keeps its old
       value for one edge, so an entry gate may open in the reset cycle. A
       valid bit behind an entry gate would then need the reset in the
       gate's enable.
     - medium
     - No valid bit lies behind the entry gates: they hold only the flow and
       sequence base. The entries' use and open bits and their counts are on
       the free-running clock with the reset. A load in the reset cycle
       writes a free entry.
     - ``scripts/reset_sim.py`` on the placed netlist of the changed RTL
       (trial, not a recorded run): PASS, and every one of the 172
       clock-gate enables, the entry gates' among them, is known from the
       second clock edge to the end of the run, 512 cycles after the
       release. The stall decision and the table-full term have no net of
       their own in the netlist and are not shown apart. The simulation
       reads netlists only; Icarus does not read the RTL (a packed array
       parameter in ``hpf_hash``)
   * - CR-11
     - The shallower logic shortens the min paths into the accepted bits and
       the decision's flops, while hold buffers already take 8.38% of the
       standard-cell area (run lane-06) against the 10% cap. The timing gains
       were scaled from a trial without wires, and the queue writes (hash
       register to the free-slot registers and slot gates, -29.6 ps, 99
       endpoints) are not touched.
     - medium
     - Open: only a routed run answers hold, the gates' setup with the
       tree and the SLVT share. The queue writes are not changed and stay
       open.
     - a routed lane run on the changed RTL
   * - CR-12
     - The area was given as 0.6% of the lane, and the entry registers now
       load in more cycles, which the IR load does not include. The gates run
       on their functional enables in scan capture, so the mutants must reach
       the sorting network.
     - medium
     - The measured synthesis figures stand instead (given below). The IR
       load is not updated yet. One of the 30 mutants drawn over all modules
       lies in the sorting network and is caught.
     - ``make synth-lane``; the lane's mutant run

The review's verdict was to accept the change with five conditions. Their
state at this change:

.. list-table::
   :header-rows: 1
   :widths: 40 14 46

   * - Condition
     - State
     - Test or run
   * - 1. The lane's port equivalence, old against new, or the check that
       every index in flight names an entry in use, passes.
     - met by the index checks
     - ``tests/test_lane_index.py`` (CR-7). No proof of port equivalence was
       made; the port trace comparison of CR-8 is a simulation of the
       bench's ten runs, not a proof.
   * - 2. The decision proof passes at each depth, and its failing copy is
       kept among the test cases.
     - met
     - ``tests/formal/hpf_xbar_done.sby`` at ``HPF_QDEPTH`` 4, 5 and 6;
       ``tests/formal/hpf_xbar_done_broken.sby`` on
       ``tests/cases/hpf_xbar_bank_off.sv`` fails as it must (CR-9).
   * - 3. A routed run shows the eleven gates passing at SS, hold passing at
       FF in all three modes, hold buffers under 10% and SLVT at 25% or
       less.
     - open
     - No routed run of the changed RTL exists. Its placement with the
       settings of run lane-06, timed as the flow's placement report times
       (SS, ideal clocks, placement parasitics), is given below.
   * - 4. The queue-write endpoints are fixed or listed as pending
       sign-off items.
     - open
     - Neither; the change does not touch the queue writes.
   * - 5. The specification and the review tables are updated.
     - met
     - "Barramundi-HPF specification", sections 2.4, 2.5 and 13.4; this
       section; "Review status", section 2.

Measured figures of the change, each against the same figure of the RTL of
commit ``d26efd3`` (the RTL of run lane-06):

* Synthesis (``make synth-lane``): 52,531 cells against 51,857 (+674,
  +1.3%); standard-cell area 7,029.7 um2 against 6,966.4 um2 (+63.4 um2,
  +0.91%); 9,302 flops and 172 clock gates in both.
* Lane bench (``signoff run signoff/hpf_lane.toml --only
  lock,design,bench,coverage,mutants``): every run passes, with
  ``lane_latency_cycles`` 7 and ``conflict_stalls_per_kcycle`` 57.7 (250
  stall cycles in 4,330 active cycles), the same as the former RTL's.
  Coverage 100% of 539 lines and 169 branches; mutants 29 of 30 caught in
  all modules and 18 of 20 in control logic. One drawn mutant lies in the
  sorting network (bank 9, a stage-2 bit inverted) and is caught by the run
  ``+test=random +seed=2``.
* Placement (trial on the changed RTL, settings of run lane-06, not a
  recorded run), worst setup slack of the gate enables and their sources,
  against run lane-06's placed database timed the same way:

  ===============================  ==================  ==================
  Endpoint                         Run lane-06         Changed RTL
  ===============================  ==================  ==================
  ``u_cur_gate`` enable            +38.6 ps            +32.3 ps
  from the hash register           +42.9 ps            +32.3 ps
  from the free-slot registers     +89.4 ps            +192.6 ps
  from the accepted bits           +38.6 ps            +53.4 ps
  ``u_win_gate`` enable            +93.4 ps            +125.1 ps
  hash unit's data gate enable     +89.6 ps            +141.6 ps
  entry gate enables               +34.6 to +52.3 ps   +342.8 to +371.1 ps,
                                                       no path from the
                                                       decision
  accepted bits, D                 +37.4 ps            +36.6 ps
  ===============================  ==================  ==================

  The free-slot branch gains about 100 ps and the entry gates leave the
  decision. The hash register's branch into ``u_cur_gate`` gains nothing
  here: the decision itself stands about 20 ps earlier in the synthesized
  netlist, but the logic that follows it into ``cur_load`` was mapped
  deeper. Synthesis and placement time these paths with ideal clocks, on
  which they have over 30 ps of slack; the gates' lead over their registers
  appears only with the clock tree.
* Hold at the same placement, FF, ideal clocks: the shortest paths into the
  accepted bits keep their margin, +91.8 ps from the hash register (run
  lane-06: +93.9 ps), +100.4 ps from the free-slot registers (+95.3 ps) and
  +31.1 ps from the accepted bits themselves (+29.4 ps). Hold with the
  clock tree is open (CR-11).
