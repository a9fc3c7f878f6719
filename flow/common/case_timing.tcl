# ============================================================================
# case_timing.tcl : timing of a stage database in the functional case
# ============================================================================
# The stages time setup with the scan ports free, so that their reports count
# the shift paths at the functional clock. This report holds scan_en and
# test_mode at 0, as the functional constraints do, for setup, and frees them
# for hold, as the hold repair does. It reads one database with propagated
# clocks and wires estimated from the global route (CASE_GRT=1) or from
# placement.
#
#   FLOW_LEVEL=hpf_top FLOW_SDC=constraints/hpf_top.func.sdc \
#   CASE_DB=build/hpf_top/global_route.odb CASE_GRT=1 CASE_OUT=build/hpf_top/reports/case \
#   openroad -no_init -exit -threads 4 flow/common/case_timing.tcl
#
# Writes CASE_OUT_setup_ends.txt (300 worst endpoints at SS),
# CASE_OUT_setup_worst.txt (three worst paths a group at SS) and
# CASE_OUT_hold_ends.txt (300 worst endpoints at FF), and prints the worst
# slacks and the setup TNS.
set level $::env(FLOW_LEVEL)
source flow/$level/setup.tcl
source flow/$level/backend.tcl
source flow/common/stage.tcl
foreach name {CASE_DB CASE_OUT} {
  if {![info exists ::env($name)]} {
    error "case_timing: $name is not set"
  }
}
if {![file exists $::env(CASE_DB)]} {
  error "case_timing: no database $::env(CASE_DB)"
}
set out $::env(CASE_OUT)
read_db $::env(CASE_DB)
load_corners {SS FF} $extra_libs
set ::clock_tree_built 1
read_flow_constraints $sdc_file
set_flow_rc
set_propagated_clock [all_clocks]
if {[info exists ::env(CASE_GRT)] && $::env(CASE_GRT)} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 300 -format end -corner SS > ${out}_setup_ends.txt
report_checks -path_delay max -corner SS -digits 1 -fields {fanout cap slew} -group_path_count 3 > ${out}_setup_worst.txt
unset_case_analysis [get_ports $free_ports]
report_worst_slack -min
report_checks -path_delay min -group_path_count 300 -format end -corner FF > ${out}_hold_ends.txt
