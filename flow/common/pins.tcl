# ============================================================================
# pins.tcl : port placement by edge, clear of edge macros
# ============================================================================

# Side of each port from a list of edges and name patterns
proc port_sides {pin_groups} {
  set sides [dict create]
  foreach term [[ord::get_db_block] getBTerms] {
    set name [$term getName]
    if {[$term getSigType] in {POWER GROUND}} {
      continue
    }
    set side ""
    foreach {edge patterns} $pin_groups {
      foreach pattern $patterns {
        if {[string match $pattern $name]} {
          set side $edge
        }
      }
    }
    if {$side == ""} {
      error "port $name has no edge"
    }
    dict lappend sides $side $name
  }
  return $sides
}

# Port placement
# Ports go on their edge of the core. Spans where a macro lies within reach
# of the edge are left out, because the macro blocks M1 to M4 there.
# Neighbouring pins stand at least min_tracks routing tracks apart.
proc place_edge_pins {pin_groups horizontal_layer vertical_layer halo {min_tracks 2} {reach 2.0}} {
  set block [ord::get_db_block]
  set core  [$block getCoreArea]
  set x0 [ord::dbu_to_microns [$core xMin]]
  set y0 [ord::dbu_to_microns [$core yMin]]
  set x1 [ord::dbu_to_microns [$core xMax]]
  set y1 [ord::dbu_to_microns [$core yMax]]
  set edge_names {west left east right south bottom north top}

  dict for {side names} [port_sides $pin_groups] {
    set edge [dict get $edge_names $side]
    if {$edge in {left right}} {
      set_io_pin_constraint -pin_names $names -region $edge:$y0-$y1
    } else {
      set_io_pin_constraint -pin_names $names -region $edge:$x0-$x1
    }
  }

  set exclusions {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set bx0 [ord::dbu_to_microns [$box xMin]]
    set by0 [ord::dbu_to_microns [$box yMin]]
    set bx1 [ord::dbu_to_microns [$box xMax]]
    set by1 [ord::dbu_to_microns [$box yMax]]
    set vertical_span   [format "%.3f-%.3f" [expr {$by0 - $halo}] [expr {$by1 + $halo}]]
    set horizontal_span [format "%.3f-%.3f" [expr {$bx0 - $halo}] [expr {$bx1 + $halo}]]
    if {$bx0 - $x0 < $reach} { lappend exclusions -exclude left:$vertical_span }
    if {$x1 - $bx1 < $reach} { lappend exclusions -exclude right:$vertical_span }
    if {$by0 - $y0 < $reach} { lappend exclusions -exclude bottom:$horizontal_span }
    if {$y1 - $by1 < $reach} { lappend exclusions -exclude top:$horizontal_span }
  }

  place_pins \
    -hor_layers   $horizontal_layer \
    -ver_layers   $vertical_layer \
    -min_distance $min_tracks -min_distance_in_tracks \
    {*}$exclusions
}
