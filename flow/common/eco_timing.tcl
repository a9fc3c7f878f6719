# ============================================================================
# eco_timing.tcl : timing edits on a routed database
# ============================================================================
# Sourced by route_eco.tcl in the detailed router's own session, with the
# level's corners and functional constraints read and the test ports free.
# The edits answer sign-off's misses on a routed lane (run lane-05): hold at
# SI pins behind short scan paths, a pin over the transition limit, and a
# port register clocked early. Each edit is a new cell on one pin or a
# stronger cell of the same function; each finds its pins by query.
#
#   eco::extract               extracted parasitics for both corners
#   eco::hold_buffers          a delay cell ahead of each endpoint that
#                              misses hold
#   eco::slew_upsizes          a stronger driver for each net whose pins
#                              pass the transition limit
#   eco::port_register_clocks  a delay cell ahead of the clock pin of each
#                              port register clocked early
#   eco::route                 legalizes the new cells and routes the
#                              touched nets again

namespace eval eco {
  # Nets (odb) whose pins change, so that their wires are routed again
  variable touched {}
  variable count 0
  # The extraction corner is defined once in a session.
  variable corner_defined 0
}

# Parasitics extracted with the platform's rules, one set read for both
# corners (sign-off does the same: one set of RC rules serves SS and FF).
proc eco::extract {spef} {
  global platform_dir flow_corners
  variable corner_defined
  if {!$corner_defined} {
    define_process_corner -ext_model_index 0 X
    set corner_defined 1
  }
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
  foreach corner $flow_corners {
    read_spef -corner $corner $spef
  }
}

# One cell ahead of a load pin, beside the pin's instance. Returns the name.
proc eco::insert {pin_name cell_master tag} {
  variable touched
  variable count
  set pin [get_pins $pin_name]
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  set box [$inst getBBox]
  set location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
  set name "eco_${tag}_[incr count]"
  # The driver's net keeps its other loads; the new net is the cell's output.
  lappend touched [sta::sta_to_db_net [get_nets -of_objects $pin]]
  insert_buffer -buffer_cell $cell_master -load_pins $pin -location $location \
    -buffer_name $name -net_name ${name}_net
  # insert_buffer may append a number to the names given, so the new net is
  # read at the load pin, and the new cell is that net's driver.
  set net [sta::sta_to_db_net [get_nets -of_objects [get_pins $pin_name]]]
  set cell [$net getFirstDriverInst]
  if {$cell == "NULL" || [[$cell getMaster] getName] ne $cell_master} {
    error "eco: no $cell_master ahead of $pin_name after insert_buffer"
  }
  lappend touched $net
  return [$cell getName]
}

# Hold: every endpoint with less than margin_ps of hold slack gets one cell
# ahead of it, unless its setup slack is smaller than setup_keep_ps. Rounds
# repeat until no endpoint is left or max_rounds is reached. Returns a list
# of report lines.
proc eco::hold_buffers {cell_master margin_ps setup_keep_ps max_rounds} {
  set lines {}
  for {set round 1} {$round <= $max_rounds} {incr round} {
    set ends {}
    foreach path_end [find_timing_paths -path_delay min -slack_max $margin_ps \
                        -group_path_count 5000 -endpoint_path_count 1] {
      set pin [get_property $path_end endpoint]
      if {[get_property $pin is_port]} {
        continue
      }
      lappend ends [list [get_full_name $pin] [get_property $path_end slack]]
    }
    set inserted 0
    set kept 0
    foreach end $ends {
      lassign $end pin_name slack
      set setup [get_property [get_pins $pin_name] slack_max]
      if {$setup < $setup_keep_ps} {
        incr kept
        continue
      }
      insert $pin_name $cell_master hold
      incr inserted
    }
    lappend lines [format "round %d: %d endpoints under %.1f ps of hold slack, %d cells, %d left for their setup slack" \
      $round [llength $ends] $margin_ps $inserted $kept]
    if {!$inserted} {
      break
    }
  }
  return $lines
}

# A stronger cell of the same function and flavour for one instance, given
# as its database instance and its timer cell: the next drive strength that
# the libraries hold (BUFx2 to BUFx3, SDFHx1 to SDFHx2). Its nets are routed
# again. Returns a report line, or "" when no stronger cell exists.
proc eco::upsize {inst cell} {
  variable touched
  set old [[$inst getMaster] getName]
  if {![regexp {^(.*)x([0-9]+)(f?)_(ASAP7_75t_[A-Z]+)$} $old -> stem drive fast suffix]} {
    return ""
  }
  set best ""
  set best_drive 1000
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[regexp "^${stem}x(\[0-9\]+)f?_${suffix}\$" [$master getName] -> other]
          && $other > $drive && $other < $best_drive} {
        set best [$master getName]
        set best_drive $other
      }
    }
  }
  if {$best eq ""} {
    return ""
  }
  replace_cell $cell $best
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] != "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
      lappend touched [$iterm getNet]
    }
  }
  return "[$inst getName] $old -> $best"
}

