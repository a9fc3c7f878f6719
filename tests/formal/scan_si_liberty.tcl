# ============================================================================
# scan_si_liberty.tcl : scan-flop functions from the ASAP7 Liberty in place
# ============================================================================
# The sequential Liberty of every threshold flavour that the flow uses, at
# the typical corner, as flow/common/library.tcl names it. read_liberty
# without -lib gives each cell a behavioural model of its Liberty function:
# the ff group's next_state behind a flop, and the output pins' functions.
# Clock gates have a statetable and no function, and are left out.
source library.tcl
foreach liberty [cell_liberty TT {SEQ}] {
  yosys read_liberty -ignore_miss_func $liberty
}
