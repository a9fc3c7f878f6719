# ============================================================================
# backend.tcl : hpf_lane settings for scan stitching, clock tree and routing
# ============================================================================
# Read by the stages after placement only, so that a change here does not
# redo synthesis, floorplan or placement.

# Scan chains
# Eight chains, each a slab of columns 6.7 um wide walked up and down, so
# that a chain starts and ends near the south edge where its ports are.
set scan_chains          8
set scan_band_direction  vertical
set scan_band_um         6.7
set scan_lockup_pattern  u_lockup%d.u_latch
set scan_blocks          {}
set scan_block_chains    ""
# Each chain ends in its lockup latch, so no clock root is asked of a
# chain's last flop.
set scan_segment_end_clock ""

# Clock tree
# Buffers of the primary flavour. Clusters of 16 sinks within 25 um: against
# 24 within 40 um they cut the failing hold endpoints at FF from 2,703 to
# 2,607 and the hold TNS from -67.4 to -51.8 ns, and the setup WNS at SS from
# -185 to -160 ps, before repair (trials of run lane-04; clustering off was
# worse on both).
set cts_root_buffer      BUFx16f_ASAP7_75t_L
set cts_buffers          {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set cts_cluster_size     16
set cts_cluster_diameter 25

# SRAM clock advance at FF (specification, section 6.3) and hold margin.
# Flat timing reads hold inside a block 4 to 6 ps worse than the block alone,
# so the block repairs hold with 6 ps in hand.
set sram_advance_ps      40.0
set hold_margin_ps       6.0

# Timing repair effort after the tree and at global route
# Paths that miss by more than sizing and buffering can mend (clock-gate
# enables behind the tree's latency) otherwise hold the repair for an hour.
# The repair stops after this many iterations, working on the worst quarter
# of the failing endpoints; what is left is listed from the reports. Hold
# repair may then cross failing setup paths, since shift paths behind SI
# have setup slack to spare.
set repair_tns_percent    25
set repair_max_iterations 150

# Stock tree builder and repair moves.
set cts_extra_args       {}
set repair_setup_args    {}

# Balance for the SRAM clock lead
# The stock tree balances the lane's clock gates (registers about 381 ps at
# SS, run lane-04) but clocked the SRAMs 11.2 to 41.6 ps after their
# earliest driving registers at FF (run lane-05's clock tree), against the
# specification's 40 ps ahead (DR-10). The delay chains of the top's balance
# (clock_balance.tcl) delay the register branches instead, counting each
# SRAM clock pin as balanced this long before the latest register at SS. On
# run lane-05's clock_tree.odb a lead of 140 ps gave 32.4 to 57.9 ps of
# advance at FF with 295 cells and a lead of 190 ps gave 61.6 to 87.1 ps
# with 393 cells, registers then at 496.6 to 571.5 ps at SS (trials with a
# tolerance of 30 ps). 170 ps is set, about 50 ps at FF by the trials'
# slope. The tolerance of 30 ps leaves the stock tree's own skew to it, so
# that the chains serve the lead.
set clock_balance_roots        {clk}
set clock_balance_tolerance_ps 30.0
set clock_balance_cells        {BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_L BUFx8_ASAP7_75t_L}
set clock_balance_sram_lead_ps 170.0
# How the SRAMs get their clock lead: chains, the balance's chains above;
# or taps, the SRAM clock pins off the clock net before the tree and joined
# after the balance to tree nets early enough at FF (clock_balance.tcl,
# SRAM clock taps). Taps unless the environment's FLOW_SRAM_LEAD names
# chains. Taps took the lane's inner latency from 485.4 to 386.9 ps at SS
# in a trial of the clock stage on run lane-09's stitch database
# (runs/hpf_lane/sram-tap-trial.rst); the top's ingress window needs the
# latency lower (runs/hpf_top/window-budget.rst).
#   clock_sram_tap_advance_ps  advance at FF aimed at, above the keep figure
#                              below, which the trim then comes back to
#   clock_sram_tap_window_ps   nets up to this much earlier than the aim
#                              count as fitting; the nearest of them is taken
#   clock_sram_tap_direct_um   a driver this near drives the pin itself,
#                              a farther one feeds a tap buffer at the pin;
#                              0 puts a tap buffer at every SRAM, since an
#                              SRAM clock pin is 25 fF in its Liberty view,
#                              46 times an LVT DFFHQNx1's clock pin
#                              (0.54 fF), and on a tree net it would slow
#                              that net's driver and every register on it
#   clock_sram_tap_segment_um  longest wire of a tap: a farther driver
#                              gets tap buffers on the way. With one buffer
#                              at the pin, wires of up to 136 um gave up to
#                              133.9 ps of slew at SS at the buffers' inputs
#                              (first trial); the limit of sign-off is 60 ps
#                              at TT
#   clock_sram_tap_buffer      the tap buffer, a tree buffer (cts_buffers):
#                              a BUFx4 at one SRAM clock pin took 32.6 ps at
#                              FF (probe on run lane-09's clock database)
#   clock_sram_tap_buffer_ps   its delay at FF, counted in the choice
set clock_sram_lead [expr {[info exists ::env(FLOW_SRAM_LEAD)] && $::env(FLOW_SRAM_LEAD) ne "" ? $::env(FLOW_SRAM_LEAD) : "taps"}]
set clock_sram_tap_advance_ps 58.0
set clock_sram_tap_window_ps  20.0
set clock_sram_tap_direct_um  0.0
set clock_sram_tap_segment_um 50.0
set clock_sram_tap_buffer     BUFx8_ASAP7_75t_L
set clock_sram_tap_buffer_ps  25.0
# After the balance, an SRAM whose advance at FF passes the keep figure is
# clocked later by trim cells while its advance stays at the keep figure or
# more. The trim tries the masters below slowest first and trims all SRAMs
# side by side, one parasitic estimate a round. From the clock stage to the
# final database of run lane-06 every SRAM's advance rose, by 2.9 to 17 ps,
# so 43 ps at the clock stage leaves at least 45.9 ps at the final database
# against the specification's 40 ps. A trial of this trim on run lane-06's
# clock-stage database gave 43.2 to 50.9 ps with 49 cells in 7 rounds, where
# the single-BUFx2 trim at 55 ps had left 40.7 to 81.6 ps, and bank 13's
# write data had missed setup by 110.5 ps behind an SRAM clocked 81.6 ps
# early. The keep figure is 48 ps: in run lane-10 bank 3 read 47.9 ps at
# the global route and 39.9 ps extracted at sign-off, so the route moved a
# single SRAM 8.0 ps against it. The keep figure is now 56 ps, and the
# taps aim at 58 ps: in run lane-11 bank 2 stood at 48.4 ps at the clock
# stage, 36.5 ps at the global route's first estimate, 46.2 ps after the
# stage with its trim cells taken back, and 39.4 ps extracted at sign-off,
# 0.6 ps short; 8 ps more at the stage covers that route.
set clock_balance_sram_keep_ps 56.0
set clock_balance_sram_trim_cells {BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set clock_balance_at_global_route 0
# No clock mux inside the lane, so no test input is balanced.
set clock_balance_test_gates     {}
# No port-register report in the lane: sign-off passed its port-register
# spread (run lane-06). Its test clocks come from the top, so it has no
# test clock port.
set clock_port_inputs          {}
set clock_test_ports           {}
set setup_repair_case          {}

# Lowest clock layer at global and detailed routing
# The platform starts clocks at M4, but an SRAM's clock pin is an M4 pin
# among dense edge pins and power vias, and with M4 as the lowest clock
# layer the router found no path to bank 11's clock pin (DRT-0255, run
# lane-04). M3 gives it the vertical access that signal nets have.
set clock_bottom_layer   M3

# Flops of other shift phases, by their clock's source: none in the lane,
# whose flops all run on clk.
set scan_other_phase_clocks {}
set scan_other_phase_count  0

# Keep-out in front of each SRAM's pin edge at detailed routing: the
# placement halo of 1 um and 1.5 um more.
set sram_pin_keepout_um  2.5

# Origin of the routing grid for detailed routing
# The router works in boxes of 3.99 um from the grid's origin. With the
# origin at 0, a box edge 3.85 um in front of banks 3 and 11 fell on an M5
# power strap and its via stack, and the router found no path across it to
# those banks' pins (DRT-0255, run lane-04). Shifted by 1.05 um, no box edge
# within 5 um in front of any SRAM pin edge lies on a strap.
set route_grid_origin_um {1.05 0.0}

# Power via stacks are removed within this distance in front of each SRAM
# pin edge (detail_route.tcl says why).
set sram_pin_via_clear_um 4.5

# SRAMs moved along x before detailed routing, by instance name and
# distance in um: none. (Banks 3 and 11 moved 1.0 um away from the edge of
# the router's work box did not help, trial of run lane-04.)
set sram_route_moves_um {}

# SRAMs whose signal nets are held out of detailed routing: none. (Holding
# out banks 3 and 11 let the router reach bank 12, which failed the same way,
# trial of run lane-04; the cause was the pins' offset from the tracks.)
set sram_unrouted_macros {}

# No hardened block inside the lane: the keep-out at detailed routing serves
# the SRAMs alone.
set pin_edge_blocks {}

# The router's own last pass (lane-05 had no marker left from pass 7 on).
set route_end_iteration ""

# Repair and clock edits at global route (flow/common/global_route.tcl)
# The routed and extracted lane of run lane-07 read worse than its global
# route on each count that sign-off failed (runs/hpf_lane/lane-07.rst,
# sections 3 and 9): setup at SS -19.1 ps at the global route and -39.7 ps
# extracted; hold at FF -5.3 ps and -14.7 ps, with 131 endpoints under 0 and
# 585 under 6 ps extracted; transition 31 pins over the 320 ps limit, up to
# 341.5 ps, on nets that the global route's 10% margin had held under
# 288 ps. Its routed ECO of the misses took a route of 5,022 s and a mend
# of 5,943 s and still left 2 router markers (section 13). The margins
# below keep that difference in hand before the detailed route, where a
# repair is routed with every other net.
#   route_corners          TT too: sign-off's clock slew limit is at TT,
#                          which the clock_slew edit reads, and hold at TT
#                          missed by 3.3 ps in lane-07
#   route_slew_margin      25%: 341.5 ps extracted over at most 288 ps
#                          estimated is 19% more
#   route_setup_margin_ps  20 ps, the difference of lane-07's worst setup
#                          between its global route and its extraction
#   route_hold_extra       9 ps more at the segment buffer's buf_tail and
#                          desc_head registers, the worst hold at FF going
#                          from -5.3 ps at the global route to -14.7 ps
#                          extracted, where every hold miss at FF of lane-07
#                          lay (its D and SI pins); 6 ps more at the
#                          bank_word registers, whose SRAM read paths missed
#                          by 0.8 ps at SS and 3.3 ps at TT. A margin of
#                          15 ps at every register (first tries of run
#                          lane-08's global route) asked about 5,500 hold
#                          buffers, which would take the hold-buffer share
#                          over the specification's 10%; 3 ps more at
#                          the anchor_len registers of the configuration,
#                          whose input paths missed hold by 0.24 ps at FF
#                          in run lane-08's sign-off; 15 ps more at
#                          the configuration's u_lanecfg.cmd_wdata
#                          registers, whose cfg_wdata input paths missed
#                          hold by 6.1 ps at FF on 25 of 64 registers in
#                          run lane-09's sign-off, in every mode: with 9 ps
#                          the first global route of run lane-10 ended at
#                          -9.7 ps on their SI pins (clocked by the late
#                          leaf clkbuf_leaf_76_clk_regs)
#   route_sram_untrim_ps   48 ps, the clock stage's keep figure
#                          (clock_balance_sram_keep_ps): in run lane-09 the
#                          global route read banks 13 and 14 at 26.9 and
#                          30.9 ps of advance at FF, and sign-off's
#                          extraction 27.3 and 34.6 ps; in run lane-10,
#                          at 43 ps, bank 3 read 47.9 ps here and 39.9 ps
#                          extracted (flow/common/sram_untrim.tcl); 56 ps
#                          with the keep figure of run lane-12
#   route_max_fanout       64 loads: in run lane-10 net8030, 72 OR3 loads
#                          behind one BUFx10 in a 23 x 25 um box, read
#                          177.7 ps of transition at FF at the global route
#                          (under the 25% margin's 240 ps) and 339.9 ps on
#                          sign-off's extraction (10.3 kOhm of wire), the 13
#                          pins of sign-off's electrical failure; 17 nets
#                          of the lane had over 64 loads. 48 loads from run
#                          lane-12: in run lane-11 the limit's buffers
#                          fanout18692 and fanout18693 each drove 64 of the
#                          128 loads of a select net of the hit collection's
#                          record multiplexer and read up to 339.1 ps
#                          extracted at SS, 85 pins over the limit. A limit
#                          of 32 (first try of run lane-12) split 397 nets
#                          with 618 buffers, and the stage's setup repair
#                          ended at -44.2 ps on 252 endpoints, where
#                          lane-11's ended at -29.9 ps on 92. None from run
#                          lane-13: at 48 the limit's buffers were BUFx2
#                          cells, each driving 48 loads spread over the
#                          whole box of the net they came from, and read
#                          340 to 360 ps at SS extracted (646 pins over the
#                          limit in run lane-12's sign-off)
#   route_split_nets       nets of more than 64 loads split by location
#                          into groups of at most 32, one BUFx4f of the
#                          primary flavour each (flow/common/net_split.tcl):
#                          run lane-10, without a limit, failed the
#                          transition limit on net8030 alone (72 loads) of
#                          its 17 nets over 64 loads; on run lane-12's clock
#                          database 17 nets have more than 64 loads (up to
#                          101), driven by BUFx5 to BUFx24 cells of the
#                          placement's repair. 32 loads in a quarter of such
#                          a net's box are under the 55 to 64 loads that
#                          the placement's BUFx5 and BUFx6f cells drive
#                          within the limit
#   route_prep_at_global_route
#                          1: the detailed route stage's preparation runs
#                          here first (flow/common/route_prep.tcl says why:
#                          run lane-12's buf_tail hold misses at FF came
#                          from a clock net that the route stage's own
#                          global route drew round an SRAM after the
#                          preparation moved 2,160 cells)
#   route_hold_allow_setup 0: the hold repair does not cross paths that
#                          fail setup. In run lane-10 it put two R hold
#                          buffers (67 ps at SS) on the output of
#                          hash_valid[4] after its launch move, on the path
#                          into u_window.u_cur_gate ENA, which the stage then
#                          left at -41.8 ps; the launch moves are made for
#                          such paths. The hold passes after the stage
#                          (flow/common/mode_hold.tcl) do not cross them
#                          either
#   route_hold_trim_keep_ps 20 ps, the hold margin of 6 ps and the 15.8 ps
#                          by which lane-10's hold at FF fell from its
#                          repair (+6.0 ps) to its saved database (-9.8 ps),
#                          rounded: run lane-11's first global route read
#                          -20.9 ps of setup at SS from seg_data[103] into
#                          u_segbuf.in_data[103] through nine hold buffers
#                          (294 ps at SS) with +58.8 ps of hold at FF;
#                          3 ps more at u_segbuf.buf_flow and the banks'
#                          bit_a registers, whose paths from the
#                          u_segbuf.in_flow registers missed hold at FF by
#                          0.17 ps in every mode at run lane-11's sign-off
#                          after no miss at its global route
set route_corners         {SS TT FF}
set route_hold_trim_keep_ps 20.0
set route_hold_allow_setup 0
set route_max_fanout      ""
set route_split_nets      {64 32 BUFx4f_ASAP7_75t_L}
set route_prep_at_global_route 1
set route_sram_untrim_ps  56.0
set route_slew_margin     25
set route_setup_margin_ps 20.0
set route_hold_extra      {u_segbuf.buf_tail* 9.0 desc_head* 9.0 bank_word* 6.0 anchor_len* 3.0 u_lanecfg.cmd_wdata* 15.0 u_segbuf.buf_flow* 3.0 gen_bank*.u_bank.bit_a* 3.0}
# Clock-pin edits of the ECO stage, made on the global route's parasitics
# (flow/common/route_edits.tcl):
#   port_clocks  lane-07's eight lockup latches, the port registers that
#                drive scan_out, were clocked 57.1 to 57.6 ps after the mean
#                extracted, against sign-off's 45.45 ps. The tolerance is
#                44 ps: on this stage's parasitics the segment buffer's
#                input registers stand 35 to 43 ps after the mean (37 ps
#                extracted in lane-07, which passed), and a tolerance of
#                35 ps moved 259 of them up a buffer, which put them about
#                60 ps before the mean and took hold at their loads to
#                -95 ps (first try of run lane-08's global route)
#   clock_slew   three clock pins read 63.4 ps at TT extracted against
#                sign-off's 60 ps; 52 ps keeps 8 ps in hand. The drivers of
#                port registers stay (clock_slew_keep_ports), since a faster
#                driver moves its port registers against the mean that
#                sign-off holds them to (the first try swapped
#                clkbuf_3_2__f_clk_regs, which then clocked 259 moved
#                in_data registers)
#   launch       the clock-gate enables that missed setup in lane-07 were
#                launched by u_xbar.accepted_q, 20.2 ps after the mean at
#                SS; a clock pin moved up one buffer gives back that
#                buffer's delay and adds no cell. The threshold is 12 ps:
#                at 15 ps (run lane-08) hash_valid[2..6], 14.9 ps after the
#                mean at the global route, stayed, and the window's gate
#                enable that they launch missed setup by 19.5 ps at sign-off.
#                The threshold is now -20 ps, 20 ps before the mean: in run
#                lane-09 the bank-queue slot gate enables missed setup by
#                up to 20.8 ps at sign-off from hash[206], hash[176],
#                hash[174] and u_xbar.accepted_q[1], which stood 1.3 to
#                5.2 ps before the mean at the global route, so no move was
#                made; a gate's clock pin leads its registers by its own
#                branch (about 160 ps at SS), so its enable has that much
#                less time than a register path. The leaf buffer's delay
#                (about 40 ps at SS) is the gain; a move whose register's
#                own setup falls under 20 ps, or whose clock pin passes
#                52 ps of slew at TT, is undone (launch_moves), and the hold
#                repair after the edits mends its loads. At -10 ps (run
#                lane-10's first global route) hash_valid[2], 10.4 ps before
#                the mean, stayed, and the window's gate enables that it
#                launches ended at -41.4 ps; hash[205] and hash[177], 17.6 ps
#                before it, stayed behind slot gate and bank_free misses
#                of up to -19.5 ps. The threshold is now -30 ps: at -20 ps
#                (run lane-11's first global route) hash[176] and
#                hash[145], 21.1 ps before the mean, stayed, and launched
#                16 of the 32 setup misses at SS, to -31.4 ps. The
#                threshold is now -45 ps and the rounds 8: at -30 ps (run
#                lane-11's third global route) hash[32], 36.9 ps before the
#                mean, and hash[203], 40.8 ps before it, stayed; hash[32]
#                launched 12 of sign-off's 20 setup misses, the 11 worst
#                (-26.6 ps at SS), into bank_free, used and slot gate
#                enables. A round repeats while it moves a pin, and a
#                move hands an endpoint's worst path to its next launching
#                register, so 8 rounds leave room for those
#   port_clock_buffer
#                the port_clocks move joined lane-09's eight lockup latches
#                to the trunk net clknet_3_5__leaf_clk_regs, whose extracted
#                slew at the latches was 85.2 ps at TT against sign-off's
#                60 ps; a BUFx4 of the tree's flavour beside them, fed from
#                that net, gives them a short net of their own. BUFx4 is
#                the smallest of the tree's buffers (cts_buffers), for eight
#                latch clock pins
set route_clock_edits     {port_clocks clock_slew launch}
set route_edit_settings   [dict create \
  port_tolerance_ps 44.0 \
  port_clock_buffer BUFx4_ASAP7_75t_L \
  clock_slew_keep_ports 1 \
  clock_slew_fix_ps 52.0 \
  launch_late_ps    -45.0 \
  launch_rounds     8]