# Transition: the pins over their limit, as the checker lists them, each
# net's driver made one step stronger. Rounds repeat until no pin is over or
# max_rounds is reached. Returns a list of report lines.
proc eco::slew_upsizes {max_rounds} {
  set lines {}
  for {set round 1} {$round <= $max_rounds} {incr round} {
    sta::redirect_string_begin
    report_check_types -max_slew -violators
    set text [sta::redirect_string_end]
    set pins {}
    foreach line [split $text "\n"] {
      if {[regexp {^\s*(\S+)\s+[-0-9.e]+\s+[-0-9.e]+\s+[-0-9.e]+\s+\(VIOLATED\)\s*$} $line -> pin]} {
        lappend pins $pin
      } elseif {[string match "*VIOLATED*" $line]} {
        error "eco: unread line of the slew report: $line"
      }
    }
    set pins [lsort -unique $pins]
    if {![llength $pins]} {
      lappend lines "round $round: no pin over its transition limit"
      break
    }
    # Drivers as database instances: a name read back from the timer may
    # carry escapes that the database's names do not.
    set drivers [dict create]
    foreach pin_name $pins {
      set net [get_nets -of_objects [get_pins $pin_name]]
      foreach driver [get_pins -of_objects $net -filter "direction == output"] {
        set cell [get_cells -of_objects $driver]
        set inst [sta::sta_to_db_inst $cell]
        if {$inst == "NULL"} {
          error "eco: no database instance drives $pin_name"
        }
        dict set drivers $inst $cell
      }
    }
    set changed 0
    dict for {inst cell} $drivers {
      set line [upsize $inst $cell]
      if {$line ne ""} {
        lappend lines "round $round: $line"
        incr changed
      } else {
        lappend lines "round $round: [$inst getName] has no stronger cell"
      }
    }
    lappend lines [format "round %d: %d pins over the limit, %d drivers made stronger" \
      $round [llength $pins] $changed]
    if {!$changed} {
      break
    }
  }
  return $lines
}

# Port registers: the registers that capture from an input port or launch
# to an output port, as sign-off's port check counts them, less the ports in
# skip (clocks, static test inputs). Each whose rising clock arrival at SS
# lies more than early_ps before the mean arrival of the clock's registers
# gets a delay cell ahead of its clock pin, one more in each round while it
# is still early, up to max_rounds. Returns a list of report lines.
proc eco::port_register_clocks {clock_name skip early_ps cell_master max_rounds} {
  set lines {}
  set inputs {}
  foreach port [all_inputs -no_clocks] {
    if {[get_full_name $port] ni $skip} {
      lappend inputs $port
    }
  }
  set outputs {}
  foreach port [all_outputs] {
    if {[get_full_name $port] ni $skip} {
      lappend outputs $port
    }
  }
  set registers {}
  if {[llength $inputs]} {
    lappend registers {*}[get_fanout -from $inputs -flat -endpoints_only -only_cells]
  }
  if {[llength $outputs]} {
    lappend registers {*}[get_fanin -to $outputs -flat -startpoints_only -only_cells]
  }
  set clock_pins {}
  foreach cell $registers {
    foreach pin [get_pins -of_objects $cell] {
      if {[get_property $pin is_register_clock]} {
        lappend clock_pins [get_full_name $pin]
      }
    }
  }
  set clock_pins [lsort -unique $clock_pins]
  set mean [mean_clock_arrival $clock_name SS]
  for {set round 1} {$round <= $max_rounds} {incr round} {
    set delayed 0
    foreach pin_name $clock_pins {
      set arrival [clock_balance::pin_arrival_ps $pin_name SS]
      if {$arrival < $mean - $early_ps} {
        set new [insert $pin_name $cell_master clock]
        lappend lines [format "round %d: %s at %.1f ps, %.1f ps before the mean of %.1f ps: %s ahead of it" \
          $round $pin_name $arrival [expr {$mean - $arrival}] $mean $new]
        incr delayed
      }
    }
    lappend lines [format "round %d: %d port register clock pins, %d delayed" $round [llength $clock_pins] $delayed]
    if {!$delayed} {
      break
    }
  }
  return $lines
}

# New cells legalized, fill back, the touched nets' wires removed and routed
# again with the rest held.
proc eco::route {fill_cells drc_report} {
  variable touched
  detailed_placement
  foreach net [lsort -unique $touched] {
    if {$net == "NULL"} {
      error "eco: a touched net was not found"
    }
    if {[$net getWire] != "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  filler_placement $fill_cells
  global_connect
  detailed_route -output_drc $drc_report -verbose 1
  global_connect
}
