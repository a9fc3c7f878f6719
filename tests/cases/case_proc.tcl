# ============================================================================
# case_proc.tcl : the proc that the Tcl test scripts print their cases with
# ============================================================================
# Sourced by tests/cases/eco_cells_common.tcl, eco_cells_markers.tcl and
# eco_swap_guard.tcl. Each case prints one line:
#   case NAME: ok TEXT       the script returned TEXT
#   case NAME: error TEXT    the script raised TEXT
proc case {name script} {
  if {[catch {uplevel 1 $script} result]} {
    puts "case $name: error $result"
  } else {
    puts "case $name: ok $result"
  }
}
