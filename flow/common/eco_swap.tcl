# ============================================================================
# eco_swap.tcl : threshold-flavour swaps on a routed database
# ============================================================================
# Sourced by a level's eco.tcl in the final stage (flow/common/final.tcl),
# with route.odb open, the corners SS and FF loaded and the functional
# constraints read with the test ports free.
#
# Why swaps only. In the kit's cell LEFs the L, R and SL flavours of a cell
# have the same size, pins and obstructions; they differ only in their
# threshold implant layers (LVTN and LVTP for L, RVTN and RVTP for R, SLVTN
# and SLVTP for SL, as library_check reads them). A swap to the same stem with another _ASAP7_75t_<flavour>
# suffix therefore moves no cell and changes no wire: no legalization and no
# route follow it, and the routed parasitics stay valid. Every swap goes
# through eco_swap::swap, which compares the two masters first (size, site,
# symmetry, pin names, directions and shapes, obstructions on every layer
# that is not an implant layer) and raises an error when they differ.
#
# Procedures
#   eco_swap::footprint_difference  the first difference of two masters, or ""
#   eco_swap::swap                  one instance to another master, with the
#                                   footprint guard
#   eco_swap::library_check         every stem of the three flavours compared
#   eco_swap::setup_round           setup: endpoints under 0 ps at SS; the
#                                   worst path's combinational cells to SL,
#                                   the launching register only when the
#                                   path has no combinational cell left to
#                                   swap; a swap that leaves a path through
#                                   the cell under the hold margin is undone
#   eco_swap::hold_round            hold: endpoints under the hold margin at
#                                   FF; cells of the worst hold path one
#                                   flavour slower (SL to L, L to R),
#                                   buffers first, then cells that drive
#                                   only that path, then cells with setup
#                                   to spare; a swap that leaves the setup
#                                   slack through the cell at SS under the
#                                   keep figure is undone
#   eco_swap::transition_round      transition: the driver of each net with
#                                   a pin over its limit to SL, kept even
#                                   when it takes hold slack (the limit is
#                                   electrical), with that listed
#   eco_swap::fill_flavours         fill and decap runs to the flavour of
#                                   their two neighbours
#   eco_swap::mode_session          the check of one mode in its own session
#   eco_swap::left_lines            the endpoints left, with the causes
#   eco_swap::run                   the whole ECO and its report
#
# Rounds. Each round runs transition, setup and hold in that order, each on
# timing updated after the class before; a round that makes no swap ends
# the rounds, and max_rounds caps them. Within a class the cells are chosen
# on one timing state, swapped together, then checked one by one, and a
# cell that breaks its rule goes back and is not tried again by that class.
# A cell swapped faster is never swapped slower, and the reverse.
#
# Modes. Sign-off times setup and hold in the modes func, shift and capture,
# one constraint set each. This OpenSTA has modes (read_sdc -mode and
# define_scene), but a trial on run lane-07's scan database showed that the
# first read_sdc -mode took over the session's command mode and left the
# functional scenes SS and FF with no timed path, and that define_scene did
# not find 7 of the 18 cell Liberty files by their names. So the swaps are
# chosen in the stage's own session, in the functional constraints with the
# test ports free as final.tcl reads them, and every mode is then
# timed as sign-off reads it, each in an OpenROAD session of its own
# (mode_session): the source database before and after the swaps, the
# mode's constraints, the session's parasitics, at the corners of
# check_corners. A swap that breaks its rule in any mode (a faster cell that
# leaves a path through it under the hold margin and worse than before, a
# slower cell that leaves setup slack through it under the keep figure and
# worse than before) is undone, and the modes are timed again, up to
# verify_passes times. The mode sessions also give the report's worst slack
# before and after, per mode and corner.
#
# Settings (a dict, from the level's eco.tcl): see eco_swap::run.

namespace eval eco_swap {
  # Footprint comparisons made, "old new" -> difference ("" when the same)
  variable compared {}
  # Instances swapped: db name -> {original master, direction, class}
  variable swapped {}
  # Each swap and undo as a report line
  variable lines {}
  # Instances a class refuses to swap again: "class,name" -> 1
  variable refused {}
  # Counts per class
  variable counts {}
  # STA cells by db name, for the mode sessions
  variable cell_map {}
  # The session's parasitics: extract, global_route or placement
  variable parasitics extract
  # Standard cells and SLVT cells, kept by swap once run has counted them
  variable slvt_counts {}
}

# ----------------------------------------------------------------------------
# Masters
# ----------------------------------------------------------------------------

# The flavour of a master name (L, R or SL), or "" for none.
proc eco_swap::flavour {master_name} {
  if {[regexp {^.+_ASAP7_75t_(L|R|SL)$} $master_name -> vt]} {
    return $vt
  }
  return ""
}

# The same stem in another flavour.
proc eco_swap::twin_name {master_name vt} {
  if {![regexp {^(.+)_ASAP7_75t_(L|R|SL)$} $master_name -> stem]} {
    error "eco_swap: $master_name has no flavour suffix"
  }
  return ${stem}_ASAP7_75t_$vt
}

