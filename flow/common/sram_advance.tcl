# ============================================================================
# sram_advance.tcl : SRAM clock advance at FF on a level's final database
# ============================================================================
# Each SRAM clock pin must switch at least sram_advance_ps (40 ps) at FF
# before the earliest register that drives the SRAM's inputs (specification,
# section 6.3; DR-10). The clock stage measures it on estimated wires; this
# script measures it on the final database with extracted parasitics, in
# the functional constraints with clocks propagated.
#
#   FLOW_LEVEL=hpf_lane FLOW_SDC=constraints/hpf_lane.func.sdc \
#   ADVANCE_DB=build/hpf_lane/final.odb ADVANCE_OUT=build/hpf_lane/reports \
#   openroad -no_init -exit flow/common/sram_advance.tcl
#
# Writes ADVANCE_OUT/sram_advance_final.txt, one line a SRAM, and ends with
# 'sram_advance LEVEL: PASS' or 'FAIL'. A level without SRAMs, a SRAM that no
# register drives, or a missing input stops the script with an error.
set level $::env(FLOW_LEVEL)
source flow/$level/setup.tcl
source flow/$level/backend.tcl
source flow/common/stage.tcl
source flow/common/clock_balance.tcl
stage_start sram_advance

foreach name {ADVANCE_DB ADVANCE_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "sram_advance: $name is not set"
  }
}
open_stage_database $::env(ADVANCE_DB)
load_corners {SS FF} $extra_libs
set ::clock_tree_built 1
read_flow_constraints $sdc_file
unset_case_analysis [get_ports $free_ports]
set_propagated_clock [all_clocks]

# Parasitics extracted with the platform's rules, one set for both corners,
# as the ECO and sign-off do.
file mkdir $::env(ADVANCE_OUT)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set spef $::env(ADVANCE_OUT)/sram_advance.spef
write_spef $spef
foreach corner {SS FF} {
  read_spef -corner $corner $spef
}

set block [ord::get_db_block]
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $macro_names} {
    lappend srams $inst
  }
}
if {![llength $srams]} {
  error "sram_advance: no SRAM in [$block getName]"
}

set file $::env(ADVANCE_OUT)/sram_advance_final.txt
set channel [open $file w]
puts $channel "# SRAM clock advance at FF on [file tail $::env(ADVANCE_DB)], extracted (flow/common/sram_advance.tcl)"
puts $channel "# earliest driving register, SRAM clock pin and advance, in ps; target $sram_advance_ps ps"
puts $channel [format "%-40s %9s %9s %8s" sram register sram advance]
set short 0
set least 1e9
foreach inst $srams {
  lassign [clock_balance::sram_advance $inst] earliest arrival advance
  set least [expr {min($least, $advance)}]
  if {$advance < $sram_advance_ps} {
    incr short
  }
  puts $channel [format "%-40s %9.1f %9.1f %8.1f" [$inst getName] $earliest $arrival $advance]
}
set verdict [expr {$short ? "FAIL" : "PASS"}]
puts $channel [format "sram_advance %s: %s, %d SRAMs, least advance %.1f ps, %d short of %.1f ps" \
  $level $verdict [llength $srams] $least $short $sram_advance_ps]
close $channel
puts [exec cat $file]
stage_end
# The verdict is the exit status too, for make signoff.
if {$short} {
  exit 1
}
