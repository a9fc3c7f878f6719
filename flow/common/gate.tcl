# ============================================================================
# gate.tcl : placed-database gate for continuous integration
# ============================================================================
# Stops with an error on an unconnected supply pin, a macro that is unplaced,
# outside the core or overlapping another, or an illegal placement. The
# database comes from GATE_DB.
set_thread_count 4

if {![info exists ::env(GATE_DB)] || ![file exists $::env(GATE_DB)]} {
  error "gate: no database in GATE_DB"
}
read_db $::env(GATE_DB)

set block    [ord::get_db_block]
set per_um   [$block getDbUnitsPerMicron]
set failures 0

proc gate_fail {text} {
  global failures
  incr failures
  puts "GATE FAIL $text"
}

# Supply pins
set supply_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type != "POWER" && $type != "GROUND"} {
      continue
    }
    incr supply_pins
    set net [$iterm getNet]
    if {$net == "NULL" || $net == ""} {
      gate_fail "[$inst getName]/[[$iterm getMTerm] getName] has no supply net"
    } elseif {[$net getSigType] != $type} {
      gate_fail "[$inst getName]/[[$iterm getMTerm] getName] is on [$net getName], not a $type net"
    }
  }
}
puts "GATE supply pins checked: $supply_pins"

# Macros
set core   [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] != "BLOCK"} {
    continue
  }
  lappend macros $inst
  if {![$inst isPlaced]} {
    gate_fail "macro [$inst getName] is not placed"
    continue
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    gate_fail "macro [$inst getName] lies outside the core"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  set a [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] &&
        [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      gate_fail "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
    }
  }
}
puts "GATE macros checked: [llength $macros]"

# Standard cells
if {[catch {check_placement -verbose} message]} {
  gate_fail "check_placement: $message"
}

if {$failures > 0} {
  error "gate: $failures failures in $::env(GATE_DB)"
}
puts "GATE PASS $::env(GATE_DB)"
