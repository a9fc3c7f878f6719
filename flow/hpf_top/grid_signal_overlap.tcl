# ============================================================================
# grid_signal_overlap.tcl : signal wires of a routed top against a trial grid
# ============================================================================
# For a grid change studied with flow/hpf_top/ir_grid_trial.tcl, which
# removes the signal wires: counts the signal wire and via shapes of the
# routed top that the trial grid's supply shapes would short (overlap) or
# come within the layer's minimum spacing of, on the named layers. With the
# trial grid rebuilt without change (the control) the counts show what the
# rebuild alone gives. Via shapes count by their enclosure on the layer.
#
# Settings from the environment:
#   GSO_ROUTED_DB the routed top whose signal wires are counted
#   GSO_GRID_DB   the database of ir_grid_trial.tcl with the trial grid
#   GSO_LAYERS    the routing layers to count on, e.g. "M7 M8 M9"
#
# Prints one line a layer: supply shapes of the trial grid, signal shapes on
# the layer, shapes and nets that overlap a supply shape, and shapes and nets
# within the minimum spacing of one without overlap.

foreach name {GSO_ROUTED_DB GSO_GRID_DB GSO_LAYERS} {
  if {![info exists ::env($name)] || $::env($name) == ""} {
    error "grid_signal_overlap: $name is not set"
  }
}
foreach name {GSO_ROUTED_DB GSO_GRID_DB} {
  if {![file exists $::env($name)]} {
    error "grid_signal_overlap: missing $::env($name)"
  }
}
set layers $::env(GSO_LAYERS)

# The trial grid's supply shapes, by layer, in buckets of 2 um.
set bucket 2000
set grid_db [odb::dbDatabase_create]
odb::read_db $grid_db $::env(GSO_GRID_DB)
set grid_block [[$grid_db getChip] getBlock]
set supply [dict create]
set supply_count [dict create]
foreach layer $layers {
  dict set supply_count $layer 0
}
foreach net_name {VDD VSS} {
  set net [$grid_block findNet $net_name]
  if {$net == "NULL"} {
    error "grid_signal_overlap: $::env(GSO_GRID_DB) has no net $net_name"
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      set layer [[$box getTechLayer] getName]
      if {$layer ni $layers} {
        continue
      }
      dict incr supply_count $layer
      set entry [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      for {set bx [expr {[$box xMin] / $bucket}]} {$bx <= [$box xMax] / $bucket} {incr bx} {
        for {set by [expr {[$box yMin] / $bucket}]} {$by <= [$box yMax] / $bucket} {incr by} {
          dict lappend supply "$layer $bx $by" $entry
        }
      }
    }
  }
}
foreach layer $layers {
  if {[dict get $supply_count $layer] == 0} {
    error "grid_signal_overlap: the trial grid has no supply shape on $layer"
  }
}

read_db $::env(GSO_ROUTED_DB)
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set spacing [dict create]
foreach layer $layers {
  set tech_layer [$tech findLayer $layer]
  if {$tech_layer == "NULL"} {
    error "grid_signal_overlap: the technology has no layer $layer"
  }
  dict set spacing $layer [$tech_layer getSpacing]
}

# 2 for an overlap, 1 for a gap under the layer's spacing, 0 otherwise.
proc against_supply {layer x0 y0 x1 y1} {
  global supply spacing bucket
  set space [dict get $spacing $layer]
  set worst 0
  for {set bx [expr {($x0 - $space) / $bucket}]} {$bx <= ($x1 + $space) / $bucket} {incr bx} {
    for {set by [expr {($y0 - $space) / $bucket}]} {$by <= ($y1 + $space) / $bucket} {incr by} {
      if {![dict exists $supply "$layer $bx $by"]} {
        continue
      }
      foreach entry [dict get $supply "$layer $bx $by"] {
        lassign $entry sx0 sy0 sx1 sy1
        if {$x0 < $sx1 && $x1 > $sx0 && $y0 < $sy1 && $y1 > $sy0} {
          return 2
        }
        if {$x0 < $sx1 + $space && $x1 > $sx0 - $space && $y0 < $sy1 + $space && $y1 > $sy0 - $space} {
          set worst 1
        }
      }
    }
  }
  return $worst
}

set counts [dict create]
foreach layer $layers {
  foreach key {shapes short near} {
    dict set counts "$layer $key" 0
  }
  dict set counts "$layer short_nets" {}
  dict set counts "$layer near_nets" {}
}
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set itr [odb::dbWirePathItr]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire == "NULL" || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  $itr begin $wire
  while {[$itr getNextPath $path]} {
    while {[$itr getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      set boxes {}
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via == "NULL"} {
          set via [$shape getVia]
        }
        set point [$path_shape cget -point]
        set vx [$point getX]
        set vy [$point getY]
        foreach box [$via getBoxes] {
          set layer [[$box getTechLayer] getName]
          if {$layer in $layers} {
            lappend boxes [list $layer [expr {$vx + [$box xMin]}] [expr {$vy + [$box yMin]}] \
                                       [expr {$vx + [$box xMax]}] [expr {$vy + [$box yMax]}]]
          }
        }
      } else {
        set layer [[$shape getTechLayer] getName]
        if {$layer in $layers} {
          lappend boxes [list $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
      }
      foreach box $boxes {
        lassign $box layer x0 y0 x1 y1
        dict incr counts "$layer shapes"
        set found [against_supply $layer $x0 $y0 $x1 $y1]
        if {$found == 2} {
          dict incr counts "$layer short"
          dict lappend counts "$layer short_nets" [$net getName]
        } elseif {$found == 1} {
          dict incr counts "$layer near"
          dict lappend counts "$layer near_nets" [$net getName]
        }
      }
    }
  }
}
foreach layer $layers {
  puts [format "grid_signal_overlap %s: %d supply shapes in the trial grid, %d signal shapes; %d shapes of %d nets overlap a supply shape, %d shapes of %d nets lie within %.3f um of one" \
          $layer [dict get $supply_count $layer] [dict get $counts "$layer shapes"] \
          [dict get $counts "$layer short"] [llength [lsort -unique [dict get $counts "$layer short_nets"]]] \
          [dict get $counts "$layer near"] [llength [lsort -unique [dict get $counts "$layer near_nets"]]] \
          [expr {[dict get $spacing $layer] / double([$block getDbUnitsPerMicron])}]]
}
