# ============================================================================
# scan_flush_netlist.tcl : a level's netlist from a database, for the flush
# ============================================================================
# Writes the structural netlist of FLUSH_DB to FLUSH_NETLIST, for a scan
# flush before the flow has written the level's final netlist. Tap, filler
# and decap cells have no signal pins and no simulation model, so they are
# left out.
foreach name {FLUSH_DB FLUSH_NETLIST} {
  if {![info exists ::env($name)]} {
    error "$name is not set"
  }
}
if {![file exists $::env(FLUSH_DB)]} {
  error "missing database $::env(FLUSH_DB)"
}
read_db $::env(FLUSH_DB)
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set name [$master getName]
    if {[string match TAPCELL* $name] || [string match FILLER* $name] || [string match DECAP* $name]} {
      lappend physical $name
    }
  }
}
file mkdir [file dirname $::env(FLUSH_NETLIST)]
write_verilog -remove_cells $physical $::env(FLUSH_NETLIST)
puts "scan_flush_netlist: $::env(FLUSH_NETLIST) from $::env(FLUSH_DB), [llength $physical] physical-only masters left out"