# Shapes of a list of dbBox, on layers that are not implant layers, as
# sorted text. Via boxes name their via.
proc eco_swap::box_text {boxes} {
  set text {}
  foreach box $boxes {
    if {[$box isVia]} {
      set via [$box getTechVia]
      lappend text [list via [$via getName] [$box xMin] [$box yMin]]
      continue
    }
    set layer [$box getTechLayer]
    if {$layer != "NULL" && [$layer getType] == "IMPLANT"} {
      continue
    }
    set name [expr {$layer == "NULL" ? "none" : [$layer getName]}]
    lappend text [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return [lsort $text]
}

# Implant layers of a master's obstructions.
proc eco_swap::implant_layers {master} {
  set names {}
  foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if {$layer != "NULL" && [$layer getType] == "IMPLANT"} {
      lappend names [$layer getName]
    }
  }
  return [lsort -unique $names]
}

# The first difference in footprint between two masters, or "" when they
# have the same size, site, symmetry, pins and non-implant obstructions.
proc eco_swap::footprint_difference {old new} {
  foreach query {getWidth getHeight getType getSymmetryX getSymmetryY getSymmetryR90} {
    if {[$old $query] ne [$new $query]} {
      return "$query [$old $query] against [$new $query]"
    }
  }
  set old_site [$old getSite]
  set new_site [$new getSite]
  set old_site [expr {$old_site == "NULL" ? "none" : [$old_site getName]}]
  set new_site [expr {$new_site == "NULL" ? "none" : [$new_site getName]}]
  if {$old_site ne $new_site} {
    return "site $old_site against $new_site"
  }
  set old_origin [$old getOrigin]
  set new_origin [$new getOrigin]
  if {$old_origin ne $new_origin} {
    return "origin $old_origin against $new_origin"
  }
  set old_terms [lsort [lmap term [$old getMTerms] {$term getName}]]
  set new_terms [lsort [lmap term [$new getMTerms] {$term getName}]]
  if {$old_terms ne $new_terms} {
    return "pins {$old_terms} against {$new_terms}"
  }
  foreach name $old_terms {
    set old_term [$old findMTerm $name]
    set new_term [$new findMTerm $name]
    foreach query {getSigType getIoType} {
      if {[$old_term $query] ne [$new_term $query]} {
        return "pin $name $query [$old_term $query] against [$new_term $query]"
      }
    }
    set old_shapes {}
    foreach mpin [$old_term getMPins] {
      lappend old_shapes [box_text [$mpin getGeometry]]
    }
    set new_shapes {}
    foreach mpin [$new_term getMPins] {
      lappend new_shapes [box_text [$mpin getGeometry]]
    }
    if {[lsort $old_shapes] ne [lsort $new_shapes]} {
      return "pin $name shapes differ"
    }
  }
  if {[box_text [$old getObstructions]] ne [box_text [$new getObstructions]]} {
    return "obstructions differ"
  }
  return ""
}

# The footprint guard: an error unless the two masters are the same but for
# their implant layers. Each pair is compared once.
proc eco_swap::require_same_footprint {old new} {
  variable compared
  set key "[$old getName] [$new getName]"
  if {![dict exists $compared $key]} {
    dict set compared $key [footprint_difference $old $new]
  }
  set difference [dict get $compared $key]
  if {$difference ne ""} {
    error "eco_swap: refused [$old getName] -> [$new getName]: the masters differ ($difference)"
  }
}

proc eco_swap::find_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master == "NULL"} {
    error "eco_swap: no master $name in the database"
  }
  return $master
}

# One instance (odb) to another master, by name. The timer follows the
# database's swap callback.
proc eco_swap::swap {inst new_name} {
  variable slvt_counts
  set old [$inst getMaster]
  set new [find_master $new_name]
  require_same_footprint $old $new
  if {![$inst swapMaster $new]} {
    error "eco_swap: the database refused [$inst getName] -> $new_name"
  }
  if {[llength $slvt_counts] && [$new getType] in {CORE CORE_TIEHIGH CORE_TIELOW}} {
    set step [expr {([flavour $new_name] eq "SL") - ([flavour [$old getName]] eq "SL")}]
    lset slvt_counts 1 [expr {[lindex $slvt_counts 1] + $step}]
  }
}

# Every stem of the kit's three cell flavours compared, L against R and SL.
# Returns report lines; a stem without a twin or with a differing twin is
# listed, and such a swap is refused when it is asked for.
proc eco_swap::library_check {} {
  set stems 0
  set same 0
  set listed {}
  set implants {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set name [$master getName]
      set vt [flavour $name]
      if {$vt eq ""} {
        continue
      }
      if {![dict exists $implants $vt]} {
        dict set implants $vt [implant_layers $master]
      }
      if {$vt ne "L"} {
        continue
      }
      incr stems
      set all_same 1
      foreach other {R SL} {
        set twin [[ord::get_db] findMaster [twin_name $name $other]]
        if {$twin == "NULL"} {
          lappend listed "$name: no $other twin"
          set all_same 0
          continue
        }
        set difference [footprint_difference $master $twin]
        if {$difference ne ""} {
          lappend listed "$name against [$twin getName]: $difference"
          set all_same 0
        }
      }
      incr same $all_same
    }
  }
  set out [list "library: $stems stems of the L flavour compared with their R and SL twins, $same the same in size, site, symmetry, pins and non-implant obstructions"]
  foreach vt {L R SL} {
    if {[dict exists $implants $vt]} {
      set layers [dict get $implants $vt]
      lappend out "library: implant layers of the $vt flavour: [expr {[llength $layers] ? $layers : {none}}]"
    }
  }
  foreach line $listed {
    lappend out "library: $line"
  }
  return $out
}

# ----------------------------------------------------------------------------
# Timing queries
# ----------------------------------------------------------------------------

# Output pins of an STA cell.
proc eco_swap::output_pins {cell} {
  return [get_pins -of_objects $cell -filter "direction == output"]
}

# Worst slack through a cell: max (setup) or min (hold), over the corners
# loaded, at its outputs, and for a register also at its data inputs, whose
# checks change with its flavour.
proc eco_swap::through_slack {cell side} {
  set worst 1e30
  set pins [output_pins $cell]
  if {[is_register $cell]} {
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      if {![get_property $pin is_register_clock]} {
        lappend pins $pin
      }
    }
  }
  foreach pin $pins {
    set slack [get_property $pin slack_$side]
    if {$slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Paths to endpoints with slack under a bound at one corner, up to count
# distinct paths an endpoint, as plain data {endpoint slack steps}, worst
# first; steps as in path_steps. The timer deletes its path ends at its next
# update (a slack query is one), so they are read out at once.
proc eco_swap::failing_paths {side corner bound {count 1}} {
  set found {}
  foreach path_end [failing_ends $side $corner $bound $count] {
    lappend found [list [get_full_name [get_property $path_end endpoint]] \
                     [get_property $path_end slack] [path_steps $path_end]]
  }
  return $found
}

# Worst slack at one corner, from the worst path of each path group; 1e30
# when no path is timed. Read from the paths rather than from
# sta::worst_slack: after register swaps and slack queries between them,
# sta::worst_slack gave -0.1 ps of setup at FF where the paths gave none
# under 0 and a fresh session +7.2 ps (a trial on a routed design of six
# cells made for it).
proc eco_swap::worst {side corner} {
  set worst 1e30
  foreach path_end [find_timing_paths -path_delay $side -corner $corner \
                      -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $path_end slack]
    if {$slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Path ends with slack under a bound at one corner, up to count distinct
# paths an endpoint.
proc eco_swap::failing_ends {side corner bound {count 1}} {
  set unique [expr {$count > 1 ? "-unique_paths_to_endpoint" : ""}]
  return [find_timing_paths -path_delay $side -corner $corner -slack_max $bound \
            -group_path_count 1000000 -endpoint_path_count $count {*}$unique -sort_by_slack]
}

# The output pins of standard cells along a path end, from the start, as
# {sta_cell delay_ps is_start}. The delay is the arrival step from the
# cell's input on the path; for the start it is the arrival itself, and
# cell_steps takes the clock pin's arrival from it.
proc eco_swap::path_steps {path_end} {
  set found {}
  set previous ""
  set first 1
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {![get_property $pin is_port] && [get_property $pin direction] eq "output"} {
      if {$first} {
        set delay $arrival
      } elseif {$previous ne ""} {
        set delay [expr {$arrival - $previous}]
      } else {
        set delay 0.0
      }
      lappend found [list [$pin instance] $delay $first]
    }
    set previous $arrival
    set first 0
  }
  return $found
}

# The steps of path_steps with the launching register's clock-to-output
# delay in place of its arrival.
proc eco_swap::cell_steps {steps side} {
  set out {}
  foreach step $steps {
    lassign $step cell delay is_start
    if {$is_start} {
      set delay [launch_delay $cell $delay $side]
    }
    lappend out [list $cell $delay $is_start]
  }
  return $out
}

# Clock-to-output step of a launching register; 0 for a start that is not
# a register.
proc eco_swap::launch_delay {cell arrival side} {
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin is_register_clock]} {
      set clock [get_property $pin arrival_${side}_rise]
      if {$clock ne "" && abs($clock) < 1e20} {
        return [expr {max(0.0, $arrival - $clock)}]
      }
    }
  }
  return 0.0
}

