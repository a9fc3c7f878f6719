# ============================================================================
# reports.tcl : cell mix, utilization, timing and congestion reports
# ============================================================================

# Cell class of a master
proc cell_class {master} {
  set name [$master getName]
  if {[$master isBlock]} {
    return macro
  }
  switch -glob -- $name {
    TAPCELL* { return tap }
    SDF*     { return scan_flop }
    DFF*     { return flop }
    ICG*     { return clock_gate }
    DLL*     -
    DHL*     { return latch }
    BUF*     { return buffer }
    INV*     { return inverter }
    TIE*     { return tie }
    FILL*    -
    DECAP*   { return filler }
  }
  return logic
}

# Threshold flavour of a master
proc cell_flavour {master} {
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
    return $flavour
  }
  return none
}

# Cell counts by class and flavour
# Taps and fillers are counted apart from the cells, as sign-off does.
proc report_cell_mix {file} {
  set block [ord::get_db_block]
  set count  [dict create]
  set area   [dict create]
  set flavours [dict create L 0 R 0 SL 0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set class  [cell_class $master]
    set cell_area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    dict incr count $class
    dict set area $class [expr {[dict exists $area $class] ? [dict get $area $class] + $cell_area : $cell_area}]
    if {$class ni {macro tap filler}} {
      dict incr flavours [cell_flavour $master]
    }
  }
  set cells 0
  set cell_area 0.0
  foreach class [dict keys $count] {
    if {$class ni {macro tap filler}} {
      incr cells [dict get $count $class]
      set cell_area [expr {$cell_area + [dict get $area $class]}]
    }
  }
  set channel [open $file w]
  puts $channel [format "%-12s %8s %12s" class cells area_um2]
  foreach class [lsort [dict keys $count]] {
    puts $channel [format "%-12s %8d %12.1f" $class [dict get $count $class] [dict get $area $class]]
  }
  puts $channel [format "%-12s %8d %12.1f" "std cells" $cells $cell_area]
  puts $channel ""
  puts $channel [format "%-12s %8s %8s" flavour cells percent]
  dict for {flavour number} $flavours {
    puts $channel [format "%-12s %8d %7.1f%%" $flavour $number [expr {$cells ? 100.0 * $number / $cells : 0.0}]]
  }
  close $channel
  puts [exec cat $file]
  return [list $cells $cell_area]
}

# Areas by kind
proc design_areas {} {
  set block [ord::get_db_block]
  set cells 0.0
  set taps 0.0
  set macros 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    switch [cell_class $master] {
      macro   { set macros [expr {$macros + $area}] }
      tap     { set taps [expr {$taps + $area}] }
      filler  {}
      default { set cells [expr {$cells + $area}] }
    }
  }
  return [dict create cells $cells taps $taps macros $macros]
}

# Utilization as the specification counts it
proc report_utilization {file} {
  set areas [design_areas]
  set block [ord::get_db_block]
  set die  [$block getDieArea]
  set core [$block getCoreArea]
  set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
  set used [expr {[dict get $areas cells] + [dict get $areas taps] + [dict get $areas macros]}]
  set channel [open $file w]
  puts $channel [format "%-24s %8.2f x %8.2f um" die [ord::dbu_to_microns [$die dx]] [ord::dbu_to_microns [$die dy]]]
  puts $channel [format "%-24s %8.2f x %8.2f um" core [ord::dbu_to_microns [$core dx]] [ord::dbu_to_microns [$core dy]]]
  puts $channel [format "%-24s %10.1f um2" "core area" $core_area]
  puts $channel [format "%-24s %10.1f um2" "standard cells" [dict get $areas cells]]
  puts $channel [format "%-24s %10.1f um2" "taps" [dict get $areas taps]]
  puts $channel [format "%-24s %10.1f um2" "macros" [dict get $areas macros]]
  puts $channel [format "%-24s %10.1f %%" "utilization" [expr {100.0 * $used / $core_area}]]
  close $channel
  puts [exec cat $file]
}

# Margins of the placed timing report
# The values equal the specification's, so they agree with the SDC.
proc apply_report_margins {clock_name} {
  set_timing_derate -early 0.95
  set_timing_derate -late  1.05
  foreach macro {fakeram7_128x64 fakeram7_64x256 fakeram7_2048x39} {
    set cells [get_lib_cells -quiet */$macro]
    if {[llength $cells]} {
      set_timing_derate -early -cell_delay 0.90 $cells
      set_timing_derate -late  -cell_delay 1.10 $cells
    }
  }
  set clock [get_clocks $clock_name]
  set period [get_property $clock period]
  set_clock_uncertainty -setup [expr {0.03 * $period}] $clock
  set_clock_uncertainty -hold  8 $clock
}

# Summary of one path: start, end, slack, logic levels and cells
proc path_summary {path_end} {
  set points [get_property $path_end points]
  set cells {}
  foreach point $points {
    set pin [get_property $point pin]
    if {[get_property $pin direction] == "output" && ![get_property $pin is_port]} {
      lappend cells [get_property [get_cells -of_objects $pin] ref_name]
    }
  }
  set levels [expr {max(0, [llength $cells] - 1)}]
  return [list \
    [get_full_name [get_property $path_end startpoint]] \
    [get_full_name [get_property $path_end endpoint]] \
    [get_property $path_end slack] \
    $levels \
    $cells]
}

# Placed timing report
proc report_placed_timing {prefix clock_name} {
  apply_report_margins $clock_name
  estimate_parasitics -placement
  set wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
  set channel [open $prefix.summary.txt w]
  puts $channel [format "%-20s %8.1f ps" "worst setup slack" $wns]
  puts $channel [format "%-20s %8.1f ps" "setup TNS" $tns]
  puts $channel [format "%-20s %8d" "failing endpoints" [sta::endpoint_violation_count max]]
  puts $channel ""
  puts $channel [format "%-8s %6s  %-40s %-40s" slack levels start end]
  foreach path_end [find_timing_paths -path_delay max -group_path_count 10 -sort_by_slack] {
    lassign [path_summary $path_end] start end slack levels cells
    puts $channel [format "%8.1f %6d  %-40s %-40s" $slack $levels $start $end]
    puts $channel "         [join $cells { }]"
  }
  close $channel
  puts [exec cat $prefix.summary.txt]
  report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
    -fields {fanout capacitance slew} -digits 1 > $prefix.paths.txt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $prefix.drv.txt
  return [list $wns $tns]
}

# Congestion estimate by global routing
proc report_congestion {prefix} {
  # The command is built as a list, so that the report's name is substituted
  # here and not where tee runs it.
  tee -file $prefix.log -quiet \
    [list global_route -allow_congestion -congestion_report_file $prefix.rpt -verbose]
  set channel [open $prefix.log r]
  set text [read $channel]
  close $channel
  # The last usage table is the one after the overflow iterations
  set table {}
  set lines [split $text "\n"]
  for {set i 0} {$i < [llength $lines]} {incr i} {
    if {[string match "Layer*Resource*Demand*Usage*Overflow*" [lindex $lines $i]]} {
      set table [lrange $lines $i [expr {$i + 12}]]
    }
  }
  if {$table == {}} {
    error "global route printed no congestion table"
  }
  set summary [open $prefix.summary.txt w]
  foreach line $table {
    if {[regexp {^(Layer|M[0-9]|Total|-)} $line]} {
      puts $summary $line
    }
  }
  close $summary
  puts [exec cat $prefix.summary.txt]
}
