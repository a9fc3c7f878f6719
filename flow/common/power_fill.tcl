# ============================================================================
# power_fill.tcl : power fill left without its via stack
# ============================================================================
# Sourced by a level's eco.tcl on the routed database.
#
# The route stage removes the power via stacks from M2 to M5 within
# sram_pin_via_clear_um in front of each SRAM's pin edge (detail_route.tcl
# says why), but pdngen also puts a small M3 patch of fill (shape type
# DRCFILL) on each stack, and those patches stayed behind. Sign-off's grid
# check found 320 of them on each of VDD and VSS cut off from the grid (run
# lane-05). This removes every DRCFILL patch of the supply nets inside those
# areas, and returns the count.
proc remove_cut_power_fill {clear_um} {
  global macro_names
  set block [ord::get_db_block]
  set clear [to_dbu $clear_um]
  set areas {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $macro_names} {
      continue
    }
    set box [$inst getBBox]
    # The masters' pins are on their west edge; MY puts them on the east.
    if {[$inst getOrient] == "MY"} {
      lappend areas [list [$box xMax] [$box yMin] [expr {[$box xMax] + $clear}] [$box yMax]]
    } else {
      lappend areas [list [expr {[$box xMin] - $clear}] [$box yMin] [$box xMin] [$box yMax]]
    }
  }
  set removed 0
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box getWireShapeType] != "DRCFILL"} {
          continue
        }
        foreach area $areas {
          lassign $area x0 y0 x1 y1
          if {[$box xMin] >= $x0 && [$box xMax] <= $x1 && [$box yMin] >= $y0 && [$box yMax] <= $y1} {
            odb::dbSBox_destroy $box
            incr removed
            break
          }
        }
      }
    }
  }
  return $removed
}