# A cell the ECO may swap: a standard cell of the three flavours, not a
# macro, not on the clock network, not marked do-not-touch.
proc eco_swap::swappable {cell} {
  set inst [sta::sta_to_db_inst $cell]
  if {$inst == "NULL" || [$inst isDoNotTouch]} {
    return 0
  }
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [flavour [$master getName]] eq ""} {
    return 0
  }
  foreach pin [output_pins $cell] {
    if {[sta::is_clock $pin]} {
      return 0
    }
  }
  return 1
}

proc eco_swap::is_register {cell} {
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin is_register_clock]} {
      return 1
    }
  }
  return 0
}

# The loads of a cell's outputs.
proc eco_swap::fanout {cell} {
  set count 0
  foreach pin [output_pins $cell] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne ""} {
      incr count [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
      incr count [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
    }
  }
  return $count
}

# Pins over their transition limit, as the checker lists them.
proc eco_swap::slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^\s*(\S+)\s+[-0-9.e]+\s+[-0-9.e]+\s+[-0-9.e]+\s+\(VIOLATED\)\s*$} $line -> pin]} {
      lappend pins $pin
    } elseif {[string match "*VIOLATED*" $line]} {
      error "eco_swap: unread line of the slew report: $line"
    }
  }
  return [lsort -unique $pins]
}

# The STA cells that drive the nets of some pins or ports, by db name.
proc eco_swap::net_drivers {pin_names} {
  set block [ord::get_db_block]
  set drivers [dict create]
  foreach pin_name $pin_names {
    set pin [get_pins -quiet $pin_name]
    if {$pin ne ""} {
      set net [[sta::sta_to_db_pin $pin] getNet]
    } else {
      set bterm [$block findBTerm $pin_name]
      if {$bterm == "NULL"} {
        error "eco_swap: the slew report's pin $pin_name is not found"
      }
      set net [$bterm getNet]
    }
    if {$net == "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        set name [[$iterm getInst] getName]
        dict set drivers $name [sta_cell $name]
      }
    }
  }
  return $drivers
}

# ----------------------------------------------------------------------------
# Swaps with their record
# ----------------------------------------------------------------------------

proc eco_swap::count {class what {step 1}} {
  variable counts
  dict incr counts "$class $what" $step
}

# A swap made by a class: recorded with the instance's original master, so
# that it can be undone and listed.
proc eco_swap::make {cell new_name class direction reason slack round} {
  variable swapped
  variable lines
  set inst [sta::sta_to_db_inst $cell]
  set name [$inst getName]
  set old [[$inst getMaster] getName]
  swap $inst $new_name
  if {![dict exists $swapped $name]} {
    dict set swapped $name [list $old $direction $class]
  }
  lappend lines [format "swap round %d %-10s %s %s -> %s (%s, slack %.1f ps)" \
    $round $class $name $old $new_name $reason $slack]
  count $class swaps
  return [list $cell $old $new_name]
}

# A swap taken back within its round.
proc eco_swap::unmake {record class why} {
  variable lines
  variable refused
  variable swapped
  lassign $record cell old new
  set inst [sta::sta_to_db_inst $cell]
  set name [$inst getName]
  swap $inst $old
  if {[lindex [dict get $swapped $name] 0] eq $old} {
    dict unset swapped $name
  }
  dict set refused $class,$name 1
  lappend lines "undo  $class $name $new -> $old ($why)"
  count $class undone
}

# The direction an instance was swapped in this ECO, or "".
proc eco_swap::direction {name} {
  variable swapped
  if {[dict exists $swapped $name]} {
    return [lindex [dict get $swapped $name] 1]
  }
  return ""
}

# After a batch of swaps. Extracted parasitics stay as read: the timer
# takes a swap between cells of the same arcs without touching them. The
# resizer's estimate marks the swapped cells' nets stale and estimates them
# again on their own, which left a path 2.9 ps off a fresh estimate after a
# swap and its undo (a trial on run lane-07's stitched database), so an
# estimate is made afresh.
proc eco_swap::refresh {} {
  variable parasitics
  if {$parasitics in {global_route placement}} {
    estimate_parasitics -[dict get {global_route global_routing placement placement} $parasitics]
  }
}

# ----------------------------------------------------------------------------
# Classes
# ----------------------------------------------------------------------------

