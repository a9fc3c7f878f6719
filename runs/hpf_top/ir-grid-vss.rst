==============================================================================
The top's VSS share of the static drop: cause and grid change
==============================================================================

On run top-13's routed top the project's IR script read the top's VSS share
at the lanes' M6 pins as 1.139% to 2.125%, over the 1.0% of
"Barramundi-HPF specification", section 8.2, on every lane (record
"ir-top-13, the project's IR runs on run top-13's routed top", section 3).
This record gives the cause, a change of the top's grid script, and a trial
of the change on a copy of that database. No flow stage and no sign-off
ran; the grid change is laid out in the next top run.

Summary:

* Every VSS M7 strap of runs top-10 to top-13 lies across a break between
  two of the lane abstract's 1.8 um M6 pin shapes, so pdngen makes each VSS
  M6 to M7 via 0.448 um wide, against 0.544 um on VDD, and 0.048 um off the
  strap's centre line. OpenROAD's power-grid analysis then joins those via
  nodes to the strap in a chain that meets the VSS M8 rows on one side only:
  the lanes' VSS current of the band runs up to 29 um on M7 to the far row.
  At the worst pin that chain gives 9.31 mV of the 14.88 mV (section 2).
* With the M7 straps moved 0.274 um so that no strap lies across a break,
  the VSS share reads 0.867% to 1.112% (section 4, run grid-m7).
* With one more M8 and M9 strap of each rail 12.5 um past each bump bundle
  as well, VSS reads 0.757% to 0.939% and VDD 0.531% to 0.716% (run
  grid-m7-x89). ``flow/hpf_top/pdn.tcl`` now makes both changes.

1. Databases, runs and settings
===============================

* ``route.odb``: run top-13's routed top (read only), lane-07's
  ``final.odb``, and the results of ``make ir-lane-func``,
  ``ir-lane-shift``, ``ir-top-func``, ``ir-top-shift`` and ``ir-sum`` on
  them (the runs of record "ir-top-13, the project's IR runs on run
  top-13's routed top", at commit ``e77257e``).
* Trial grids: ``flow/hpf_top/ir_grid_trial.tcl`` removes every special and
  signal wire of ``route.odb`` and the supply ports' M9 pins, runs pdngen
  with the top's grid and the settings of the table, removes the M2 to M5
  stacks in front of the pin edges as the route stage does
  (``IRC_PIN_CLEAR=4.5``), and writes a new database. Every trial took the
  pin-edge M5 pairs of run top-13's pdn stage (``IRC_M5_PAIRS="26.27 52.622
  63.144"``). One thread, 4.5 to 5.7 minutes, 4.86 GB at most.
* IR runs: ``make ir-top-func`` with ``IR_TOP_DB`` the trial database and
  ``IR_DIR`` the trial's folder, whose ``hpf_lane`` is the lane's results
  above; 6.5 to 8.5 minutes at 4 threads, 5.44 GB at most (the second
  session; the first holds 0.62 GB while it runs). Typical corner, 0.70 V,
  functional constraints with OpenSTA's default activity (no simulation),
  each lane at lane-07's 76.06 mW, 333.10 mW in all.

==================  ================  ===================  ==============================
Run                 M7 offset (um)    M8 strap shifts      M9 strap shifts
==================  ================  ===================  ==============================
grid-ctrl           1.0 (stock)       stock                stock
grid-m7             0.726             stock                stock
grid-m7-m8w         0.726             -10 -6 0 6 10        stock
grid-m7-m89w        0.726             -10 -6 0 6 10        -10 -6 0 6 10
grid-m7-x8          0.726             -6 0 6 12.5          stock
grid-m7-x89         0.726             -6 0 6 12.5          -6 0 6 12.5
==================  ================  ===================  ==============================

"Stock" is the former list, -6 -3 0 3 6 um from each bump row's or
column's centre line, of which pdngen makes only -6, 0 and 6 (section 5).
The M7 offset counts from the core's west edge (x 1.08 um) to the first
strap's centre.

The rebuilt grid of grid-ctrl has the shapes of ``route.odb`` on M6 to M9
(the same counts of straps and of M6-M7, M7-M8 and M8-M9 vias on each
rail, and the same via widths) and reads the same figure at every lane
copy's pins. Its worst VDD drop of the whole top is a top cell in the row
at y 201.15 um beside a tail-store SRAM (6.27 mV, ``_13463_`` at x 41.7 um),
the row that pdngen leaves without stacks when it rebuilds a grid on a
routed placement (record "IR causes at the top: where the top's static
drop comes from", section 6); in
``route.odb`` the worst VDD drop is at a lane's pins (5.95 mV).

2. Cause
========

Where the current of the spot goes
----------------------------------

The drop at each segment comes from a run of the project's IR script on
``route.odb``'s load pieces (``build/ir/hpf_top/func/loads.odb``) with
OpenROAD's per-segment current output added (``-enable_em``, from a
scratch wrapper of ``flow/common/ir.tcl``; run em-ctrl). It read the same
figures as the project's run (VSS 14.88 mV at
``ir_load_u_lane1_VSS_4616``, x 170.556 um, y 263.745 um). Lane 1's spot
is top x 144.0 to 176.2 um, y 263.6 to 301.7 um. Near it the rails' M8
bundles are VSS at y 243 to 257 and 293 to 307 um and VDD at y 268 to
282 um; the pads are VSS at (150, 250), (150, 300), (200, 250) and
(200, 300) um, VDD at (175, 275) um.

