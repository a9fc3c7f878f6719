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
# Ports go on their edge of the core, or on a span of it (see Port spans below).
# Spans where a macro lies within reach of the edge are left out, because
# the macro blocks M1 to M4 there.
# Neighbouring pins stand at least min_tracks routing tracks apart.
proc place_edge_pins {pin_groups horizontal_layer vertical_layer halo {min_tracks 2} {reach 2.0}} {
  set block [ord::get_db_block]
  set core  [$block getCoreArea]
  set x0 [ord::dbu_to_microns [$core xMin]]
  set y0 [ord::dbu_to_microns [$core yMin]]
  set x1 [ord::dbu_to_microns [$core xMax]]
  set y1 [ord::dbu_to_microns [$core yMax]]
  set edge_names {west left east right south bottom north top}

  # Port spans
  # A level whose setup.tcl defines the proc pin_spans keeps some ports of
  # an edge to a part of it. The proc runs here, on the floorplanned
  # database, and returns {patterns side low high} entries, the bounds in
  # microns along the edge. A level without the proc places every port over
  # its whole edge.
  set spans {}
  if {[info commands pin_spans] ne ""} {
    set spans [pin_spans]
  }
  dict for {side names} [port_sides $pin_groups] {
    set edge [dict get $edge_names $side]
    foreach span $spans {
      lassign $span patterns span_side low high
      if {$span_side ne $side} {
        continue
      }
      set span_names {}
      set rest {}
      foreach name $names {
        set matched 0
        foreach pattern $patterns {
          if {[string match $pattern $name]} {
            set matched 1
          }
        }
        if {$matched} {
          lappend span_names $name
        } else {
          lappend rest $name
        }
      }
      if {[llength $span_names]} {
        set_io_pin_constraint -pin_names $span_names -region [format "%s:%.3f-%.3f" $edge $low $high]
      }
      set names $rest
    }
    if {![llength $names]} {
      continue
    }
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
