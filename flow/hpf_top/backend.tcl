# ============================================================================
# backend.tcl : hpf_top settings for scan stitching, clock tree and routing
# ============================================================================
# Read by the stages after placement only, so that a change here does not
# redo synthesis, floorplan or placement.

# Scan chains
# Each chain runs through lanes 0 to 3 and then the top's own segment. The
# segments are slabs of rows 10 um high, walked from the north edge down,
# so that each ends towards the scan ports on the south edge.
set scan_chains          8
set scan_band_direction  horizontal
set scan_band_um         10.0
set scan_lockup_pattern  ""
set scan_blocks          {u_lane0 u_lane1 u_lane2 u_lane3}
set scan_block_chains    build/hpf_lane/scan_chains.txt
# Each top segment ends on a register of the core clock mux (clk), since
# scan_out is timed on clk in the functional mode (stitch.tcl says why).
set scan_segment_end_clock u_clkmux_core.u_mux

# Scan order by leaf clock buffer after the tree
# The segments are ordered by rows before the tree exists, so 2,346 of the
# 3,898 links of run top-15 joined flops on different leaves, and those
# links carried every one of its 2,437 hold cells on scan links (study
# "Hold buffers of the top: where they go and what would cut them",
# section 3). The clock stage reorders each segment by the balanced tree's
# leaves before its repair (flow/scan/leaf_order.tcl says how); the ends
# of each segment stay.
set scan_leaf_order 1

# Timing repair effort after the tree and at global route
# Paths that miss by more than sizing and buffering can mend (clock-gate
# enables behind the tree's latency) otherwise hold the repair for an hour.
# The repair stops after this many iterations, working on the worst quarter
# of the failing endpoints; what is left is listed from the reports. Hold
# repair may then cross failing setup paths, since shift paths behind SI
# have setup slack to spare.
set repair_tns_percent    25
set repair_max_iterations 150

