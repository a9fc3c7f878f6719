# ============================================================================
# ir_grid_trial.tcl : the top's power grid rebuilt on a copy of a database
# ============================================================================
# For the IR cause study (record runs/hpf_top/ir-causes.rst): removes every
# special wire and every signal wire of a routed top and runs pdngen with
# the grid of flow/hpf_top/pdn.tcl, changed by the settings below, so that
# flow/hpf_top/ir_causes.tcl can analyse a grid change without a flow run.
# With IRC_PIN_CLEAR set it then removes the M2 to M5 via stacks in front of
# the SRAMs' and lanes' pin edges as the route stage does
# (flow/common/detail_route.tcl, "Keep-out in front of SRAM pins"), since
# the routed top's grid is the one sign-off reads.
# Signal wires are removed because pdngen leaves out straps and vias that
# would touch them, and the grid then depends on the old route; the analysis
# does not read them. With no setting changed the grid is the stock one,
# the control for a changed grid.
#
# Settings from the environment:
#   IRC_DB        the top's database
#   IRC_OUT_DB    the database to write
#   IRC_M5_PITCH  pitch of the M5 straps in um (default 5.4)
#   IRC_M6_PITCH  pitch of the M6 straps in um (default 5.4)
#   IRC_M5_PAIRS  optional: x of the VDD strap's centre of each extra M5
#                 pair, in um from the die's origin; pdngen puts the pair's
#                 VSS strap 0.192 um west of it, as in the stock pairs
#   IRC_PIN_CLEAR optional: the route stage's power-via clearance in front
#                 of each pin edge, in um (4.5 at the top)
#   IRC_M7_OFFSET offset of the first M7 strap's centre from the core's
#                 west edge in um, or "lanes" (default) for the offset that
#                 flow/hpf_top/pdn.tcl takes from the lanes' M6 pin breaks
#                 (pdn_m7.tcl); 1.0 is the grid of runs top-10 to top-13
#   IRC_M8_SHIFTS offsets in um of the M8 straps of each bump row from the
#                 row's centre line (default that of flow/hpf_top/pdn.tcl)
#   IRC_M9_SHIFTS the same for the M9 straps of each bump column

foreach name {IRC_DB IRC_OUT_DB} {
  if {![info exists ::env($name)] || $::env($name) == ""} {
    error "ir_grid_trial: $name is not set"
  }
}
if {![file exists $::env(IRC_DB)]} {
  error "ir_grid_trial: missing $::env(IRC_DB)"
}
proc env_or {name value} {
  return [expr {[info exists ::env($name)] && $::env($name) != "" ? $::env($name) : $value}]
}
set m5_pitch  [env_or IRC_M5_PITCH 5.4]
set m6_pitch  [env_or IRC_M6_PITCH 5.4]
set m5_pairs  [env_or IRC_M5_PAIRS {}]
set pin_clear [env_or IRC_PIN_CLEAR ""]
set m7_offset [env_or IRC_M7_OFFSET lanes]
set m8_shifts [env_or IRC_M8_SHIFTS {-6.0 0.0 6.0 12.5}]
set m9_shifts [env_or IRC_M9_SHIFTS {-6.0 0.0 6.0 12.5}]
foreach shift [concat $m8_shifts $m9_shifts] {
  if {![string is double -strict $shift]} {
    error "ir_grid_trial: IRC_M8_SHIFTS or IRC_M9_SHIFTS holds '$shift', not an offset in um"
  }
}
if {$m7_offset ne "lanes" && (![string is double -strict $m7_offset] || $m7_offset < 0)} {
  error "ir_grid_trial: IRC_M7_OFFSET is '$m7_offset', not an offset in um or 'lanes'"
}
foreach x $m5_pairs {
  if {![string is double -strict $x]} {
    error "ir_grid_trial: IRC_M5_PAIRS holds '$x', not an x in um"
  }
}
if {$pin_clear != "" && (![string is double -strict $pin_clear] || $pin_clear <= 0)} {
  error "ir_grid_trial: IRC_PIN_CLEAR is '$pin_clear', not a distance in um"
}
foreach {name pitch} [list IRC_M5_PITCH $m5_pitch IRC_M6_PITCH $m6_pitch] {
  if {![string is double -strict $pitch] || $pitch <= 0} {
    error "ir_grid_trial: $name is '$pitch', not a pitch in um"
  }
}

source flow/hpf_top/setup.tcl
source flow/hpf_top/backend.tcl
source flow/hpf_top/pdn_m7.tcl
set_thread_count 1
read_db $::env(IRC_DB)
set block [ord::get_db_block]
set core  [$block getCoreArea]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_y0 [ord::dbu_to_microns [$core yMin]]

set removed_special 0
set removed_signal 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
    incr removed_special
  }
  set wire [$net getWire]
  if {$wire != "NULL"} {
    odb::dbWire_destroy $wire
    incr removed_signal
  }
}
puts "ir_grid_trial: removed $removed_special special wires and $removed_signal signal wires"

# The supply ports' M9 pins, which pdngen made with the old grid (-pins), go
# too: pdngen takes them as obstructions and left out 17 of the 21 VDD and
# 10 of the 18 VSS M9 straps of run top-13's grid when they stayed.
set removed_pins 0
foreach net_name {VDD VSS} {
  foreach bterm [[$block findNet $net_name] getBTerms] {
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
      incr removed_pins
    }
  }
}
puts "ir_grid_trial: removed $removed_pins supply port pins"

