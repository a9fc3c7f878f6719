# ============================================================================
# stage.tcl : OpenROAD stage start, database load and save
# ============================================================================
source flow/common/corners.tcl
source flow/common/pins.tcl

# Stage start
# Other jobs run on the same machine, so the thread count is 8 unless the
# environment's FLOW_THREADS names fewer (trial runs beside a layout run).
proc stage_start {name} {
  global stage_name stage_clock
  set stage_name  $name
  set stage_clock [clock seconds]
  set threads 8
  if {[info exists ::env(FLOW_THREADS)] && $::env(FLOW_THREADS) ne ""} {
    if {![string is integer -strict $::env(FLOW_THREADS)] || $::env(FLOW_THREADS) < 1} {
      error "stage_start: FLOW_THREADS is $::env(FLOW_THREADS), not a positive count"
    }
    set threads $::env(FLOW_THREADS)
  }
  set_thread_count $threads
  puts "FLOW stage $name start [clock format $stage_clock -format {%Y-%m-%d %H:%M:%S}]"
}

proc stage_end {} {
  global stage_name stage_clock
  set elapsed [expr {[clock seconds] - $stage_clock}]
  puts "FLOW stage $stage_name done in $elapsed s"
}

# Database load
proc open_stage_database {file} {
  if {![file exists $file]} {
    error "missing database $file"
  }
  read_db $file
}

proc save_stage_database {file} {
  file mkdir [file dirname $file]
  write_db $file
  puts "FLOW saved $file"
}

# Constraints
proc read_flow_constraints {sdc} {
  if {![file exists $sdc]} {
    error "missing constraints $sdc"
  }
  read_sdc $sdc
}

# Grid arithmetic
proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-9) * $grid}]
}

proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-9) * $grid}]
}

proc to_dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Macros of one master, ordered by the index that a pattern takes from their
# names. A macro without the index, or a count other than the one expected,
# stops the stage.
proc indexed_macros {master_name pattern count} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] != $master_name} {
      continue
    }
    if {![regexp $pattern [$inst getName] -> index]} {
      error "[$inst getName] has no index by $pattern"
    }
    lappend found [list $index $inst]
  }
  if {[llength $found] != $count} {
    error "expected $count of $master_name, found [llength $found]"
  }
  return [lsort -integer -index 0 $found]
}

# Fixed macro placement
proc place_fixed {inst x y orient} {
  $inst setOrient $orient
  $inst setLocation [to_dbu $x] [to_dbu $y]
  $inst setPlacementStatus FIRM
}

# Hold repair under a cap
# The resizer counts its cap in instances, and stops with RSZ-0060 when it
# reaches it. The specification's cap is 10% of the standard-cell area,
# measured on the final database by scripts/hold_share.py; hold buffers are
# small, so the resizer is allowed twice as many instances. A repair that
# reaches the resizer's cap ends the repair, not the stage: what is left is
# listed from the reports. With allow_setup 0 the repair does not cross a
# path that fails setup, nor make one fail.
proc repair_hold_capped {{allow_setup 1}} {
  global hold_margin_ps hold_budget
  set cap_percent [expr {200 * $hold_budget}]
  set setup_args [expr {$allow_setup ? {-allow_setup_violations} : {}}]
  if {[catch {repair_timing -hold -hold_margin $hold_margin_ps -max_buffer_percent $cap_percent \
                {*}$setup_args -verbose} message]} {
    if {![string match *RSZ-0060* $message]} {
      error $message
    }
    puts "FLOW WARNING hold repair stopped at the resizer's cap of $cap_percent % of instances"
  }
}
