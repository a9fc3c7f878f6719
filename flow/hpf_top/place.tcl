# ============================================================================
# place.tcl : hpf_top placement around the hardened lanes
# ============================================================================
source flow/hpf_top/setup.tcl
source flow/common/place.tcl