# Setup: for each endpoint under 0 ps at SS, the combinational cells of its
# worst paths (up to paths_per_endpoint distinct paths) to SL, the largest
# steps first, until the estimated gain (setup_gain of a step's delay)
# covers the path's miss times the round's number (a miss left after a
# round takes more cells in the next); the launching register only when no
# combinational cell of the path is left. The cells are chosen on one
# timing state and swapped together. After the swaps a cell with a path
# through it under the hold margin goes back. Returns the swaps kept.
proc eco_swap::setup_round {settings round} {
  variable refused
  variable lines
  set margin [dict get $settings hold_margin_ps]
  set gain [dict get $settings setup_gain]
  set chosen {}
  set ends [failing_paths max SS 0 [dict get $settings paths_per_endpoint]]
  count setup paths [llength $ends]
  foreach end $ends {
    lassign $end endpoint slack steps
    # An endpoint still failing after a round takes more cells in the next.
    set need [expr {-$slack * $round}]
    set combinational {}
    set launch {}
    foreach entry [cell_steps $steps max] {
      lassign $entry cell delay is_start
      set inst [sta::sta_to_db_inst $cell]
      if {$inst == "NULL"} {
        continue
      }
      set name [$inst getName]
      set vt [flavour [[$inst getMaster] getName]]
      if {$vt eq "SL" || [dict exists $chosen $name]} {
        # Already fast, or chosen for another endpoint in this round
        if {$vt ne "SL"} {
          set need [expr {$need - $delay * $gain}]
        }
        continue
      }
      if {[dict exists $refused setup,$name] || [direction $name] eq "slower"
          || ![swappable $cell]} {
        continue
      }
      # A faster combinational cell takes hold slack from every path
      # through it; a register's own data checks may gain.
      set hold_before [through_slack $cell min]
      if {$hold_before < $margin && ![is_register $cell]} {
        continue
      }
      if {[is_register $cell]} {
        if {$is_start} {
          set launch [list $cell $delay $hold_before]
        }
      } else {
        lappend combinational [list $cell $delay $hold_before]
      }
    }
    set picks {}
    foreach entry [lsort -real -decreasing -index 1 $combinational] {
      if {$need <= 0} {
        break
      }
      lappend picks $entry "on the path to $endpoint"
      set need [expr {$need - [lindex $entry 1] * $gain}]
    }
    if {![llength $combinational] && [llength $launch] && $need > 0} {
      lappend picks $launch "launch of $endpoint"
    }
    foreach {entry reason} $picks {
      lassign $entry cell delay hold_before
      dict set chosen [[sta::sta_to_db_inst $cell] getName] [list $cell $reason $slack $hold_before]
    }
  }
  set made {}
  dict for {name entry} $chosen {
    lassign $entry cell reason slack hold_before
    if {![slvt_room $settings]} {
      count setup "left at the SLVT cap"
      continue
    }
    set old [[[sta::sta_to_db_inst $cell] getMaster] getName]
    lappend made [list [make $cell [twin_name $old SL] setup faster $reason $slack $round] $hold_before]
  }
  refresh
  # Hold after the swaps, in two steps. A cell with a path through it under
  # the margin and worse than before goes first to L where it came from R,
  # then back to its own flavour if a path through it is still under the
  # margin. Why the middle step: R to SL on every cell of a path takes the
  # most hold from it, and undone together the path kept nothing. In run
  # top-15's final stage the ten cells of in_data[208]'s input path (an
  # input buffer and nine hold buffers) went to SL, took its hold through
  # them from 35.9 to 5.9 ps at FF against the 6 ps margin, and all ten went
  # back to R, leaving setup at -191.9 ps; at L each cell gives about 40% of
  # SL's setup gain at SS for about 60% of its hold cost at FF (BUFx2 in the
  # kit's SS and FF tables). Undoing a faster cell adds hold slack to the
  # others, so each step settles in one pass.
  set back {}
  foreach entry $made {
    lassign $entry record hold_before
    set hold [through_slack [lindex $record 0] min]
    if {$hold < $margin && $hold < $hold_before} {
      lappend back $entry
    }
  }
  set stepped 0
  set checked {}
  foreach entry $back {
    lassign $entry record hold_before
    lassign $record cell old new
    if {[flavour $old] eq "R"} {
      set middle [twin_name $old L]
      swap [sta::sta_to_db_inst $cell] $middle
      lappend lines [format "step  setup %s %s -> %s (hold through it under the %.1f ps margin at SL)" \
        [[sta::sta_to_db_inst $cell] getName] $new $middle $margin]
      count setup "stepped back to L"
      set record [list $cell $old $middle]
      incr stepped
    }
    lappend checked [list $record $hold_before]
  }
  if {$stepped} {
    refresh
  }
  # Then back to the own flavour one cell a path a pass, until no path
  # through a kept cell is under the margin: the cells of one path read the
  # same slack through them, and one undone cell may lift the path over
  # the margin, so that the others keep their gain (run top-15's final
  # stage: with every cell of a path undone together, 1,576 setup swaps
  # went back).
  set pending $checked
  set undone 0
  while {[llength $pending]} {
    set paths [dict create]
    set next {}
    foreach entry $pending {
      lassign $entry record hold_before
      set hold [through_slack [lindex $record 0] min]
      if {$hold >= $margin || $hold >= $hold_before} {
        continue
      }
      set key [format %.6f $hold]
      if {[dict exists $paths $key]} {
        lappend next $entry
        continue
      }
      dict set paths $key 1
      unmake $record setup [format "hold through it %.1f ps, under the %.1f ps margin (%.1f ps before)" \
        $hold $margin $hold_before]
      incr undone
    }
    if {![dict size $paths]} {
      break
    }
    refresh
    set pending $next
  }
  return [expr {[llength $made] - $undone}]
}

