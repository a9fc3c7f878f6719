==========================================================================
lane-08, the lane with its clock edits and margins at the global route
==========================================================================

This run took the lane from synthesis to its routed, final database on a
new machine, with the RTL of run lane-07 (``bc2fbe3``) and the flow of the
branch ``wt-lane08`` (commits ``03f007c`` to ``8281376``). It carries one
change of method against lane-07: the misses that lane-07's routed ECO had
to mend (runs/hpf_lane/lane-07.rst, sections 9 to 13) are met before the
detailed route instead, at the global route, where a repair is routed with
every other net in the one full route:

* the ECO stage's clock-pin edits, made on the global route's parasitics
  (``flow/common/route_edits.tcl``): the lockup latches' clock pins up one
  buffer, leaf clock buffers over 52 ps at TT to the SL flavour, and the
  launch-clock advance of late launching registers;
* margins in the global route's repair (settings in
  ``flow/hpf_lane/backend.tcl``): transition and capacitance 25%, setup
  20 ps, and 9 ps more hold margin at the segment buffer's ``buf_tail`` and
  ``desc_head`` registers and 6 ps more at ``bank_word``, with the TT
  corner loaded beside SS and FF.

Stages ran at 8 threads.

1. Synthesis to clock tree
==========================

Synthesis, placement and the clock stage repeated run lane-07 exactly:
placement +3.9 ps worst setup at SS with no failing endpoint (425 s), and
after the clock stage's repair -68.2 ps setup (TNS -581.8 ps) and +6.0 ps
hold (1,196 s). The machine was new, so every stage ran from an empty
build folder.

2. Global route: three tries
============================

Each try ran the global route stage on the same clock-stage database. The
global route itself gave no overflow (641,061 um of wire; M2 41.1%, M3
33.4%, M4 30.3%, M5 13.9%, M6 13.0%).

=====  ==========================  ==================================  ==============================================
Try    Settings                    Result                              Decision
=====  ==========================  ==================================  ==============================================
1      setup margin 20 ps, hold    port-register tolerance 35 ps       stopped at 22:35 UTC in the hold repair
       margin 15 ps at every       moved 267 clock pins up a buffer:
       register, transition 25%,   the 8 lockup latches and 259 of
       corners SS, TT, FF          the segment buffer's input
                                   registers, which then stood about
                                   60 ps before the mean; hold before
                                   the repair -95.4 ps
                                   (``u_segbuf.buf_tail[92]`` D)
2      as 1, port-register         8 latches moved, 9 clock buffers    not routed: the hold buffers alone would take
       tolerance 44 ps             to SL, 3 launch pins moved;         the hold-buffer share over the
                                   about 5,570 hold buffers (+2.6%     specification's 10% (8.15% in lane-07)
                                   cell area); setup -33.1 ps at the
                                   ``in_data`` port registers, hold
                                   -4.0 ps at FF (2,986 s)
3      as 2, hold margin 6 ps      569 hold buffers (+0.9%); setup     routed
       with 9 ps more at           -28.9 ps at ``u_segbuf.in_tail[23]``
       ``buf_tail`` and            D, hold -12.3 ps at FF at
       ``desc_head`` and 6 ps      ``u_lanecfg.cmd_wdata[14]`` SI, TNS
       more at ``bank_word``       -230.1 ps (1,554 s)
=====  ==========================  ==================================  ==============================================

The clock edits of try 3 (``reports/route_clock_edits.txt``): the eight
lockup latches from 583.2 to 583.4 ps at SS, 59.7 to 59.9 ps after the
port registers' mean of 523.5 ps, to the input net of their leaf buffer
(538.7 ps there); nine leaf clock buffers to SL, among them the driver of
``u_window.seg_entry[0..2]`` (56.8 ps at TT on this stage's parasitics,
63.4 ps extracted in lane-07); and three launching registers
``u_xbar.accepted_q[2,3,6]``, 15.2 to 20.1 ps after the mean, up one
buffer. The setup repair with its 20 ps margin resized 909 cells (858 to
a faster flavour) and added 5 buffers, and left 44 endpoints inside the
margin, the worst 0.1 ps under 0.

Two effects remain after the hold repair of try 3, which had ended with
every endpoint at its margin:

* the worst setup paths are the input ports' paths into the segment
  buffer's port registers. ``seg_tail[23]`` reaches ``in_tail[23]`` through
  seven hold buffers (about 290 ps at SS), which the hold check of the port
  at FF asks for against the port registers' clock;
* the scan inputs of ``u_lanecfg.cmd_wdata``, sized up to SDFHx4 by the
  setup repair, read hold down to -12.3 ps at FF on the saved database,
  after the legalization and the incremental global route that follow the
  hold repair: the launch ``bank_word[387]`` is clocked at 308.0 ps and the
  capture at 373.8 ps. Their leaf buffer ``clkbuf_leaf_72_clk_regs`` takes
  58.9 ps there against 34.8 ps on the clock stage's database (placement
  estimate, hold +8.4 ps on the same path), so the capture clock came
  24 ps later. The stage has no hold pass after the legalization; a second
  hold pass on the legalized, rerouted database is the next change to the
  stage.

Try 3 went to the detailed route at 00:11 UTC: it carries the clock edits
and the transition margin aimed at lane-07's clocks and transition misses,
a fourth try would have left no time to route in this session, and the
final stage's flavour swaps take small hold and setup misses.

3. Detailed route
=================

The detailed route of try 3's database started at 00:11 UTC at 8
threads. Its result, the final stage and sign-off follow in a later commit
of this record.
