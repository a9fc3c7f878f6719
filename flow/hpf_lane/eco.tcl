# ============================================================================
# eco.tcl : hpf_lane changes on the routed database, not yet written
# ============================================================================
# This stage will apply a change to the routed lane as a script on its
# database: edits or repair_timing, detailed placement of the changed cells
# only, removal of the touched nets' wires, incremental global routing and
# detailed routing. The frozen design's RTL and scripts stay as they are.
source flow/hpf_lane/setup.tcl
error "the ECO stage of $design is not written yet"