# Hold: for each endpoint under the hold margin at FF, the cells of its
# worst hold paths (up to paths_per_endpoint) one flavour slower, buffers
# first, then cells that drive only the path, then the others with the most
# setup slack, each only with setup slack through it of at least
# setup_keep_ps, until the estimated gain (hold_gain of a step's delay)
# covers the path's miss under the margin times the round's number. The
# cells are chosen on one timing state and swapped together. After the
# swaps a cell with setup slack through it under the keep figure, or whose
# net now passes the transition limit, goes back. Returns the swaps kept.
proc eco_swap::hold_round {settings round} {
  variable refused
  set margin [dict get $settings hold_margin_ps]
  set keep [dict get $settings setup_keep_ps]
  set gain [dict get $settings hold_gain]
  set chosen {}
  set ends [failing_paths min FF $margin [dict get $settings paths_per_endpoint]]
  count hold paths [llength $ends]
  foreach end $ends {
    lassign $end endpoint slack steps
    set need [expr {($margin - $slack) * $round}]
    set candidates {}
    foreach entry [cell_steps $steps min] {
      lassign $entry cell delay is_start
      set inst [sta::sta_to_db_inst $cell]
      if {$inst == "NULL"} {
        continue
      }
      set name [$inst getName]
      set vt [flavour [[$inst getMaster] getName]]
      if {[dict exists $chosen $name]} {
        set need [expr {$need - $delay * $gain}]
        continue
      }
      if {$vt eq "R" || [dict exists $refused hold,$name] || [direction $name] eq "faster"
          || ![swappable $cell]} {
        continue
      }
      set setup [through_slack $cell max]
      if {$setup < $keep} {
        continue
      }
      if {[get_property $cell is_buffer]} {
        set rank 0
      } elseif {[fanout $cell] == 1} {
        set rank 1
      } else {
        set rank 2
      }
      lappend candidates [list $cell $delay $rank $setup]
    }
    # Buffers, then single loads, then the rest; most setup slack first in each
    set ordered [lsort -integer -index 2 [lsort -real -decreasing -index 3 $candidates]]
    foreach entry $ordered {
      if {$need <= 0} {
        break
      }
      lassign $entry cell delay rank setup
      set kind [lindex {buffer "single load" "setup to spare"} $rank]
      dict set chosen [[sta::sta_to_db_inst $cell] getName] \
        [list $cell "$kind, on the hold path to $endpoint" $slack]
      set need [expr {$need - $delay * $gain}]
    }
  }
  set made {}
  dict for {name entry} $chosen {
    lassign $entry cell reason slack
    set old [[[sta::sta_to_db_inst $cell] getMaster] getName]
    set slower [dict get {SL L L R} [flavour $old]]
    lappend made [make $cell [twin_name $old $slower] hold slower $reason $slack $round]
  }
  refresh
  # Setup and transition after the swaps. Undoing a slower cell only adds
  # setup slack to the others.
  set over [dict create]
  foreach {name cell} [net_drivers [slew_violators]] {
    dict set over $name 1
  }
  set undo {}
  foreach record $made {
    set cell [lindex $record 0]
    set setup [through_slack $cell max]
    set name [[sta::sta_to_db_inst $cell] getName]
    if {$setup < $keep} {
      lappend undo $record [format "setup through it %.1f ps, under the %.1f ps keep figure" $setup $keep]
    } elseif {[dict exists $over $name]} {
      lappend undo $record "its net passes the transition limit"
    }
  }
  foreach {record why} $undo {
    unmake $record hold $why
  }
  if {[llength $undo]} {
    refresh
  }
  return [expr {[llength $made] - [llength $undo] / 2}]
}

