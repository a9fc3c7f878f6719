# ============================================================================
# eco_cells.tcl : hpf_top settings of the cell-adding ECO stage
# ============================================================================
# Read by flow/common/eco_stage.tcl (stage eco-top), from route.odb to
# eco.odb. The settings are the stage's defaults (eco_cells::defaults;
# flow/hpf_lane/eco_cells.tcl says why each is set so), with the top's
# modes and test ports and the setup edits off. Run top-08's
# sign-off listed port registers clocked up to 53.6 ps before the mean in
# func at SS (10 of 448 over 45.45 ps) and hold misses on scan inputs in
# every mode, which this stage answers with delay cells.
# The edits are listed and not routed, as in the lane, whose trial route
# is in flow/hpf_lane/eco_cells.tcl.
#
#   hold_modes          func, shift and capture: run top-13's sign-off
#                       missed hold at FF in shift and capture by up to
#                       64.4 ps on 10 endpoints, crossings from the AHB
#                       clock multiplexer's tree to the core's into two
#                       synchronizer first stages and SI pins of chain
#                       links ("top-13, the top's grid pairs, test-mode
#                       constraints, hold passes and grid origin", section
#                       7), which the edit session's functional constraints
#                       do not time
#   hold_max_cells      8: the worst of those misses, -64.4 ps, asks for
#                       70.4 ps with the 6 ps margin, and a BUFx2 of the R
#                       flavour gave 11.9 to 16.9 ps at FF on that path
#                       (sign-off's worst shift hold path of run top-13),
#                       so 5 or 6 cells; 8 leaves the third round room
#   measure_edited      1: the edits are not routed, so the edit database is
#                       timed in every mode before its route; these figures
#                       show whether the test modes' hold cells mend their
#                       misses
#
# Stage run on run top-13's route.odb (23 December, 16:23 UTC, commit
# 9c865b6, 4 threads a session, one session at a time, 1,654 s): the plan
# sessions gave 117 cells (shift) and 241 cells (capture); the edit session
# kept 241 cells on 205 endpoints, none refused for its functional setup
# slack, among them 7 cells ahead of each synchronizer first stage and 8
# ahead of u_cdc.ahb_reset_c/SI. Its own hold step then found 74 endpoints
# under the margin, all left for their setup slack (the in_* port
# registers). On the edit database before its route (the nets whose pins
# changed estimated, every other net extracted), hold at FF in shift and
# capture went from -64.4 ps on 32 endpoints to -30.0 ps on 5, and none of
# sign-off's 10 endpoints is among them. The 5 are D pins between core
# registers, the same at FF in shift and capture: beat_seq[3] to
# seg_seq[3]/D (-30.0 ps; -54.2 ps at SS in every mode), beat_seq[5] to
# seg_seq[5]/D, seg_data[190]/D, seg_data[98]/D and
# u_tailstore.wb_entry[54]/D. In capture their D is sampled, so they are
# misses of this estimate. The edit session read them over the margin: it
# times the source's extraction with the new nets unwired, where the
# estimate times the changed nets from the placement (seg_data[190]/D
# +14.0 ps after its cell there, -7.0 ps at FF here). seg_seq[3]'s path
# runs through the transition repeater eco_slew_3322452, and a one-corner
# session at SS read +12.4 ps on it; the cause is not yet known.
set eco_cells_settings [dict merge [eco_cells::defaults] [dict create \
  apply_edits         0 \
  apply_reason        "no route of the edits has been tried at the top; the lane's routes of its edits (runs/hpf_lane/lane-07.rst, section 11) did not end clean" \
  source_db           $build_dir/route.odb \
  output_db           $build_dir/eco.odb \
  work_dir            $build_dir/eco_cells \
  report              $build_dir/reports/eco_cells.txt \
  modes               [list func constraints/hpf_top.func.sdc \
                            shift constraints/hpf_top.shift.sdc \
                            capture constraints/hpf_top.capture.sdc] \
  edit_sdc            constraints/hpf_top.func.sdc \
  hold_modes          {func shift capture} \
  hold_max_cells      8 \
  measure_edited      1 \
  route_end_iteration 10]]
