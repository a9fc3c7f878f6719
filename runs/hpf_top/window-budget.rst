==========================================================================
Ingress input window: budget on run top-15's final database
==========================================================================

This study reads the setup and hold budget of the ``in_*`` input paths on
run top-15's final database, to find why the window has missed setup in
every run since top-10 (``hpf_top:slack`` in ``signoff/pending``) and what
clock latency would close it. It changes no file of the flow.

What was run: an OpenROAD session per corner on sign-off's own database
and parasitics of run top-15 (``signoff run --only timing``, folder
``top15_timing``), with the libraries that sign-off read, lane-09's timing
views and ``constraints/hpf_top.func.sdc`` read after
``set ::clock_tree_built 1``, as sign-off reads it. Clock arrivals are the
midpoint of early and late, the measure of the constraints' own
``at_mean_arrival``. A second session read run top-15's
``global_route.odb`` with the global route's estimates. The scripts were
scratch scripts outside the tree; they are not part of the flow.

1. Figures
==========

==================================  ===============  ===============
Figure (run top-15, final, func)    SS               FF
==================================  ===============  ===============
mean clk arrival at the top's       999.0 ps         618.7 ps
registers (lanes and SRAMs left
out, as the constraints count)
reference register of the input     ingress slot     ``beat_data[72]``
delays (nearest the mean)           0 bit 302
256 ``in_data`` capture registers   -48.8 to +1.7    -29.8 to +4.0 ps
against the mean                    ps (median       (median -25.3)
                                    -30.0)
lanes' clock pins                   574 to 599 ps    365 to 411 ps
``in_data`` setup slack             -203.1 to -64.1  met
                                    ps (median
                                    -154.1)
``in_data`` hold slack              met              +23.0 to +52.9 ps
                                                     (median +29.8)
==================================  ===============  ===============

The worst path, ``in_data[208]`` to ``u_ingress.port_beat[208]`` D, at SS:
reference clock (``u_ingress.slot[0][302]``) 1,068.1 ps (late, derated), input delay 590.0 ps, an input
buffer and nine hold buffers of 307.1 ps, capture clock 895.7 ps (early,
derated), uncertainty 27.3 ps, setup time 15.3 ps: slack -203.1 ps. The
same path at FF for hold: reference 579.3 ps (early), capture 638.4 ps
(late), the same ten cells 126.3 ps, hold time 6.7 ps, uncertainty 8.0 ps:
slack +52.9 ps. The path's delay at SS is 2.43 times its delay at FF.

On the global route database of the same run the ``in_data`` paths read
-226.3 to -154.2 ps of setup at SS and +19.5 to +46.6 ps of hold at FF
(median +29.1 ps): the hold buffers of the clock stage's repair already
gave about 23 ps more than the 6 ps margin before the detailed route.

2. The budget
=============

With the capture register and the reference register both at the mean
latency L (L at SS, about 0.619 L at FF), the 5% derates on both clock
paths and no reconvergence credit between them (the timer gives none
between a reference pin and a capture pin):

* setup at SS: path(SS) <= 909 - 590 - 27.3 - 15.3 - 0.10 L = 276.4 - 0.10 L
* hold at FF: path(FF) >= 0.10 x 0.619 L + 8.0 + 6.7 = 0.062 L + 14.7

With path(SS) = 2.43 path(FF), as on the worst path, both hold only while

  276.4 - 0.10 L >= 2.43 (0.062 L + 14.7), that is L <= 961 ps at SS.

Run top-15's L is 999.0 ps, so the window cannot close even with every
register at the mean and the hold buffers cut to the exact need: the best
is about -9 ps at SS. Each 100 ps taken off L gives about 25 ps; a margin
of 50 ps asks for L near 760 ps. What run top-15 adds to the ideal -9 ps:

* the capture registers stand about 30 ps before the mean at SS (setup
  lost) and 25 ps before it at FF, while the reference at SS stands
  18 ps after it;
* the hold buffers give 23 to 53 ps more than the hold needs at FF, which
  costs 2.43 times that at SS.

3. Where the latency is
=======================

The constraints count the mean over the top's own registers, and the
top's clock stage balances them against the lanes' registers, which stand
at the lane's clock pin plus the lane's inner latency. So
L = (clock port to the lane clock pins) + (lane inner latency):

* clock port to the lanes' clock pins: 574 to 599 ps at SS. In the worst
  path's clock: 155 ps from the port through two long-wire buffers to the
  tree's root ``clkbuf_0_clk``, three levels of the ``clk`` tree, a
  balance chain of three BUFx2 ahead of the core clock mux, the mux
  (``AO22x2`` R flavour, 113 ps at 150 ps of input slew) and two more
  long-wire buffers to ``clkbuf_0_core_clk``;
* the lane's inner latency: the lane's own register mean is 506.2 ps at SS
  from its clock pin (run lane-09's global route), of which the balance
  chains that hold the registers 170 ps behind the SRAM clock pins
  (``clock_balance_sram_lead_ps``, DR-10) are the largest part.

4. What would close it
======================

Not tried in a flow run. Both levels would change:

* the lane: the SRAMs' lead from an earlier point of the tree (their clock
  pins taken off the tree before it is built and joined to a branch about
  their lead ahead of the registers), in place of the delay chains on the
  register branches, for about 170 ps less inner latency;
* the top: the clock port nearer the root, and the clock muxes' drive
  (the R-flavour ``AO22x2`` at 150 ps of slew), for about 80 to 100 ps;
* the input paths: hold buffers cut to the need at FF on the global route,
  for about 23 ps at FF, 55 ps at SS.

These would take L from 999 ps to about 730 to 760 ps at SS, which the
budget above puts at about 50 ps of margin, and would cut the hold
buffers that the window takes (most of the top's 15.42% hold-buffer share
in run top-15).

5. Trial: the final stage's swaps stepping back to L
=====================================================

In run top-15's final stage the setup swaps took every cell of an input
path from R to SL together; where the path's hold through them then fell
under the 6 ps margin at FF, all of them went back (``in_data[208]``'s ten
cells: hold 35.9 to 5.9 ps, all undone), and 1,576 setup swaps were undone
in all. The swaps now step such cells back to L first, and then back to
their own flavour one cell a path a pass while a path is still under the
margin (``flow/common/eco_swap.tcl``, commits ``1966fda`` and ``0682fb8``).

The final stage was run again on a copy of run top-15's ``eco.odb`` with
lane-09's views (worktree at ``0682fb8``, the stage's own extracted timing,
not sign-off's):

=========================  ============  ============
Final stage, func          top-15        trial
=========================  ============  ============
setup at SS                -190.2 ps     -140.6 ps
setup at TT                -26.9 ps      +7.8 ps
hold at FF                 -20.2 ps      -20.2 ps
SLVT share                 10.27%        13.54%
=========================  ============  ============

The window is still open by 140.6 ps on this database; the trial's hold
figures in the test modes are top-15's. The swaps' change reaches the
lane's final stage too.