# Transition: the driver of each net with a pin over its limit to SL, the
# same footprint with a stronger output stage. A driver already SL, swapped
# slower in this ECO, or on the clock network is listed and left. Returns
# the number of swaps.
proc eco_swap::transition_round {settings round} {
  variable lines
  variable refused
  set pins [slew_violators]
  count transition pins [llength $pins]
  set chosen {}
  dict for {name cell} [net_drivers $pins] {
    set inst [sta::sta_to_db_inst $cell]
    set old [[$inst getMaster] getName]
    if {[dict exists $refused transition,$name]} {
      continue
    }
    if {[flavour $old] eq "SL" || [direction $name] eq "slower" || ![swappable $cell]} {
      lappend lines "left  transition $name $old: no faster flavour to take"
      dict set refused transition,$name 1
      continue
    }
    set worst 0.0
    foreach pin [output_pins $cell] {
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    lappend chosen $cell $old $worst
  }
  foreach {cell old worst} $chosen {
    if {![slvt_room $settings]} {
      count transition "left at the SLVT cap"
      continue
    }
    make $cell [twin_name $old SL] transition faster \
      [format "drives a pin over the transition limit, output slew %.1f ps" $worst] 0.0 $round
  }
  refresh
  return [expr {[llength $chosen] / 3}]
}

# Whether one more SL cell keeps the SLVT share of the standard cells at or
# under slvt_cap_pct. The counts are taken once by run and kept by swap.
proc eco_swap::slvt_room {settings} {
  variable slvt_counts
  lassign $slvt_counts cells slvt
  return [expr {$cells > 0 && 100.0 * ($slvt + 1) / $cells <= [dict get $settings slvt_cap_pct]}]
}

# The endpoints a class leaves, each with why its path's cells take no
# more swaps: a count of the path's cells by cause. At most limit lines a
# class and corner, then their count.
proc eco_swap::left_lines {settings limit} {
  variable refused
  set margin [dict get $settings hold_margin_ps]
  set keep [dict get $settings setup_keep_ps]
  set out {}
  foreach {class side corner bound} [list setup max SS 0 hold min FF $margin hold min SS 0] {
    set ends [failing_paths $side $corner $bound]
    set shown 0
    foreach end $ends {
      lassign $end endpoint slack steps
      if {$shown == $limit} {
        break
      }
      incr shown
      set causes [dict create]
      foreach step [cell_steps $steps $side] {
        lassign $step cell delay is_start
        set inst [sta::sta_to_db_inst $cell]
        set name [$inst getName]
        set vt [flavour [[$inst getMaster] getName]]
        if {![swappable $cell]} {
          set cause "not swappable"
        } elseif {$class eq "setup" && $vt eq "SL"} {
          set cause SL
        } elseif {$class eq "hold" && $vt eq "R"} {
          set cause R
        } elseif {[dict exists $refused $class,$name]} {
          set cause undone
        } elseif {$class eq "setup" && [direction $name] eq "slower"} {
          set cause "swapped slower"
        } elseif {$class eq "hold" && [direction $name] eq "faster"} {
          set cause "swapped faster"
        } elseif {$class eq "setup" && [is_register $cell] && !$is_start} {
          set cause register
        } elseif {$class eq "setup" && [through_slack $cell min] < $margin} {
          set cause "hold under margin"
        } elseif {$class eq "hold" && [through_slack $cell max] < $keep} {
          set cause "setup under keep"
        } else {
          set cause "not reached"
        }
        dict incr causes $cause
      }
      set text [join [lmap {cause n} $causes {format "%d %s" $n $cause}] ", "]
      if {$text eq ""} {
        set text "no standard cell on the path"
      }
      lappend out [format "left  %s %s at %s %.1f ps: %s" $class $endpoint $corner $slack $text]
    }
    lappend out [format "left: %d endpoints under %.1f ps of %s slack at %s" [llength $ends] $bound $class $corner]
  }
  return $out
}

# ----------------------------------------------------------------------------
# Fill and decap cells
# ----------------------------------------------------------------------------

# A run of fill or decap cells that abut in a row, between two cells that
# abut it on both sides and share a flavour, gets that flavour (a gap
# between cells of one implant takes fill of that implant, DPL-0050, and a
# narrow strip of another implant would break the implant width rules). A
# run with a neighbour on one side only, or with neighbours of two
# flavours, is left as the placer made it. With apply 0 the runs are only
# counted. Returns report lines.
proc eco_swap::fill_flavours {apply} {
  set block [ord::get_db_block]
  set rows [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isCore] || ![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
  }
  set runs 0
  set changed_runs 0
  set changed_cells 0
  set mixed 0
  set open 0
  set before_mismatch 0
  dict for {y entries} $rows {
    set entries [lsort -integer -index 0 $entries]
    set count [llength $entries]
    set i 0
    while {$i < $count} {
      lassign [lindex $entries $i] x0 x1 inst
      if {![is_fill $inst]} {
        incr i
        continue
      }
      # The run: fill cells that abut from index i on
      set first $i
      set end $x1
      while {$i + 1 < $count} {
        lassign [lindex $entries [expr {$i + 1}]] nx0 nx1 ninst
        if {$nx0 != $end || ![is_fill $ninst]} {
          break
        }
        set end $nx1
        incr i
      }
      set last $i
      incr i
      incr runs
      set left ""
      if {$first > 0} {
        lassign [lindex $entries [expr {$first - 1}]] lx0 lx1 linst
        if {$lx1 == [lindex [lindex $entries $first] 0]} {
          set left [flavour [[$linst getMaster] getName]]
        }
      }
      set right ""
      if {$last + 1 < $count} {
        lassign [lindex $entries [expr {$last + 1}]] rx0 rx1 rinst
        if {$rx0 == $end} {
          set right [flavour [[$rinst getMaster] getName]]
        }
      }
      if {$left eq "" || $right eq ""} {
        incr open
        continue
      }
      if {$left ne $right} {
        incr mixed
        continue
      }
      set run_changed 0
      for {set k $first} {$k <= $last} {incr k} {
        set fill [lindex [lindex $entries $k] 2]
        set name [[$fill getMaster] getName]
        if {[flavour $name] ne $left} {
          if {$apply} {
            swap $fill [twin_name $name $left]
          }
          incr changed_cells
          set run_changed 1
        }
      }
      incr changed_runs $run_changed
    }
  }
  set verb [expr {$apply ? "given" : "differ from"}]
  return [list \
    "fill: $runs runs of fill and decap cells; $changed_runs runs ($changed_cells cells) $verb their neighbours' shared flavour" \
    "fill: $mixed runs between cells of two flavours and $open runs with a neighbour on one side only, left as placed"]
}

proc eco_swap::is_fill {inst} {
  set master [$inst getMaster]
  return [expr {[$master getType] eq "CORE_SPACER" && [flavour [$master getName]] ne ""}]
}

# Fill masters of the three flavours compared, as the swaps of fill_flavours
# need them. Returns report lines; a difference is an error.
proc eco_swap::fill_check {fill_cells} {
  set stems {}
  foreach name $fill_cells {
    if {[flavour $name] eq "L"} {
      set master [find_master $name]
      foreach other {R SL} {
        require_same_footprint $master [find_master [twin_name $name $other]]
      }
      lappend stems [regsub {_ASAP7_75t_L$} $name ""]
    }
  }
  return [list "fill: masters [join $stems {, }] the same in the L, R and SL flavours but for their implant layers"]
}

# SLVT share of the standard cells (taps, fill, decaps and macros not
# counted), as the project's share script counts it.
proc eco_swap::slvt_share {} {
  set cells 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} {
      continue
    }
    incr cells
    if {[flavour [$master getName]] eq "SL"} {
      incr slvt
    }
  }
  return [list $cells $slvt [expr {$cells ? 100.0 * $slvt / $cells : 0.0}]]
}

# ----------------------------------------------------------------------------
# Mode sessions
# ----------------------------------------------------------------------------

# The swaps as a file of lines "instance old new direction class".
proc eco_swap::write_swaps {file} {
  variable swapped
  set channel [open $file w]
  dict for {name entry} $swapped {
    lassign $entry old direction class
    set inst [[ord::get_db_block] findInst $name]
    set new [[$inst getMaster] getName]
    if {$new ne $old} {
      puts $channel [list $name $old $new $direction $class]
    }
  }
  close $channel
}

# The STA cell of a db instance name, from a map built once.
proc eco_swap::sta_cell {name} {
  variable cell_map
  if {![dict size $cell_map]} {
    foreach cell [get_cells *] {
      set inst [sta::sta_to_db_inst $cell]
      if {$inst != "NULL"} {
        dict set cell_map [$inst getName] $cell
      }
    }
  }
  if {![dict exists $cell_map $name]} {
    error "eco_swap: no timer cell for $name"
  }
  return [dict get $cell_map $name]
}

# One mode in this session: the source database, the mode's constraints as
# sign-off reads them, parasitics from a SPEF file or from an estimate, and
# the corners given; timed before and after the swaps of swaps_file. Writes
# out_file: per state (before, after) and corner the worst setup and hold
# slack and failing endpoint counts, and the pins over the transition limit;
# per swapped instance the worst setup and hold slack through it before and
# after. The file ends with "end" so that a session that stopped early is
# seen.
proc eco_swap::mode_session {db sdc parasitics corners hold_margin swaps_file out_file} {
  global extra_libs
  open_stage_database $db
  load_corners $corners $extra_libs
  set ::clock_tree_built 1
  read_flow_constraints $sdc
  set_propagated_clock [all_clocks]
  set_flow_rc
  if {$parasitics in {global_route placement}} {
    # An estimate, made afresh after the swaps (refresh)
    set ::eco_swap::parasitics $parasitics
    refresh
  } else {
    if {![file exists $parasitics]} {
      error "eco_swap: missing parasitics $parasitics"
    }
    foreach corner $corners {
      read_spef -corner $corner $parasitics
    }
  }
  set block [ord::get_db_block]
  set records {}
  set channel [open $swaps_file r]
  while {[gets $channel line] >= 0} {
    lassign $line name old new direction class
    set inst [$block findInst $name]
    if {$inst == "NULL"} {
      error "eco_swap: swap list names $name, which the database lacks"
    }
    if {[[$inst getMaster] getName] ne $old} {
      error "eco_swap: $name is [[$inst getMaster] getName] in the database, not $old"
    }
    lappend records [list $inst $name $new $direction $class]
  }
  close $channel
  set out [open $out_file.partial w]
  foreach state {before after} {
    if {$state eq "after"} {
      foreach record $records {
        lassign $record inst name new
        swap $inst $new
      }
      refresh
    }
    foreach corner $corners {
      puts $out [list corner $state $corner [worst max $corner] [llength [failing_ends max $corner 0]] \
                   [worst min $corner] [llength [failing_ends min $corner 0]] \
                   [llength [failing_ends min $corner $hold_margin]]]
    }
    puts $out [list transition $state [llength [slew_violators]]]
    foreach record $records {
      lassign $record inst name new direction class
      set cell [sta_cell $name]
      dict set through $name $state [list [through_slack $cell max] [through_slack $cell min]]
    }
  }
  foreach record $records {
    lassign $record inst name new direction class
    puts $out [list through $name $direction $class {*}[dict get $through $name before] \
                 {*}[dict get $through $name after]]
  }
  puts $out end
  close $out
  file rename -force $out_file.partial $out_file
}

