=========================================
hpf_lane synthesis and placement settings
=========================================

The lane runs of this folder were made with the settings below. They are set
in ``flow/synth/synth.tcl``, ``flow/common/library.tcl`` and
``flow/hpf_lane/*.tcl``, and the reasons for each departure from the stock
flow are given there.

1. Synthesis
============

The settings of synthesis are given in the table below.

=========================  ====================================================
Setting                    Value
=========================  ====================================================
Frontend                   ``read_slang`` with ``-I rtl``, top ``hpf_lane``
Hierarchy                  flattened
Liberty                    SS (0.63 V, 100 C), LVT, RVT and SLVT, fakerams typical
Flip-flops                 LVT ``DFFHQNx1`` by ``dfflibmap``
Clock gates                ``clockgate -pos ICGx1_ASAP7_75t_R``, 4 flops or more
Register names             ``splitnets`` and ``rename -wire`` on the flops
Adder map                  none
ABC script                 ``strash; dch; map -B 0.9; topo; stime -c; buffer -c;
                           upsize -c; dnsize -c`` with a delay target of 909 ps
ABC driver and load        ``BUFx2_ASAP7_75t_L``, 3.898 fF
Cells not used             ``*x1p*``, ``*xp*``, ``SDF*``, ``DFFHQx4``,
                           ``DFFASRHQN*``, ``DFFLQ*``, ``ICG*`` (ABC only)
Ties and buffers           ``TIEHIx1``, ``TIELOx1``, ``BUFx2`` of LVT
=========================  ====================================================

2. Scan swap
============

Every ``DFFHQNx1..x3`` becomes the ``SDFHx1..x3`` of its flavour. SE goes to
``scan_en``. SI takes the flop's own QN until the chains are stitched. SE of
every clock gate that synthesis inferred moves from its tie cell to
``scan_en``. No flop is left out in the lane.

3. Floorplan and power grid
===========================

The settings of the floorplan and the grid are given in the table below.

=========================  ====================================================
Setting                    Value
=========================  ====================================================
Utilization                53%, standard cells, taps and macros over the core
Hold-buffer budget         10% of the scan netlist's standard-cell area
Aspect ratio               1.4 : 1 (width : height)
Core margin                1.08 um on each side
Banks                      0 to 7 south, 8 to 15 north, pairs MY then R0
Pin channel                (core width - 8 x 16.72 um) / 4, at least 12 um
Segment buffers            MY at the west core edge, R0 across a 16 um channel
Rows and taps              1 um halo round macros, tap every 25 um
Pins                       M4 on west and east edges, M5 on the south edge,
                           clear of the macros at each edge
Grid                       M1 and M2 rails, M5 0.12 um and M6 0.288 um straps at
                           5.4 um, M5 straps at 2.7 um over every SRAM,
                           supply pins on M6
=========================  ====================================================

4. Placement
============

The settings of placement are given in the table below.

=========================  ====================================================
Setting                    Value
=========================  ====================================================
Constraints                ``constraints/hpf_lane.func.sdc``, ``scan_en`` freed
Corner                     SS, platform RC, clock wires estimated on M5
Cells not used             ``*x1p*``, ``*xp*``, ``DFFHQx4``, ``DFFASRHQN*``,
                           ``DFFLQ*``
Buffers                    synthesis buffers removed, ports buffered
Pins                       placed again after a first global placement
Global placement           timing and routability driven, density 0.60
Repair                     ``repair_design``, then ``repair_timing -setup``
                           and ``repair_design`` again after detailed placement
                           (from lane-03)
Supplies                   ``global_connect`` after the last detailed placement,
                           for the cells that the repairs add
Routing layers             signals M2 to M6, clocks M4 to M6, adjustment 0.25
Threads                    8
=========================  ====================================================

5. Placed timing report
=======================

The report is made at SS with ideal clocks, the functional constraints, 5%
derates on cells and nets, 10% on the SRAMs, 27.3 ps of setup and 8 ps of hold
uncertainty. Congestion is the overflow of a global route of the placed
database.
