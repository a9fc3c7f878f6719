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

Each status changes as its test lands or its run is recorded.


1. Faults of the design review
==============================

The state of each fault is given in the table below.

.. list-table::
   :header-rows: 1
   :widths: 7 24 23 24 10 12

   * - ID
     - Fault
     - Fix in the design
     - Test or run
     - Rule
     - Status
   * - DR-01
     - records took flow and sequence from a reused descriptor, and the lane
       field had no source
     - ``hpf_lane`` segment table, ``hpf_merge`` lane field
     - ``hpf_top_tb +test=segtable``
     - Ports 2.5, 5
     - specified
   * - DR-02
     - hits in flight lost while a bank's hit waited
     - ``hpf_hitcol`` hit buffers, ``hpf_bankq`` pop credit
     - ``hpf_top_tb +test=backpressure``
     - Ports 2.5
     - specified
   * - DR-03
     - filter writes after a clear erased by the sweep
     - ``hpf_cdc`` clear acknowledge, ``hpf_lanecfg`` busy
     - ``hpf_top_tb +test=filter``
     - Ports 3.3
     - specified
   * - DR-04
     - same-flow hold missed the tail-store read
     - ``hpf_tailstore`` outstanding write-back check
     - ``hpf_top_tb +test=splice``
     - Ports 2.2
     - specified
   * - DR-05
     - a reset of one domain alone broke the command handshake
     - ``hpf_cdc`` reset by both resets, ``hpf_ahb`` ERROR response
     - ``hpf_top_tb +test=reset_core``, ``hpf_top_tb +test=reset_ahb``
     - Ports 3.1, 4.1
     - specified
   * - DR-06
     - shift-clock ring could start in an illegal state
     - ``hpf_testclk`` ring reload
     - ring counter proof from all 32 states
     - Ports 4.2
     - specified
   * - DR-07
     - SRAMs enabled in shift, shift-slot IR load too low
     - ``hpf_sram_64x256``, ``hpf_sram_128x64``, ``hpf_sram_2048x39``
     - scan shift simulation
     - Ports 4.2
     - specified
   * - DR-08
     - depth 3 and some segment lengths missed the line rate
     - ``hpf_pkg`` ``HPF_QDEPTH`` 4 to 6, ``hpf_segbuf`` one-cycle swap and
       splice
     - ``hpf_top_tb +test=workload``, ``hpf_top_tb +test=lengths``
     - Ports 6.2
     - specified
   * - DR-09
     - the eighteen lane macros did not fit
     - lane floorplan script, facing bank pairs
     - first lane floorplan and placement, congestion map
     - Spec 7.1
     - open
   * - DR-10
     - hold buffers on SRAM inputs over the 10% cap
     - lane clock-tree script, SRAM clock advance
     - post-route hold repair at FF, hold-buffer share, SRAM clock advance
     - Spec 6.3, 6.4
     - open
   * - DR-11
     - static IR failed at the ends of the lane column
     - top floorplan and power grid, die height
     - IR runs at both levels, IR sum
     - Spec 7.2, 8.1
     - open
   * - DR-12
     - lane latency from the input port cannot hold for buffered bytes
     - latency counted from window issue in ``hpf_lane``, residency bound
     - ``hpf_top_tb +test=latency``
     - Ports 6.1
     - specified
   * - SR-1
     - segment-table entry freed while its hits still waited
     - ``hpf_lane`` per-entry count of outstanding probes
     - ``hpf_top_tb +test=segtable``
     - Ports 2.5
     - specified
   * - SR-2
     - AHB reset during a clear let the sweep erase new writes
     - ``hpf_cdc`` waits for all lanes idle, lane busy kept through ``hresetn``
     - ``hpf_top_tb +test=reset_ahb``
     - Ports 4.1
     - specified
   * - SR-3
     - segments shorter than L never freed their entry and hung the lane
     - ``hpf_lane`` entry freed at end of issue with no probe outstanding
     - ``hpf_top_tb +test=segtable``
     - Ports 6.1
     - specified
   * - SR-4
     - first AHB transfer after ``hresetn`` lost in the synchronizer's delay
     - ``hpf_ahb`` address-phase registers without reset
     - ``hpf_top_tb +test=reset_ahb``
     - Ports 4.1
     - specified
   * - SR-5
     - IR limit not split between lane and top
     - both levels' sign-off configurations, IR script
     - IR runs at both levels, IR sum
     - Spec 8.2
     - open


2. Findings of later reviews
============================

The table above gains rows as later reviews find faults.
