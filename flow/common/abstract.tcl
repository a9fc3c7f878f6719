# ============================================================================
# abstract.tcl : abstract LEF and timing view of a placed level
# ============================================================================
set level  $::env(FLOW_LEVEL)
set corner $::env(FLOW_CORNER)
source flow/$level/setup.tcl
source flow/common/stage.tcl
stage_start abstract_$corner

set out_dir $build_dir/abstract
file mkdir $out_dir
open_stage_database $build_dir/place.odb

# One corner loaded
# With several corners loaded, every view gets the slow corner's
# clock-to-output, which hides hold at the top.
load_corners $corner $extra_libs

# Constraints without driving cells
# write_timing_model counts an input's driving cell into every arc, so the
# views are written from a copy of the SDC without set_driving_cell. Project
# files that the SDC sources are copied into it the same way.
proc copy_without_driving_cells {source_file channel} {
  set source [open $source_file r]
  set lines [split [read $source] "\n"]
  close $source
  foreach line $lines {
    if {[regexp {^\s*set_driving_cell\M} $line]} {
      continue
    }
    if {[regexp {^\s*source\s+(\S+)\s*$} $line -> sourced]} {
      if {[file pathtype $sourced] == "relative" && [file exists $sourced]} {
        copy_without_driving_cells $sourced $channel
        continue
      }
      if {[file pathtype $sourced] == "relative" || [string match {*[[$]*} $sourced]} {
        error "cannot follow '$line' in $source_file"
      }
    }
    puts $channel $line
  }
}
set copy [open $out_dir/$design.views.sdc w]
copy_without_driving_cells $sdc_file $copy
close $copy
read_sdc $out_dir/$design.views.sdc

# Derates are left to the level that reads the view, which applies its own.
unset_timing_derate
set_flow_rc
estimate_parasitics -placement
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name ${design}_$corner -cell_name $design $out_dir/${design}_$corner.lib
if {$corner == "SS"} {
  write_abstract_lef -bloat_occupied_layers $out_dir/$design.lef
}
stage_end
