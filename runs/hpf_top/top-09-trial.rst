===================================================================
top-09 trial, the top's port registers and command engine placed
===================================================================

This trial took the top through placement and the clock tree on run
lane-05's views, in a worktree of its own, to judge placement fixes for the
top's setup misses of run top-08 before the next top run. Figures are func
at SS on estimated wires (placement parasitics, ideal clocks at placement,
propagated clocks after the tree), from OpenSTA sessions on the trial's
databases; top-08's placement report passed all three path classes below
while its sign-off failed them by 180 to 390 ps, so the figures compare the
variants with each other and predict no sign-off figure.

1. What was placed
==================

The fixes are in ``flow/hpf_top/setup.tcl`` (``pin_spans``),
``flow/common/pins.tcl`` (ports held to a span of their edge where a level
defines ``pin_spans``; the lane defines none, so its pin constraints are the
same) and ``flow/hpf_top/floorplan.tcl`` (registers placed by query before
global placement, FIRM, six free sites apart):

* the ``in_`` ports on a 37 um span of the west edge beside the tail store
  (y 164 to 201 um);
* the ``ahb_`` ports on a 14 um span of the south edge under the lane column
  (x 169 to 183 um), with the AHB slave's port registers and every register
  that reaches an ``ahb_`` output (215) beside them;
* each lane's configuration stage (148 registers a lane) in the channel below
  its lane, under the ``cfg_`` pins;
* the command engine's registers (154) in the lane channel between lanes 1
  and 2, the middle of the column.

2. Figures
==========

===================================  =========  =========  =========  ===========  ===========
Worst slack (ps)                     top-08     base       trial      base, tree   trial, tree
                                     placed     placed     placed
===================================  =========  =========  =========  ===========  ===========
``in_`` inputs to port registers     +180.6     +186.9     +235.2     -164.7       -206.4
registers to ``in_ready``            +40.0      +38.6      +122.6     +50.7        +68.6
``ahb_hrdata``                       +24.2      +24.9      +395.0     +12.6        +369.0
broadcast, engine to stages          +187.8     +168.2     +396.3     +62.3        +245.5
worst of all (``scan_out``)          -647.8     -583.9     -584.7     -199.4       -244.0
===================================  =========  =========  =========  ===========  ===========

"base" is the same tree without the fixes; it reproduces top-08's placement
figures within 20 ps. The AHB slave's cells, which spanned y 4 to 211 um in
top-08, spanned y 1 to 12 um in the trial; the engine stood at most about 325
um from a stage, against 499 um in top-08.

3. What it showed
=================

* The AHB read multiplexer and the configuration broadcast are placement
  distance, and the fixes shorten both.
* The ``in_`` misses are not distance: in top-08's clock database the worst
  ``in_`` path is 18 um long. At SS the input delay's reference register is
  clocked late and the capture register early (789.5 against 692.2 ps), and
  at FF the port register is 86.5 ps later than the reference, so the hold
  repair put 9 to 10 BUFx2 (about 280 ps at SS) on every ``in_`` path.
  Placing the ``in_`` registers at the pins made that class 42 ps worse after
  the tree, so that group is left out of the committed script; the pin span
  stays. The fix is in the clock tree: the port registers clocked at the
  mean.
* TNS after the tree was worse in the trial (-44,515.6 ps on 325 endpoints
  against -25,361.7 ps on 292), mostly the ``in_`` class and ``scan_out``.
* The clock tree moved between placements (clk sinks 775.7 to 816.6 ps in the
  base, 1,024.5 to 1,080.4 ps in the trial without the ``in_`` registers),
  so one trial a variant does not separate the fixes from the tree.
* The global route of the trial's clock database, without the stage's
  repair, was still removing overflow at its extra iteration 28 of 50 when it
  was stopped; the same run on the base and on top-08 finished in about 14
  minutes. The fixes are not judged at the global route yet.
* Port-register clock spread: the ten early registers of top-08 are
  ``u_ingress.port_beat`` registers on three leaf buffers in the 6 um channel
  between the tail store's SRAM columns; they were 20 to 30 ps before the
  mean after the tree and about 23 ps more after routing. In the trial the
  clustered port registers spanned 779.8 to 810.0 ps after the tree, the
  earliest 19.7 ps before the mean. The routed ECO's port-register clock
  delays (``eco::port_register_clocks``) serve the top too once its
  ``route_eco`` is on.
