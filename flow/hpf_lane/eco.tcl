# ============================================================================
# eco.tcl : hpf_lane ECO edits on the routed database
# ============================================================================
# Sourced by flow/common/final.tcl with eco.odb loaded (the routed database
# after the cell-adding ECO stage, flow/common/eco_stage.tcl), both corners and
# the functional constraints read.

# Power fill cut off from the grid in front of the SRAM pin edges
# (power_fill.tcl says why). Run lane-05 removed 320 patches on each net.
source flow/common/power_fill.tcl
puts "FLOW ECO: [remove_cut_power_fill $sram_pin_via_clear_um] power fill patches without their via stack removed"

# Timing: threshold-flavour swaps only (flow/common/eco_swap.tcl, whose
# header says why no cell moves and no wire changes). The routed lane of run
# lane-06 missed hold by up to 9.6 ps at FF on 164 endpoints in every mode,
# setup by up to 67.6 ps at SS, and had three pins over the transition
# limit. The router's own ECO (flow/common/route_eco.tcl) is off
# (route_eco.tcl says why).
# Trials of this ECO ran on run lane-07's global-route database, with
# estimated parasitics in place of the extraction: gr1 with setup_gain 0.25
# and four rounds, gr7 with the settings below (733 s). In gr7: func setup
# at SS from -19.1 ps (8 endpoints) to -3.7 ps (1, the hash unit's data
# clock-gate enable), hold at FF in func and capture from -4.2 ps (337
# endpoints under the 6 ps margin) to -0.3 ps (32: 17 seg_ input port paths
# whose eight cells are all R already, 15 other paths, 14 of them to SI pins,
# whose two to five cells are all R), shift hold at FF from -4.2 to +2.3 ps,
# 368 swaps, SLVT share 11.60 to 11.64%. Hold at SS (-5.3 ps, 75 endpoints)
# is on SRAM read data straight into a register, with no cell to swap.
# Settings:
#   setup_keep_ps 20   a cell made slower for hold keeps at least this much
#                      setup slack at SS through it
#   setup_gain 0.06    estimated share of a cell's delay that SL saves; with
#                      0.25 the first round's 10 swaps gained 4.1 ps on the
#                      worst setup endpoint, where they were to gain 19.1 ps
#                      (trial gr1), so the estimate was lowered
#   hold_gain 0.3      estimated share of a cell's delay that one flavour
#                      slower adds; the first round took the endpoints under
#                      the margin at FF from 337 to 39 (trial gr7)
#   slvt_cap_pct 24    swaps to SL stop one point under sign-off's 25% limit
#   paths_per_endpoint 5  distinct paths a class takes to each endpoint in a
#                      round: a cone such as the clock-gate enable above has
#                      many paths of nearly the same slack
#   max_rounds 6       rounds of transition, setup and hold; in trial gr7
#                      rounds 3 to 6 made 7, 4, 2 and 4 setup swaps
#   verify_passes 3    mode checks with undo between them
#   check_corners      the mode sessions time SS, TT and FF, as sign-off does
#   mode_threads 1     the three mode sessions run side by side, one thread
#                      each, beside the stage's own session
source flow/common/eco_swap.tcl
eco_swap::run [dict create \
  hold_margin_ps $hold_margin_ps \
  setup_keep_ps  20.0 \
  setup_gain     0.06 \
  hold_gain      0.3 \
  slvt_cap_pct   24.0 \
  paths_per_endpoint 5 \
  max_rounds     6 \
  verify_passes  3 \
  modes          [list func constraints/hpf_lane.func.sdc \
                       shift constraints/hpf_lane.shift.sdc \
                       capture constraints/hpf_lane.capture.sdc] \
  check_corners  {SS TT FF} \
  mode_threads   1 \
  source_db      $build_dir/eco.odb \
  parasitics     extract \
  fill_cells     $fill_cells \
  work_dir       $build_dir/eco_swap \
  report         $build_dir/reports/eco_swap.txt]

# Clock leaf buffers swapped to SL after the flavour swaps, on the routed
# database of run lane-13 (runs/hpf_lane/lane-13.rst, section 5). Its
# flavour swaps left hold at FF under 0 on 4 endpoints whose data paths are
# all R already: desc_head[248] SI -4.5 ps, desc_head[186] SI -2.8 ps and
# u_segbuf.buf_tail[87] SI -1.6 ps and D -1.1 ps (sign-off's timing). Their
# capture registers hang on these two leaves of the gen_desc[1] first gate,
# whose input net reads about 23 ps more extracted than on the global
# route's estimate. An SL leaf clocks its registers about 4.6 ps earlier at
# FF: the four endpoints then read +0.2, +1.9, +3.6 and +4.1 ps (a timing
# session of the final database with sign-off's FF extraction). Same
# footprint, so no wire changes. Each name is checked against its master,
# so that a database with another tree stops here instead of taking a swap
# meant for lane-13's.
set clock_leaf_swaps {
  {clkbuf_leaf_14_u_segbuf.gen_desc\[1\].u_first_gate.gclk} BUFx8_ASAP7_75t_L BUFx8_ASAP7_75t_SL
  {clkbuf_leaf_15_u_segbuf.gen_desc\[1\].u_first_gate.gclk} BUFx8_ASAP7_75t_L BUFx8_ASAP7_75t_SL
}
foreach {name from to} $clock_leaf_swaps {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "clock leaf swap: no instance $name"
  }
  set master [[$inst getMaster] getName]
  if {$master ne $from && $master ne $to} {
    error "clock leaf swap: $name is $master, not $from"
  }
  $inst swapMaster [[ord::get_db] findMaster $to]
  puts "FLOW ECO clock leaf swap: $name $master -> $to"
}
