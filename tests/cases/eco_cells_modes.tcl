# ============================================================================
# eco_cells_modes.tcl : the hold_modes setting and the hold plan reader of
# eco_cells.tcl
# ============================================================================
# Run by tests/test_eco_cells.py from the repository root. Checks
# eco_cells::hold_test_modes on the top's modes and eco_cells::read_hold_plans
# on the hand-written plans of tests/cases, and prints one line a case:
#   case NAME: ok TEXT       the call returned TEXT
#   case NAME: error TEXT    the call raised TEXT
source flow/common/eco_cells.tcl

source tests/cases/case_proc.tcl

set base [dict create \
  modes    {func f.sdc shift s.sdc capture c.sdc} \
  edit_sdc f.sdc]

proc with_modes {base list} {
  dict set base hold_modes $list
  return $base
}

# The default: the edit mode alone, no test mode
case modes_default {
  llength [eco_cells::hold_test_modes [with_modes $base {}]]
}
# The top's setting
case modes_top {
  eco_cells::hold_test_modes [with_modes $base {func shift capture}]
}
# A mode that modes does not list
case modes_unknown {
  eco_cells::hold_test_modes [with_modes $base {func scan}]
}
# A list without the edit mode
case modes_no_edit {
  eco_cells::hold_test_modes [with_modes $base {shift capture}]
}
# A mode named twice
case modes_twice {
  eco_cells::hold_test_modes [with_modes $base {func shift shift}]
}
# Constraints of the edit session that no mode has
case modes_no_edit_sdc {
  dict set other modes {shift s.sdc}
  dict set other edit_sdc f.sdc
  dict set other hold_modes {func shift}
  eco_cells::hold_test_modes $other
}

# Two plans: the largest count of the two for an endpoint, one text a mode
case plans_merge {
  lassign [eco_cells::read_hold_plans {shift tests/cases/eco_cells_plan_shift.txt
                                        capture tests/cases/eco_cells_plan_capture.txt}] cells why lines
  set out {}
  foreach pin [lsort [dict keys $cells]] {
    lappend out [list $pin [dict get $cells $pin]]
  }
  list $out [dict get $why {u_cdc.ahb_reset_c$_DFF_P_/SI}] [llength $lines] [lindex $lines 0]
}
# A plan without its end line
case plans_truncated {
  eco_cells::read_hold_plans {shift tests/cases/eco_cells_plan_truncated.txt}
}
# A cells line with a field missing
case plans_unread {
  eco_cells::read_hold_plans {shift tests/cases/eco_cells_plan_unread.txt}
}
# A count of 0 cells
case plans_zero {
  eco_cells::read_hold_plans {shift tests/cases/eco_cells_plan_zero.txt}
}
