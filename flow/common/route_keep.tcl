# ============================================================================
# route_keep.tcl : nets whose saved global routes no longer reach their pins
# ============================================================================
# Used by the route stage (flow/common/detail_route.tcl) where the level keeps
# the global route stage's routes (route_keep_global_routes 1). The global
# route stage's hold trim (flow/common/hold_trim.tcl) takes hold buffers out
# in a session with no route after it: the loads of each buffer join the
# buffer's input net, whose saved guides end at the buffer's old input pin.
# Such a net is found here by its pins: a pin that no guide box of its net
# meets.
#
# The incremental global router routes a marked net again only when the
# grid positions of its pins differ from those that it loaded with the
# saved guides. So before the guides are loaded, one standard cell on each
# such net is set 5 um aside (route_keep::shift), and once the incremental
# route has started it is set back (route_keep::restore): the router sees
# the pin move and routes the net again. The cells end where they were.

namespace eval route_keep {
  variable shift_um 5.0
}

# True when the box lo_x lo_y hi_x hi_y meets (or touches) a box of the
# list, each box given as {xMin yMin xMax yMax}.
proc route_keep::meets {boxes lo_x lo_y hi_x hi_y} {
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x1 >= $lo_x && $x0 <= $hi_x && $y1 >= $lo_y && $y0 <= $hi_y} {
      return 1
    }
  }
  return 0
}

proc route_keep::box_of {rect} {
  return [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
}

# The signal nets of the block that have saved guides and a pin that none of
# their guide boxes meets, each as {net iterms}: the net and its instance
# pins that no guide box meets (empty when only a port is missed).
proc route_keep::uncovered_nets {block} {
  set found {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set guides [$net getGuides]
    if {![llength $guides]} {
      continue
    }
    set boxes [lmap guide $guides {box_of [$guide getBox]}]
    set missed {}
    set port_missed 0
    foreach iterm [$net getITerms] {
      if {![meets $boxes {*}[box_of [$iterm getBBox]]]} {
        lappend missed $iterm
      }
    }
    foreach bterm [$net getBTerms] {
      if {![meets $boxes {*}[box_of [$bterm getBBox]]]} {
        set port_missed 1
      }
    }
    if {[llength $missed] || $port_missed} {
      lappend found [list $net $missed]
    }
  }
  return $found
}

# A standard cell that may be set aside for the net: placed, not fixed and
# not a block. The missed pins' cells first, then any cell of the net.
proc route_keep::movable {iterm} {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock] || [$inst isFixed] || ![$inst isPlaced]} {
    return ""
  }
  return $inst
}

proc route_keep::pick {net missed} {
  foreach iterm [concat $missed [$net getITerms]] {
    set inst [movable $iterm]
    if {$inst ne ""} {
      return $inst
    }
  }
  error "route_keep::pick: net [$net getName] has no standard cell to move"
}

# Sets one cell of each net aside by shift_um along x, towards the core's
# middle, before the saved guides are loaded. Returns the moves as a list
# of {instance x y}, the cells' first places.
proc route_keep::shift {block stale} {
  variable shift_um
  set core [$block getCoreArea]
  set middle [expr {([$core xMin] + [$core xMax]) / 2}]
  set step [ord::microns_to_dbu $shift_um]
  set moved [dict create]
  foreach entry $stale {
    lassign $entry net missed
    set inst [pick $net $missed]
    if {[dict exists $moved $inst]} {
      continue
    }
    lassign [$inst getLocation] x y
    dict set moved $inst [list $x $y]
    set dx [expr {$x < $middle ? $step : -$step}]
    $inst setLocation [expr {$x + $dx}] $y
  }
  set moves {}
  dict for {inst place} $moved {
    lappend moves [list $inst {*}$place]
  }
  return $moves
}

# Sets the cells back, inside the incremental route.
proc route_keep::restore {moves} {
  foreach move $moves {
    lassign $move inst x y
    $inst setLocation $x $y
  }
}
