# ============================================================================
# ir_loads_run.tcl : flow/common/ir_loads.tcl on a case, for
# tests/test_ir_loads.py
# ============================================================================
# tclsh ir_loads_run.tcl PINS LOADS: reads the pin shapes of PINS (net x0 y0
# x1 y1 in um, a line each) and the load pieces of LOADS (loads.csv form),
# lays the pieces on the shapes at 1000 database units a um, and prints one
# line "piece NET X0 Y0 X1 Y1 REGION SHARE" a pin shape. On an error it
# prints the message to stderr and exits with 1.

set here [file dirname [file normalize [info script]]]
source [file join $here .. .. flow common ir_loads.tcl]
lassign $argv pins_file loads_file
set dbu 1000
set boxes {}
set stream [open $pins_file r]
foreach line [split [read $stream] "\n"] {
  if {[regexp {^\s*(#.*)?$} $line]} { continue }
  if {![regexp {^(VDD|VSS)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*$} $line -> net x0 y0 x1 y1]} {
    puts stderr "unparsed line in $pins_file: '$line'"
    exit 1
  }
  lappend boxes [list $net {*}[lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu)}}]]
}
close $stream
if {[catch {ir_loads::on_pins [ir_loads::read $loads_file] $boxes $dbu block} pieces]} {
  puts stderr $pieces
  exit 1
}
foreach piece $pieces {
  puts [format "piece %s %d %d %d %d %s %.8f" {*}$piece]
}
