# ============================================================================
# eco.tcl : hpf_lane ECO edits on the routed database
# ============================================================================
# Sourced by flow/common/final.tcl with route.odb loaded, both corners and
# the functional constraints read. No edit is made in this pass: every
# violation of the routed lane is listed with its cause in the run record
# before an edit is written here.
