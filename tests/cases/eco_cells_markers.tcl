# ============================================================================
# eco_cells_markers.tcl : the marker report parser of the mend of
# eco_cells.tcl
# ============================================================================
# Run by tests/test_eco_cells.py from the repository root. Reads the
# hand-written marker reports of tests/cases with eco_cells::read_markers,
# and prints one line a case:
#   case NAME: ok TEXT       the call returned TEXT
#   case NAME: error TEXT    the call raised TEXT
source flow/common/eco_cells.tcl

source tests/cases/case_proc.tcl

# Two markers, the router's count 2
case markers_good {
  eco_cells::read_markers tests/cases/eco_cells_markers.rpt 2
}
# The same report against another count
case markers_count {
  eco_cells::read_markers tests/cases/eco_cells_markers.rpt 3
}
# A bbox line without its "=": an unread line
case markers_unread {
  eco_cells::read_markers tests/cases/eco_cells_markers_bad.rpt 1
}
# No marker block where the router counted 5 markers
case markers_empty {
  eco_cells::read_markers tests/cases/eco_cells_markers_empty.rpt 5
}
# No marker block and no marker counted
case markers_none {
  llength [eco_cells::read_markers tests/cases/eco_cells_markers_empty.rpt 0]
}
# A missing report
case markers_missing {
  eco_cells::read_markers tests/cases/eco_cells_markers_absent.rpt 0
}

# Wall times as /usr/bin/time writes them
case wall_octal {
  eco_cells::wall_seconds 1:39:08
}
case wall_short {
  eco_cells::wall_seconds 4:00.78
}
case wall_bad {
  eco_cells::wall_seconds 1:3x:08
}

