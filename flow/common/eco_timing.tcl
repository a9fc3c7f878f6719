# ============================================================================
# eco_timing.tcl : timing edits on a routed database
# ============================================================================
# Sourced by a level's eco.tcl, with the level's corners and constraints
# read by final.tcl and the test ports free. The edits follow sign-off's
# misses on the routed lane (run lane-05): hold at SI pins behind short scan
# paths, one pin over the transition limit, and one port register clocked
# early. Each edit is a new cell on one pin; nothing is resized or removed,
# so that the routed wires of every other net stand.
#
#   eco::extract         extracted parasitics for both corners
#   eco::hold_buffers    a delay cell ahead of each endpoint that misses hold
#   eco::clock_delay     a delay cell ahead of a register's clock pin
#   eco::route           legalizes the new cells and routes their nets

namespace eval eco {
  # Nets (odb) whose pins change, so that their wires are routed again
  variable touched {}
  variable count 0
}

# Parasitics extracted with the platform's rules, one set read for both
# corners (sign-off does the same: one set of RC rules serves SS and FF).
proc eco::extract {spef} {
  global platform_dir flow_corners
  define_process_corner -ext_model_index 0 X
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

# A delay ahead of one register's clock pin.
proc eco::clock_delay {pin_name cell_master} {
  return [insert $pin_name $cell_master clock]
}

# A stronger cell of the same function for the driver of one pin's net; its
# input and output nets are routed again.
proc eco::upsize_driver {pin_name master_name} {
  variable touched
  set net [get_nets -of_objects [get_pins $pin_name]]
  set driver [get_pins -of_objects $net -filter "direction == output"]
  set cell [get_cells -of_objects $driver]
  set inst [sta::sta_to_db_inst $cell]
  set old [[$inst getMaster] getName]
  replace_cell $cell $master_name
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] != "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
      lappend touched [$iterm getNet]
    }
  }
  return "[get_full_name $cell] $old -> $master_name"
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
