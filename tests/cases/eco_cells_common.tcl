# ============================================================================
# eco_cells_common.tcl : what the eco_cells test scripts share
# ============================================================================
# Sourced by tests/cases/eco_cells_place.tcl and eco_cells_setup.tcl from
# the repository root: the kit's libraries and eco_cells.tcl, and the proc
# that prints one line a case.
source flow/common/library.tcl
source flow/common/corners.tcl
read_physical_views
source flow/common/eco_cells.tcl

source tests/cases/case_proc.tcl