# The modes timed side by side, each in its own OpenROAD session, on the
# swaps made so far. Returns a dict mode -> {corner -> figures, transition
# -> count, through -> list}.
proc eco_swap::time_modes {settings tag} {
  return [collect_modes [start_modes $settings $tag]]
}

# The mode sessions started in the background. Returns their handles for
# collect_modes.
proc eco_swap::start_modes {settings tag} {
  global level
  set work [dict get $settings work_dir]
  set swaps_file $work/swaps_$tag.txt
  write_swaps $swaps_file
  set channels {}
  foreach {mode sdc} [dict get $settings modes] {
    set script $work/mode_${tag}_$mode.tcl
    set out $work/mode_${tag}_$mode.txt
    set log $work/mode_${tag}_$mode.log
    file delete $out
    # The session script, generated here, sets up the level as a stage does.
    set channel [open $script w]
    puts $channel "# Generated by eco_swap::time_modes (flow/common/eco_swap.tcl): mode $mode"
    puts $channel [list set level $level]
    puts $channel {source flow/$level/setup.tcl}
    puts $channel {source flow/$level/backend.tcl}
    puts $channel {source flow/common/stage.tcl}
    puts $channel {source flow/common/eco_swap.tcl}
    puts $channel [list eco_swap::mode_session [dict get $settings source_db] $sdc \
                     [dict get $settings mode_parasitics] [dict get $settings check_corners] \
                     [dict get $settings hold_margin_ps] $swaps_file $out]
    close $channel
    set command [list [info nameofexecutable] -no_init -exit -threads [dict get $settings mode_threads] $script]
    # A write pipe, so that the output can go to the log; close waits for the
    # session and raises an error on its exit status.
    lappend channels $mode [open |[concat $command [list >& $log]] w] $out $log
  }
  return $channels
}

# Waits for the mode sessions of start_modes and reads their figures.
proc eco_swap::collect_modes {channels} {
  set results {}
  foreach {mode channel out log} $channels {
    if {[catch {close $channel} message]} {
      error "eco_swap: the $mode session failed ($message), see $log"
    }
    if {![file exists $out]} {
      error "eco_swap: the $mode session wrote no $out, see $log"
    }
    set figures {}
    set through {}
    set ended 0
    set channel [open $out r]
    while {[gets $channel line] >= 0} {
      switch -- [lindex $line 0] {
        corner     { dict set figures [lindex $line 1] corner [lindex $line 2] [lrange $line 3 end] }
        transition { dict set figures [lindex $line 1] transition [lindex $line 2] }
        through    { lappend through [lrange $line 1 end] }
        end        { set ended 1 }
        default    { error "eco_swap: unread line in $out: $line" }
      }
    }
    close $channel
    if {!$ended} {
      error "eco_swap: $out has no end line"
    }
    dict set figures through $through
    dict set results $mode $figures
  }
  return $results
}