===========================================================  ============  ============
Reading (run em-ctrl, lane 1's spot)                         VSS           VDD
===========================================================  ============  ============
M6 to M7 vias in the spot                                    18.99 mA      18.56 mA
M7 to M8 vias at x 144 to 176 um, rows of the rail below     10.98 mA      --
M7 to M8 vias at x 144 to 176 um, rows of the rail above     33.40 mA      --
M7 to M8 vias at x 144 to 176 um, row through the spot       --            23.08 mA
M8 to M9 vias at the pad (150, 300) / (200, 300)             19.72 /       --
                                                             16.38 mA
M8 to M9 vias at the pad (150, 250) / (200, 250)             7.32 /        --
                                                             8.30 mA
M8 to M9 vias at the pad (175, 275)                          --            24.02 mA
Largest current in an M9 segment                             0.85 pA       1.8 nA
===========================================================  ============  ============

* M9 carries no current. A rail's M8 rows and M9 columns meet only under
  its own pads, where the sources are, so the current reaches a pad on M8
  alone: from M7 to the nearest M8 row of its rail, along that row to the
  pad.
* On VDD the spot lies under the VDD row and next to its pad, so its
  current rises from M7 into the row over it.
* On VSS the spot's south edge lies 6.6 um from the VSS row at y 257 um,
  yet 33.40 mA of the M7 current at those columns enters the rows at
  y 293 to 307 um and 10.98 mA the rows at y 243 to 257 um.

Why the VSS current runs north
------------------------------

The VSS M7 straps stand at x 1.808 + 1.8 k um (0.544 um wide) and the
lane's M6 pin shapes break every 1.8 um at top x 70.656 + 1.8 k um: each VSS
strap, over each lane, lies across a break (x 169.208 to 169.752 um across
the break at 169.656 um). pdngen makes the M6 to M7 via on the overlap of
the strap and one pin shape, so 13,804 of the 13,920 VSS M6 to M7 vias over
the lanes are 0.448 um wide with 6 cut columns, centred 0.048 um west of
the strap's centre line; the other 116 are 0.096 um wide at the pins' west
ends. Every VDD strap lies between breaks and has 0.544 um vias with 7
columns on its centre line (16,444 over the lanes, 116 of 0.052 um at the
pins' east ends). Counted on ``route.odb``.

OpenROAD's analysis joins the nodes of a strap by taking them in order of
x, then y, and tying each to its nearest node not yet taken. On a VDD
strap all nodes lie on the centre line and form one chain along it. On a
VSS strap the via nodes at x 169.432 um come before the M7 to M8 via nodes
at x 169.480 um: the via nodes from y 263.745 to 290.745 um form a chain
that meets the strap's other nodes only at y 293.025 um, the south edge of
the VSS row above, and no segment joins y 258.345 to 263.745 um. The
current output shows it on every VSS strap of the spot. Along the strap
at x 169.48 um the chain carries 43, 236, 416, 569, 719 and 844 uA north
from y 263.745 to 293.025 um; at 0.737 ohm a um (0.401 ohm a square on
0.544 um) that is 9.31 mV. Over the spot's 18 VSS straps the chains bring
14.19 mA into the row above and 0.51 mA into the row below.

At the worst pin the 14.88 mV so falls as 9.31 mV on the M7 chain, 4.90 mV
on the M8 row at y 294.9 um from x 169.5 to 157.0 um (the pad's edge; up
to 4.83 mA in one node chain of the row), and 0.67 mV in the vias and the
pad. The via width itself is a smaller part: 6 of 7 cut columns raise the
resistance of each VSS M6 to M7 via by a sixth.

Lanes 2 and 3 read less because their spots lie differently against the
VSS rows (lane 2 at y 377.04 um, lane 3 at 540.576 um).

Why run top-10 read lower
-------------------------

Run top-10's routed top read VSS 1.076% to 1.337% (9.36 mV worst) and VDD
0.861% to 1.073% (7.51 mV) with the former script, which placed one load
piece of 10.735 um on each whole M6 strap piece of the lane's loads. The
comparison, read on run top-10's ``final.odb`` and on ``route.odb``:

* Loads: the same. Run top-10's lane ``loads.csv`` and this one are the
  same file byte for byte (lane-07's functional run, 76.06 mW a lane).
* Grid on M6 to M9: the same. Straps and vias on M6 to M9 have the same
  counts on each rail (M6-M7 vias 25,129 VDD and 25,025 VSS, M7-M8 8,235
  and 7,728, M8-M9 945 and 756), the lanes stand at the same places, and
  the M7 offset is 1.0 um in both.
* Lane pins: run top-10's abstract gave each M6 supply strap as one shape
  (29 a rail), so its VSS vias over the lanes are 0.544 um wide (16,204),
  on the strap's centre line. Top-13's abstract gives 3,480 shapes a rail.
* Script: 10.735 um load pieces placed whole in top-10; one piece on each
  1.8 um pin shape in top-13.

The trial of the former script on ``route.odb`` ("ir-top-13, the
project's IR runs on run top-13's routed top", section 6) read VDD
7.51 mV, as in top-10, and VSS 16.55 mV against top-10's 9.36 mV: with the
loads, the grid and the script alike, only the VSS vias differ. Run
grid-m7 below, with the vias back on the centre line and the current
script, reads 7.78 mV; the 1.8 um pieces read 1.5 to 1.7 mV less than the
10.735 um pieces (same record, section 6), which accounts for most of the
rest against top-10's 9.36 mV.

3. The change
=============

``flow/hpf_top/pdn.tcl``, with ``flow/hpf_top/pdn_m7.tcl``:

* M7 offset. ``lane_pin_breaks`` finds, from each lane instance and the
  lane master's M6 supply pin shapes, the x of every break between two
  shapes of one strap; ``m7_strap_offset`` gives the offset that puts every
  break in the middle of a gap between two straps (0.178 um from each),
  the nearer of the two to the stock 1.0 um: 0.726 um for run top-13's
  floorplan, the straps 0.274 um west. It stops if the breaks stand at more
  than one place in the 1.8 um pitch, and keeps 1.0 um if the lane's pins
  are whole. ``check_m7_breaks`` runs after pdngen and stops the stage if
  any M7 supply strap lies across a break. The pdn stage's inputs in the
  Makefile now include ``pdn_m7.tcl``.
* Bump straps. Each M8 row and M9 column bundle is -6, 0 and 6 um from the
  bump's centre line, as pdngen made it before, and one strap of each rail
  stands at 12.5 um, in the middle of the 11 um between the two rails'
  bundles and off every pad (a rail's strap at 12.5 um lies 4.5 um from the
  other rail's bundle). On the 50 um bump pitch each rail then has four
  2 um straps on M8 and on M9 instead of three. The bump pattern is kept,
  and every pad still covers only its own rail's straps
  (``scripts/bump_sources.py`` found an M9 strap of its rail under each pad
  of grid-m7-x89).

4. Trial figures
================

The top's share at each lane copy's M6 pins, functional load, in mV and
percent of 0.70 V (``summary.txt`` of each run's ``hpf_top/func``). The
first column is the project's run on ``route.odb`` (same record, section
3). Runs grid-m7-m8w and grid-m7-m89w are given in percent only.

=======  ====  =============  =============  =============  =============  =============  =============  =============
Copy     Rail  route.odb      grid-ctrl      grid-m7        grid-m7-m8w    grid-m7-m89w   grid-m7-x8     grid-m7-x89
=======  ====  =============  =============  =============  =============  =============  =============  =============
u_lane0  VDD   4.48 0.641%    4.48 0.641%    4.53 0.647%    0.675%         0.836%         4.15 0.593%    4.11 0.587%
u_lane1  VDD   4.66 0.666%    4.66 0.666%    4.70 0.671%    0.689%         0.881%         3.75 0.536%    3.71 0.531%
u_lane2  VDD   5.95 0.849%    5.95 0.849%    5.97 0.853%    0.858%         1.038%         4.83 0.690%    4.80 0.685%
u_lane3  VDD   5.67 0.811%    5.67 0.811%    5.73 0.818%    0.844%         1.010%         5.05 0.721%    5.01 0.716%
u_lane0  VSS   13.06 1.866%   13.06 1.866%   7.70 1.099%    1.105%         1.195%         6.33 0.904%    6.13 0.875%
u_lane1  VSS   14.88 2.125%   14.88 2.125%   7.78 1.112%    1.128%         1.217%         6.78 0.969%    6.57 0.939%
u_lane2  VSS   7.98 1.139%    7.98 1.139%    6.07 0.867%    0.877%         0.968%         5.47 0.781%    5.30 0.757%
u_lane3  VSS   10.02 1.431%   10.02 1.431%   6.78 0.968%    0.983%         1.071%         5.51 0.787%    5.32 0.760%
=======  ====  =============  =============  =============  =============  =============  =============  =============

The worst VSS pin of grid-m7 and grid-m7-x89 is in lane 1 at x 172.356 um,
y 274.545 um and y 279.945 um: the middle of the VSS mesh cell, under the
VDD pad (175, 275). The worst VDD drop of the whole top in grid-m7-x89 is
the rebuild's row at y 201.15 um (6.12 mV, 0.875%, ``hold22284``), against
6.27 mV in grid-ctrl (section 1).

grid-m7-m8w and grid-m7-m89w read worse than grid-m7 because pdngen left
out the straps at -6 and 10 um of each bundle (2 um from their neighbours)
and kept -10, 0 and 6 um: the bundle moved off the pad's centre, and on M9
the strap at -10 um lies outside the 16 um pad.

IR sum of grid-m7-x89 with lane-07's own drop (``scripts/ir_sum.py --load
func build/ir/hpf_lane/func build/trial/ir_x89/hpf_top/func``): every row
passes; VSS sums 1.802% to 1.984%, VDD 1.758% to 1.943%.

Shift slot of lane 1, the worst lane, on grid-m7-x89 (``make
ir-top-shift IR_SLOTS=u_lane1``, lane 1 at the lane's stand-in shift load,
the other lanes idle): at lane 1's pins VDD 3.75 mV (0.536%) and VSS
6.59 mV (0.942%), against 4.71 mV (0.674%) and 14.75 mV (2.107%) on
``route.odb``; the other lanes' pins read under 0.3 mV. With the lane's own
shift drop (VSS 8.53 mV, 1.219%) the VSS sum is 2.161%, the VDD sum
1.635% (``scripts/ir_sum.py --load shift build/ir/hpf_lane/shift
build/trial/ir_x89/hpf_top/shift_u_lane1 --copies u_lane1``: PASS).

5. Signal routing room
======================

``flow/hpf_top/grid_signal_overlap.tcl`` counts the signal wire and via
shapes of ``route.odb`` on a layer that a trial grid's supply shapes
overlap or come within the layer's minimum spacing of:

==============  =====================  =======================  ============================
Layer           Signal shapes          Against grid-ctrl        Against grid-m7-x89
==============  =====================  =======================  ============================
M7              1,127                  0 overlap, 0 near        1,067 (296 nets) overlap,
                                                                6 (2 nets) within 0.032 um
M8              0                      0                        0
M9              0                      0                        0
==============  =====================  =======================  ============================

* M8 and M9 carry no top signal: the top routes up to M7
  (``top_routing_layer`` in ``flow/hpf_top/setup.tcl``). The added M8 and
  M9 straps cost no routing.
* On M7 the straps keep their width and pitch and move 0.274 um west, so
  the signal wires of ``route.odb``, which lie in the former gaps, mostly
  fall on the moved straps; the next route lays them in the new gaps. The
  M7 tracks (pitch 0.064 um from x 0.016 um, 0.032 um wires and spaces) that
  keep a wire's spacing to every strap number 1,523 of 5,203 across the die
  at the stock offset and 1,518 at 0.726 um (computed from the strap and
  track grids, not routed).

Also found: the former bump-strap list asked for five straps a bundle on a
3.0 um pitch, but pdngen made three (runs top-10 to top-13 and every trial
here); it leaves out a 2 um strap 1 um or 2 um from a strap it placed
before on the same layer. The comment of ``pdn.tcl`` now says three.

6. Commands
===========

From the worktree, build folder ``build/trial`` (a trial ``T`` is one of
``ctrl m7 m8 m89 x8 x89``, the runs of section 1 in that order)::

  IRC_DB=build/hpf_top/route.odb IRC_OUT_DB=build/trial/grid_T.odb \
    IRC_M5_PAIRS="26.27 52.622 63.144" IRC_PIN_CLEAR=4.5 \
    IRC_M7_OFFSET=... IRC_M8_SHIFTS="..." IRC_M9_SHIFTS="..." \
    openroad -no_init -exit -threads 1 flow/hpf_top/ir_grid_trial.tcl
  make ir-top-func IR_TOP_DB=build/trial/grid_T.odb IR_DIR=build/trial/ir_T
  make ir-top-shift IR_SLOTS=u_lane1 IR_TOP_DB=build/trial/grid_x89.odb IR_DIR=build/trial/ir_x89
  python3 scripts/ir_sum.py --load func build/ir/hpf_lane/func build/trial/ir_x89/hpf_top/func
  GSO_ROUTED_DB=build/hpf_top/route.odb GSO_GRID_DB=build/trial/grid_T.odb GSO_LAYERS="M7 M8 M9" \
    openroad -no_init -exit -threads 1 flow/hpf_top/grid_signal_overlap.tcl

grid-ctrl took ``IRC_M7_OFFSET=1.0``; the others the default (``lanes``).
Run grid-m7 ran with ``m7_strap_offset`` before its database-unit argument
was added; the offset, 0.726 um, is the one the committed procedure gives
(``tests/test_pdn_m7.py``).

Checks seen to fail on a bad input:

* ``check_m7_breaks`` on ``route.odb`` (straps at 1.0 um) stopped with
  "119 M7 supply straps lie across a break of the lanes' M6 pin shapes";
  on the trial grids at 0.726 um it found none.
* ``m7_strap_offset`` stops on breaks at two places in the pitch
  (``tests/test_pdn_m7.py``, which also checks that the stock offset lies
  across every break of run top-13 and that the offset puts the breaks
  0.178 um from the straps for six lane positions).

7. Not run, not done
====================

* ``flow/hpf_top/pdn.tcl`` itself did not run: no flow stage ran. The
  trial script builds the same grid with its settings; the next top run's
  pdn stage is the first run of the committed script.
* Sign-off's ir check: not run. It reads the same lane abstract and, if it
  analyses with the same OpenROAD analysis, meets the same via nodes.
* The trials rebuild the grid on run top-13's routed placement with the
  signal wires removed; placement, route and timing on the new grid are
  not known. The moved M7 straps put 1,067 of ``route.odb``'s M7 signal
  shapes on a strap, so ``route.odb`` itself is not a valid layout with
  the new grid.
* ``make ir-top-shift`` ran the slot of lane 1 only, the worst lane; the
  other four slots and ``make ir-sum`` over both loads were not run on the
  trial grid. The shift load is the stand-in (no shift simulation).
* The functional load is the default activity, not a simulation.
* The analysis' strap model: the chain joining of off-centre nodes also
  applies to the M7 to M8 via arrays on M8 (nodes at several y across a
  2 um strap); the M8 part of the drop (4.90 mV at the worst pin of
  grid-ctrl) may carry it too. Not studied.
* The row at y 201.15 um beside the tail-store SRAMs loses its stacks in
  every rebuild; it is not part of this change.