# Clock tree
# As in the lane: buffers of the primary flavour, clusters of 24 sinks
# within 40 um. The lanes' clock pins are sinks of their own mux outputs.
set cts_root_buffer      BUFx16f_ASAP7_75t_L
set cts_buffers          {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set cts_cluster_size     24
set cts_cluster_diameter 40

# SRAM clock advance at FF (specification, section 6.3) and hold margin.
set sram_advance_ps      40.0
set hold_margin_ps       6.0

# Tree builder without the lanes' insertion delay
# Read from the lane's timing view, the builder balanced the top's registers
# against the lanes with 265 delay buffers, to 813 ps at FF, three times the
# lanes' own clock-tree path of the view (trial of run top-05, lane views
# from the lane's global route). The tree is built without it, and balanced
# afterwards by delay chains (clock_balance.tcl).
set cts_extra_args       {-no_insertion_delay}

# clk's own net without the tree builder's H-tree
# clk's net ends on the nine clock muxes (the lanes' muxes, the core mux
# and the builder's copies of them). The builder gave it an H-tree rooted
# at the muxes' centre, clkbuf_0_clk at (166, 376) um, 341 um from the
# port at (0, 201) um on the west edge (the tail store takes the edge's
# M4 from 201 to 545 um), with three buffers a branch and long-wire
# buffers out to the muxes: on run top-15's clock tree database lane 3's
# clock pin, the latest sink with the lane's inner latency, came 515.0 ps
# after the port at SS. The balance delays every other sink to the latest
# anyway, so the H-tree's own balance of the nine muxes buys nothing, and
# its detour is latency on every register. The H-tree is taken out after
# the builder and the port's net buffered as a net (clock.tcl says how): on
# trial 1's clock tree database lane 3's clock pin came at 325.6 ps at SS
# (227.4 ps at FF, against 376.0 ps), with mux input slews up to 92.6 ps
# at SS (study "The top's clock latency from the clk port to the lanes,
# clock-stage trials").
set clock_root_nets      {clk}

# Clock nets kept off the lanes
# The lanes obstruct M1 to M6 and the router puts no guide on M7 over a
# lane, so a clock wire drawn straight across a lane is routed round it. In
# run top-16's clock stage the builder's branch from clkbuf_3_7_0_core_clk
# crossed lane 1 and its repair net net15231 grew from 57.9 ps at SS on
# placement parasitics to 579.5 ps on the global route's (679.4 um round
# lane 1), and two hclk nets across lane 0 grew by 94.2 and 97.0 ps; the
# other 757 clock nets grew by 16.7 ps at most (study "Top-16's clock tree
# at its first global-route estimate: wires around lanes", section 3).
# After the tree, each crossing gets a buffer on each bend of the shortest
# path round the lanes (clock_lanes.tcl says how). The bends stand 3 um off
# a lane's edge: inside the 7.9 to 8.1 um channels between lanes, and in
# the east band, the west channel and the bands north and south of the
# column. The buffer is the builder's largest (cts_buffers).
# The detour is off: in its trial on run top-16's stitch database the
# clock stage's check stopped with congestion (GRT-0116) at lane 1's
# north-east corner, where the detour had sent net15231's branch, since
# it plans each net alone and does not count a channel's capacity
# (runs/hpf_top/clock-lanes-trial.rst). The check below stays on, so that
# the clock stage stops on a tree with a crossing instead of handing it to
# the global route.
set clock_lane_masters   {}
set clock_lane_buffer    BUFx12f_ASAP7_75t_L
set clock_lane_margin_um 3.0
# A straight wire that enters a lane by 10 um or less at its corner is not
# taken as a crossing: the legalizer moved bend buffers by up to 4.0 um off
# their bends, and corner cuts of 1 to 5 um between the east band and the
# channels made chains of bend buffers pass after pass (trials of the
# detour alone on run top-16's clock_tree.odb).
set clock_lane_clip_um   10.0
# Side move (clock_lanes.tcl says how): a load whose straight wire crosses
# a lane goes to a net of its own buffer tree whose driver stands on its
# side; the detour above (its buffer, margin and clip) takes only the loads
# that no such net takes. On run top-16's clock_tree.odb (scratch session
# of the move alone) 23 loads crossed a lane: 17 moved, 10 buffers were
# left without loads and removed (max_length15231 and wire15230 of
# net15231's branch among them), and 5 had no net of their tree on their
# side at any distance (the AHB trunk wire15244, the core root
# clkbuf_0_core_clk, and three pieces of clk's port net to the clock muxes)
# and go to the detour.
set clock_side_masters   {hpf_lane}
# A net whose driver is farther than this from the load does not take it:
# repair_clock_nets buffers clock wires longer than 151 um at the top
# (RSZ-0058 in the clock stage's log), so a move within 150 um needs no
# repair buffer. The moves on run top-16's clock tree were 10.4 to
# 133.5 um; the 5 loads left had no net of their tree on their side at all.
set clock_side_reach_um  150.0
# Weight of the new wire's length against the arrival difference: 0.3 ps
# a um is the placement estimate's wire delay at SS on clk's long repair
# nets (net15231 57.9 ps over 195.4 um, net15253 58.6 ps over 196.6 um;
# study "Top-16's clock tree at its first global-route estimate: wires
# around lanes", section 3.1), so the cost is about the change of the
# load's clock arrival in ps. Either sign counts: a later load raises the
# balance's target, an earlier one takes chains. The length term picks the
# nearer of two drivers of about the same arrival (wire15242 went to
# clkbuf_leaf_24_core_clk 34.1 um away at +2.3 ps).
set clock_side_ps_per_um 0.3
# The clock stage then routes globally and stops when a clock net's wire
# delay at SS grows by more than this from the placement estimate to the
# global route's: 20 ps lies above the 16.7 ps of the largest of top-16's
# 757 clock nets that do not cross a lane and below the three that do.
set clock_lane_growth_ps 20.0

# Balance across muxes, clock gates and the lanes
# Without it the top's registers spread from 301 to 861 ps at SS, by clock
# gate and mux (run top-05's clock database). Chains of HB4xp67 (86 ps at
# SS) and BUFx2 (31 ps), with a BUFx8 driver where a net is split, brought
# them to 850 to 916 ps at SS (run top-06). But HB4xp67 falls about 18 ps
# slower than it rises, so a lane's falling clock edge (its lockup latches)
# came 161 ps after the next lane's rising edge. The chains are of BUFx2
# alone, whose rise and fall differ by 2 ps; on run top-05's tree BUFx2
# chains gave 810 to 866 ps at SS (trial of run top-06). hclk is balanced on
# its own.
set clock_balance_roots        {clk hclk}
set clock_balance_tolerance_ps 10.0
set clock_balance_cells        {BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_L BUFx8_ASAP7_75t_L}

# Tail-store SRAMs on a tap of the core clock mux
# The four tail-store SRAMs' clock pins sat on leaves behind four repair
# buffers, and with their 140 ps lead they were the latest sinks of clk
# (1,006.7 ps at SS against the lanes' 864.0 to 886.3 ps, run top-10's
# clock tree database): they set the balance's target, and the core mux's
# registers took all their delay below the mux. Their clock pins move to
# taps on the mux's output (clock_balance.tcl says how).
set clock_balance_macro_taps   {fakeram7_*}

# Clock gates on a nearer copy of their mux
# The tree builder's copy of the clock gate _18111_ hung on the core mux's
# tree behind four repair buffers, about 120 ps later at SS than the leaves
# of the core mux's copy around it, and hold from a register of that copy to
# one of the gate's registers missed by 74.3 ps at FF (clock_balance.tcl
# says why). A gate moves to a leaf of a copy of its mux when that gains
# 40 ps at SS or more: on run top-10's stitch database the copy of _18111_
# (100.3 ps), _18111_ itself (54.2 ps) and _18109_ (40.9 ps) move.
set clock_balance_gate_taps    40.0

# Shared chains
# Branches of one net that need delay share one chain, so that sibling
# registers have the delay on their common clock path, where the timer
# takes the derates' pessimism back (clock reconvergence; clock_balance.tcl
# says why). Off in the lane.
set clock_balance_shared_chains 1
# A shared chain leaves its branches' own delay to the next round, so the
# balance runs six rounds instead of four.
set clock_balance_rounds        6

# Shortfalls carried down
# A chain gives whole cells of about 30 ps, and the shortfalls under half a
# cell added up down the tree: clk's registers stood 9 to 72 ps short of the
# target (clock_balance.tcl says why). Each cell's pad counts the chains
# actually planned above it.
set clock_balance_carry         1

# Balance on SS and FF together
# Balanced at SS alone, clk's registers spread 40.4 ps at SS but 69.7 ps at
# FF (run top-10's stitch database balanced as in its clock stage): a
# wire's delay shrinks less from SS to FF than a cell's, so branches with
# long wires and repair buffers (the west edge's ingress and tail-store
# leaves) come late at FF against branches of cells and chains. Hold of
# -54.5 ps from u_ingress.slot[0][72] to u_tailstore.s2_seq[19] (trial on
# the same database). Hold binds at FF and setup at SS, so the balanced
# latency weighs the two corners alike (clock_balance.tcl says how).
set clock_balance_ff_weight     0.5

# Chains common to every sink taken out
# On run top-15's clock database both branches of clk's root buffer carried
# a balance chain (three and two BUFx2), which every register and lane
# passes: about 43 ps at SS of latency that balances nothing. The cells
# that every path of a root shares are taken out after the balance
# (clock_balance.tcl says how).
set clock_balance_trim_common   1

# Clock muxes in the SLVT flavour
# The hpf_clkmux wrapper instantiates AO22x2_ASAP7_75t_R. On run top-15's
# clock database the copy of lane 3's mux, which clocks the latest sink of
# the tree (lane 3, with its inner latency), took 66.0 ps at SS driving the
# lane's clock pin, and the core mux 109.8 ps into 23.7 fF. The kit's
# Liberty gives AO22x2 from A1 at SS, 80 ps of input slew: 70.1 ps (R),
# 51.1 ps (L) and 40.1 ps (SL) into 7.5 fF, 123.7, 93.6 and 75.9 ps into
# 24 fF. Every clock mux takes the SL master before the tree
# (clock.tcl says how); the same cell carries the test leg (B1), so both
# legs of a mux change alike and the test input balance still meets them.
set clock_mux_cell              AO22x2_ASAP7_75t_SL

# Second balance at the global route: off
# Balanced again on the global route's parasitics (clk sinks 968 to 1,019 ps
# at SS, against about 820 to 1,185 ps without it), the stage's next repair
# stopped with EST-0104 twice, with and without a probe cell, after the
# route had been run again with the chains (run top-06). It stays off until
# the cause is found.
set clock_balance_at_global_route 0

# Test inputs of the clock muxes
# In shift mode shift_clk4 reaches the registers behind the core and AHB
# clock muxes and their copies; the muxes' test inputs get delay chains so
# that their latest registers meet (clock_balance.tcl says why). Run top-07
# had shift_clk4 registers up to 551 ps apart at SS and shift hold misses of
# up to 440.4 ps. Phases 0 to 3 each reach one lane's mux and the lane's
# reset register, and the tree builder may copy a lane's mux: in run top-11
# lane 3's reset register hung on u_clkmux_lane3.u_mux and the lane on its
# copy clone_1_u_clkmux_lane3.u_mux, and shift hold from the reset register
# into u_lane3/rst_n missed by 400.5 ps at SS (sign-off of run top-11). All
# five phases are balanced; a phase with one mux is reported and left.
set clock_balance_test_gates {u_testclk.u_phase0/Y u_testclk.u_phase1/Y u_testclk.u_phase2/Y u_testclk.u_phase3/Y u_testclk.u_phase4/Y}

# Test clock nets buffered before the balance
# The stage's repair_design buffered the phase nets after the test input
# balance had measured them unbuffered (three BUFx16f on phase 3, three on
# phase 4, run top-11's clock database), and the global route stage added
# two more on phase 4. They are buffered as clock nets before the balance,
# and marked as clock nets for the router (clock_balance.tcl says how).
set clock_balance_test_repair 1

# Test input balance on SS and FF together
# The test input balance met the latest registers at SS alone. A chain of
# BUFx2 on the reset register's test input shrinks more from SS to FF than
# the lane's path of long wires and BUFx16f repair buffers, so a balance at
# SS leaves the reset register early at FF. The test latency weighs the
# two corners alike, as the functional balance does (clock_balance_ff_weight).
set clock_balance_test_ff_weight 0.5

# Chains legalized in each round
# The balance measured its chains' cells stacked where they were created,
# and the stage's detailed placement spread them after the repair: the
# phase-4 muxes' latest registers met within 3 ps in the balance but
# shift_clk4's registers spread 164.3 ps at SS in the saved database, with
# shift hold misses of up to 119.0 ps at FF (scratch clock stage on run
# top-11's stitch database). Each round's chains are legalized before the
# next round measures them (clock_balance.tcl says how). With it the spread
# was 54.8 ps at SS and the worst of those misses -54.4 ps at FF, and the
# in_ and cand_ registers came within 7.2 ps of clk's mean at SS and FF,
# against 19.2 to 39.5 ps off before (same trial, saved database).
set clock_balance_legalize 1

# Ingress port registers
# The clock stage reports the registers that the in_ ports reach against
# the clk registers' mean, and the in_ paths' slack before and after its
# repair (clock_balance.tcl says why they stay on the stock tree).
set clock_port_inputs          {in_*}

# Test clock
# test_clk reaches the test clock divider's ring registers as data in the
# functional constraints, so placement buffered it as data, and sign-off
# found 157.3 ps of clock-pin slew at TT there against 60 ps (run top-08).
# Its placement buffers are removed, and the stage buffers it as a clock
# net (clock.tcl says how).
set clock_test_ports           {test_clk}

# Lowest clock layer at global and detailed routing
# The tree is built and balanced on wires estimated at M5. Routed from M3,
# as in the lane, the balanced clk registers spread from about 820 to
# 1,185 ps at SS on the global route's parasitics (run top-06). Clocks route
# from M5, the layer of the estimate, and the tree is balanced again on the
# global route; the four tail-store SRAMs' clock pins are reached by vias.
set clock_bottom_layer   M5

# SRAM lead in the balance
# An SRAM clock pin counts as balanced this long at SS before the latest
# register. With 80 ps the four tail-store SRAMs came 16.7 to 27.7 ps at FF
# before their earliest driving register (run top-06), short of the
# specification's 40 ps: the earliest driving register comes before the
# latest, and cells take about 0.6 of their SS delay at FF. 140 ps is set.
set clock_balance_sram_lead_ps 140.0
# No trim of the SRAM clock pins at the top: its four tail-store SRAMs
# were 39.1 to 67.5 ps ahead at FF (run top-08).
set clock_balance_sram_keep_ps ""

# Setup repair in the functional case
# With scan_en and test_mode free, the shift paths between lanes (a lane's
# scan_out at the lockup latch's falling edge into the next lane's scan_in)
# are timed at the functional clock and missed by up to 382 ps (trial of run
# top-06). In shift mode they run on the shift clocks. Setup repair holds
# both ports at 0, as the functional constraints do; hold repair frees them,
# so that shift paths still get hold buffers.
set setup_repair_case    {scan_en 0 test_mode 0}

# Setup repair without buffer removal
# Removing a buffer next to a lane's pin crashed the resizer (signal 11 in
# LibertyPort::capacitance and in the capacitance check of a threshold-flavour swap next to a lane pin, trials of run top-05, both with the placed lane's view).
# A threshold-flavour swap next to a lane pin crashed it the same way (signal
# 11 in the capacitance check, trial of run top-05 with the lane's
# global-route views), so the top's setup repair sizes and buffers only.
# Nor does it clone gates, so that no clock cell is copied after the
# balance. (The copies of clock muxes found in run top-07 come from the tree
# builder itself, run top-08: the balance walks them.)
set repair_setup_args    {-skip_buffer_removal -skip_vt_swap -skip_crit_vt_swap -skip_gate_cloning}

# Flops of other shift phases, by their clock's source
# The four lane reset registers run on their lanes' clocks (the outputs of
# u_clkmux_lane0 to 3), which shift on phases 0 to 3, while the top's own
# segments shift on phase 4. They are left out of the chains; the gate-level
# flush found each one losing a shift cycle in a phase-4 segment.
set scan_other_phase_clocks {u_clkmux_lane*}
set scan_other_phase_count  4

# Keep-out in front of each SRAM's pin edge at detailed routing, as in the
# lane.
set sram_pin_keepout_um  2.5

# Hold-buffer budget: the specification's cap of 10% of the standard-cell
# area, as in the lane.
set hold_budget          0.10

# Origin of the global route's grid at the route stage: the die's origin
# The global router's -grid_origin does not move its gcell grid, its
# capacities or the gcell grid that it saves for the detailed router (still
# at x 0 and 0.57 um a gcell); it only adds the offset to every guide box
# that it saves. With {1.05 0.0}, as in the lane, each guide lay 1.05 um
# east of the gcells that the global router had routed through. A vertical
# run in the last channel gcell west of a lane's edge (x 67.26 to 67.83 um,
# 0.054 um of it over the lane) was then saved over the lane (x 68.31 to
# 68.88 um), where the lane obstructs M1 to M6, and the detailed router ran
# it on M7 beside the first supply strap over the lane and reached the
# channel by via stacks through the lane's obstruction: 13 of the 14 nets
# with a lane west-edge pin among run top-10's 53 router markers had a
# vertical guide at x 67.74 to 68.88 um, over the lane but for its first
# 0.036 um. On a copy of run top-13's global_route.odb, the route stage's
# global route gave 448 guide boxes wholly inside the lanes on M1 to M6
# with the offset and 13 without it, identical routes otherwise (record
# "Router markers at the lanes' west edges: cause and route fix", sections
# 2 to 4). The lane keeps its own setting.
set route_grid_origin_um {0.0 0.0}

# The route stage keeps the global route stage's routes and routes again
# only the nets that its preparation moves (detail_route.tcl says how).
# Routed afresh after the preparation, the top ended with congestion
# (GRT-0116) from a clean checkout of commit d74ee05, where the global
# route stage's own routes of the same placement had none.
set route_keep_global_routes 1

# The lanes' fast and typical timing views
# The stages after placement load SS and FF. Without the lanes' FF view the
# lane instances had no Liberty cell at FF, and the resizer crashed in its
# capacitance check beside a lane pin (signal 11, trials of run top-05).
dict set extra_libs FF [list $lane_views/hpf_lane_FF.lib]
dict set extra_libs TT [list $lane_views/hpf_lane_TT.lib]

# Power via stacks are removed within this distance in front of each SRAM
# pin edge, as in the lane.
set sram_pin_via_clear_um 4.5

# No SRAM of the top is moved before detailed routing.
set sram_route_moves_um {}

# No SRAM's nets are held out of detailed routing.
set sram_unrouted_macros {}

# Keep-out and power-via clearance in front of the lanes' west pin edges at
# detailed routing, as in front of an SRAM's pin edge (detail_route.tcl says
# why). A trial on run top-07's global-route database set 3,941 cells back,
# removed 14,309 power vias in front of the eight SRAM and lane pin edges and
# routed globally without overflow.
set pin_edge_blocks {hpf_lane}

# Last pass of the detailed router
# In run top-07 the markers fell to 257 by the fifth pass and then crept from
# 207 (pass 10) to 88 (pass 45), each late pass taking 1 to 8 minutes on a few
# tiles at the lanes' pin edges, and the stage was stopped before its end at
# pass 64. The router ends at pass 24; what is left is listed by sign-off's
# drc check.
set route_end_iteration 24

# Transition margin at global route (flow/common/global_route.tcl)
# 25% in hand, as the lane: run top-13's extracted route.odb had 138 pins
# over the 320 ps limit at SS (worst place13776/A at 431.4 ps in sign-off)
# after the global route's repair with the stock 10% in hand
# (runs/hpf_top/top-13.rst, sections 6 and 7).
set route_slew_margin 25

# Hold buffers taken off failing setup paths after the hold passes
# (flow/common/hold_trim.tcl), at 20 ps of hold slack left at SS and FF,
# the lane's figure. Run top-15's in_data paths carried 436 hold cells over
# their need on the global route's estimate (runs/hpf_top/hold-share-study.rst)
# while the input window failed setup at SS; their hold slack at FF grew
# from the global route (+19.5 to +46.6 ps) to sign-off (+23.0 to +52.9 ps),
# so 20 ps of slack kept on the estimate is not less after the route.
set route_hold_trim_keep_ps 20.0