# The grid of flow/hpf_top/pdn.tcl, with the trial's settings.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch $m5_pitch -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $m6_pitch -offset 0.513
# An extra pair is one pair across the core: its pitch is the core's width.
# pdngen puts the VDD strap's centre 1.272 um east of the die's origin plus
# its offset (the stock VDD strap at offset 0.300 stands at x 1.572 um).
set core_width [ord::dbu_to_microns [expr {[$core xMax] - [$core xMin]}]]
foreach x $m5_pairs {
  add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $core_width \
    -offset [expr {$x - 1.272}]
}
set m7_breaks [lane_pin_breaks]
if {$m7_offset eq "lanes"} {
  set m7_offset [m7_strap_offset $m7_breaks [$block getDbUnitsPerMicron] $core_x0 1.8 0.544 0.356 1.0]
}
puts "ir_grid_trial: M7 offset $m7_offset um, [llength $m7_breaks] breaks in the lanes' M6 pins"
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.356 -pitch 1.8 -offset $m7_offset

set strap_width  2.0
set rail_spacing [expr {$vss_bump_offset - $vdd_bump_offset - $strap_width}]
foreach shift $m8_shifts {
  set offset_y [expr {$vdd_bump_offset - $core_y0 + $shift}]
  add_pdn_stripe -grid core -layer M8 -width $strap_width -spacing $rail_spacing \
    -pitch $bump_pitch -offset $offset_y -starts_with POWER
}
foreach shift $m9_shifts {
  set offset_x [expr {$vdd_bump_offset - $core_x0 + $shift}]
  add_pdn_stripe -grid core -layer M9 -width $strap_width -spacing $rail_spacing \
    -pitch $bump_pitch -offset $offset_x -starts_with POWER
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

define_pdn_grid -name sram -macro -cells {fakeram7_2048x39} \
  -voltage_domains CORE -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.35
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

define_pdn_grid -name lane -macro -cells {hpf_lane} -voltage_domains CORE -halo {0 0 0 0}
add_pdn_connect -grid lane -layers {M6 M7} -cut_pitch {0.078 0.078}

pdngen

# ----------------------------------------------------------------------------
# The route stage's clearance in front of pin edges
# ----------------------------------------------------------------------------
# The same rule as flow/common/detail_route.tcl: a zone IRC_PIN_CLEAR wide in
# front of the pin edge of each SRAM and lane (west edge, east in MY), over
# the macro's height; every via with its bottom on M2, M3 or M4 and every
# M3 or M4 pad inside a zone goes, but a rail piece on M2 whose every stack
# lies in zones keeps the stack farthest from its pin edge. The stage moves
# each SRAM by a few nanometres onto the tracks first; this copy does not.
if {$pin_clear != ""} {
  set clear [ord::microns_to_dbu $pin_clear]
  set zones {}
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![string match fakeram7_* $master_name] && $master_name != "hpf_lane"} {
      continue
    }
    set box [$inst getBBox]
    if {[$inst getOrient] == "MY"} {
      lappend zones [list [$box xMax] [$box yMin] [expr {[$box xMax] + $clear}] [$box yMax] [$box xMax]]
    } else {
      lappend zones [list [expr {[$box xMin] - $clear}] [$box yMin] [$box xMin] [$box yMax] [$box xMin]]
    }
  }
  proc clearance_distance {box zones} {
    foreach zone $zones {
      lassign $zone cx0 cy0 cx1 cy1 edge
      if {[$box xMin] < $cx0 || [$box xMax] > $cx1 || [$box yMin] < $cy0 || [$box yMax] > $cy1} {
        continue
      }
      return [expr {abs(([$box xMin] + [$box xMax]) / 2 - $edge)}]
    }
    return -1
  }
  set removed 0
  set kept 0
  foreach net_name {VDD VSS} {
    set rails [dict create]
    set stacks [dict create]
    set candidates {}
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} {
          set layer [[$box getTechLayer] getName]
          if {$layer eq "M2"} {
            dict lappend rails [expr {([$box yMin] + [$box yMax]) / 2}] [list [$box xMin] [$box xMax]]
          } elseif {$layer in {M3 M4} && [clearance_distance $box $zones] >= 0} {
            lappend candidates [list $box [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
          }
          continue
        }
        set via [$box getTechVia]
        if {$via == "NULL"} {
          set via [$box getBlockVia]
        }
        set bottom [[$via getBottomLayer] getName]
        if {$bottom ni {M2 M3 M4}} {
          continue
        }
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set distance [clearance_distance $box $zones]
        if {$bottom eq "M2"} {
          dict lappend stacks $y [list $x $distance]
        }
        if {$distance >= 0} {
          lappend candidates [list $box $x $y]
        }
      }
    }
    set keep [dict create]
    dict for {y pieces} $rails {
      if {![dict exists $stacks $y]} {
        continue
      }
      foreach piece $pieces {
        lassign $piece rx0 rx1
        set outside 0
        set best ""
        set best_distance -1
        foreach stack [dict get $stacks $y] {
          lassign $stack x distance
          if {$x < $rx0 || $x > $rx1} {
            continue
          }
          if {$distance < 0} {
            set outside 1
            break
          }
          if {$distance > $best_distance} {
            set best $x
            set best_distance $distance
          }
        }
        if {!$outside && $best ne ""} {
          dict set keep "$best $y" 1
        }
      }
    }
    foreach candidate $candidates {
      lassign $candidate box x y
      if {[dict exists $keep "$x $y"]} {
        incr kept
        continue
      }
      odb::dbSBox_destroy $box
      incr removed
    }
  }
  puts "ir_grid_trial: $kept power vias and pads kept as their rail's last stack in front of pin edges"
  puts "ir_grid_trial: $removed power vias and pads removed in front of pin edges"
}

foreach net {VDD VSS} {
  check_power_grid -net $net
}
check_m7_breaks $m7_breaks 0
write_db $::env(IRC_OUT_DB)