# Swaps that break their rule in a mode session: a faster cell (setup or
# transition class) that leaves a path through it under the hold margin at
# any corner and with less hold slack than before the swaps, a slower cell
# that leaves setup slack through it under the keep figure and under what
# it was. Transition swaps are kept (the limit is electrical) and listed.
proc eco_swap::mode_offenders {settings results} {
  variable lines
  set margin [dict get $settings hold_margin_ps]
  set keep [dict get $settings setup_keep_ps]
  set offenders {}
  dict for {mode figures} $results {
    foreach entry [dict get $figures through] {
      lassign $entry name direction class setup_before hold_before setup hold
      if {$direction eq "faster" && $hold < $margin && $hold < $hold_before} {
        if {$class eq "transition"} {
          lappend lines [format "mode  %s: transition swap %s kept with hold through it %.1f ps (%.1f ps before)" \
            $mode $name $hold $hold_before]
        } else {
          dict set offenders $name [format "%s: hold through it %.1f ps, %.1f ps before" $mode $hold $hold_before]
        }
      } elseif {$direction eq "slower" && $setup < $keep && $setup < $setup_before} {
        dict set offenders $name [format "%s: setup through it %.1f ps, %.1f ps before" $mode $setup $setup_before]
      }
    }
  }
  return $offenders
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# Extracted with the platform's rules, one set read for both corners, as in
# eco::extract (eco_timing.tcl), but in an OpenROAD session of its own on the
# source database. extract_parasitics drops the router's wire patches from
# the session's database, and the stage saves this session's database as
# final.odb: run lane-07's first final database, extracted in the stage's
# session, lost every patch, and sign-off's routing check then found 20,712
# minimum-area and 11,625 corner-spacing violations on M2 to M6 that the
# router had left clean. Returns the SPEF file.
proc eco_swap::extract {spef source_db} {
  global level flow_corners
  set script [file rootname $spef]_extract.tcl
  set log [file rootname $spef]_extract.log
  file delete $spef
  set channel [open $script w]
  puts $channel "# Generated by eco_swap::extract (flow/common/eco_swap.tcl)"
  puts $channel [list set level $level]
  puts $channel {source flow/$level/setup.tcl}
  puts $channel {source flow/common/stage.tcl}
  puts $channel [list read_db $source_db]
  puts $channel {define_process_corner -ext_model_index 0 X}
  puts $channel {extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules}
  puts $channel [list write_spef $spef]
  close $channel
  if {[catch {exec [info nameofexecutable] -no_init -exit -threads 1 $script >& $log} message]} {
    error "eco_swap: the extraction session failed ($message), see $log"
  }
  if {![file exists $spef]} {
    error "eco_swap: the extraction session wrote no $spef, see $log"
  }
  foreach corner $flow_corners {
    read_spef -corner $corner $spef
  }
  return $spef
}

# ----------------------------------------------------------------------------
# The ECO
# ----------------------------------------------------------------------------

# Worst slack and failing endpoints of this session, per corner.
proc eco_swap::session_lines {heading margin} {
  global flow_corners
  set out {}
  foreach corner $flow_corners {
    lappend out [format "%s, %s: setup %.1f ps (%d endpoints under 0), hold %.1f ps (%d under 0, %d under %.1f ps), %d pins over the transition limit" \
      $heading $corner [worst max $corner] [llength [failing_ends max $corner 0]] \
      [worst min $corner] [llength [failing_ends min $corner 0]] \
      [llength [failing_ends min $corner $margin]] $margin [sta::max_slew_violation_count]]
  }
  return $out
}

# Mode session figures of one state (before or after the swaps) as report
# lines.
proc eco_swap::mode_lines {state results margin} {
  set out {}
  dict for {mode figures} $results {
    dict for {corner values} [dict get $figures $state corner] {
      lassign $values setup setup_fail hold hold_fail hold_margin_fail
      lappend out [format "%s, %s %s: setup %.1f ps (%d endpoints under 0), hold %.1f ps (%d under 0, %d under %.1f ps)" \
        $state $mode $corner $setup $setup_fail $hold $hold_fail $hold_margin_fail $margin]
    }
    lappend out [format "%s, %s: %d pins over the transition limit" $state $mode [dict get $figures $state transition]]
  }
  return $out
}

proc eco_swap::progress {text} {
  puts "FLOW ECO [clock format [clock seconds] -format %H:%M:%S] $text"
}

proc eco_swap::run {settings} {
  variable lines
  variable counts
  variable swapped
  set start [clock seconds]
  set margin [dict get $settings hold_margin_ps]
  set work [dict get $settings work_dir]
  file mkdir $work
  set report {}
  lappend report "eco_swap: threshold-flavour swaps (flow/common/eco_swap.tcl)"
  foreach key {hold_margin_ps setup_keep_ps setup_gain hold_gain slvt_cap_pct paths_per_endpoint max_rounds verify_passes
               check_corners parasitics source_db} {
    lappend report "setting $key: [dict get $settings $key]"
  }
  lappend report {*}[library_check]
  lappend report {*}[fill_check [dict get $settings fill_cells]]
  foreach line [fill_flavours 0] {
    lappend report "before the swaps, $line"
  }

  # Parasitics
  variable parasitics
  set parasitics [dict get $settings parasitics]
  if {$parasitics eq "extract"} {
    progress "extraction"
    dict set settings mode_parasitics [extract $work/eco_swap.spef [dict get $settings source_db]]
  } elseif {[dict get $settings parasitics] in {global_route placement}} {
    set kind [dict get $settings parasitics]
    estimate_parasitics -[dict get {global_route global_routing placement placement} $kind]
    dict set settings mode_parasitics $kind
  } else {
    error "eco_swap: parasitics [dict get $settings parasitics] is not extract, global_route or placement"
  }

  lassign [slvt_share] cells slvt share
  variable slvt_counts
  set slvt_counts [list $cells $slvt]
  lappend report [format "slvt: before, %d of %d standard cells SLVT, %.2f%%" $slvt $cells $share]
  lappend report {*}[session_lines "session before" $margin]

  # Rounds
  for {set round 1} {$round <= [dict get $settings max_rounds]} {incr round} {
    progress "round $round: transition"
    set transition [transition_round $settings $round]
    progress "round $round: setup"
    set setup [setup_round $settings $round]
    progress "round $round: hold"
    set hold [hold_round $settings $round]
    lappend report [format "round %d: %d transition, %d setup and %d hold swaps kept" $round $transition $setup $hold]
    lappend report {*}[session_lines "session after round $round" $margin]
    progress "round $round: $transition transition, $setup setup, $hold hold"
    if {!($transition + $setup + $hold)} {
      break
    }
  }

  # Every mode, with undo
  for {set pass 1} {$pass <= [dict get $settings verify_passes]} {incr pass} {
    progress "mode sessions, pass $pass"
    set after [time_modes $settings pass$pass]
    if {$pass == 1} {
      lappend report {*}[mode_lines before $after $margin]
    }
    set offenders [mode_offenders $settings $after]
    lappend report [format "modes, pass %d: %d swaps break their rule in a mode" $pass [dict size $offenders]]
    if {![dict size $offenders]} {
      break
    }
    if {$pass == [dict get $settings verify_passes]} {
      dict for {name why} $offenders {
        lappend report "left: $name breaks its rule ($why) after the last pass"
      }
      break
    }
    dict for {name why} $offenders {
      lassign [dict get $swapped $name] old direction class
      set inst [[ord::get_db_block] findInst $name]
      set new [[$inst getMaster] getName]
      swap $inst $old
      dict unset swapped $name
      lappend lines "undo  $class $name $new -> $old (mode check, $why)"
      count $class "undone in a mode"
    }
    refresh
  }
  lappend report {*}[mode_lines after $after $margin]
  lappend report {*}[session_lines "session after" $margin]
  lappend report {*}[left_lines $settings 40]

  lappend report {*}[fill_flavours 1]
  lassign [slvt_share] cells slvt share
  if {$slvt != [lindex $slvt_counts 1]} {
    error "eco_swap: $slvt SLVT cells counted, [lindex $slvt_counts 1] kept by the swaps"
  }
  lappend report [format "slvt: after, %d of %d standard cells SLVT, %.2f%% (sign-off limit 25%%)" $slvt $cells $share]
  dict for {key value} $counts {
    lappend report "count $key: $value"
  }
  lappend report "swaps kept: [dict size $swapped] instances"
  lappend report "time: [expr {[clock seconds] - $start}] s"
  set channel [open [dict get $settings report] w]
  foreach line [concat $report $lines] {
    puts $channel $line
  }
  close $channel
  foreach line $report {
    puts "FLOW ECO $line"
  }
}
