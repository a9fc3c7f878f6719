# ============================================================================
# eco.tcl : hpf_top ECO edits on the routed database
# ============================================================================
# Sourced by flow/common/final.tcl with route.odb loaded, both corners and
# the functional constraints read. No edit is made in this pass: every
# violation of the routed top is listed with its cause in the run record
# before an edit is written here.
