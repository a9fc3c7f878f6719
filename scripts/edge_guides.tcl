# ============================================================================
# edge_guides.tcl : the route stage's global route on a copy, guides to a file
# ============================================================================
# Runs the steps of flow/common/detail_route.tcl from its set_routing_layers
# to the end of its global_route command (SRAMs onto the tracks, keep-outs,
# power-via clearance, detailed placement, global route) on a database held
# in memory, and writes the guides with write_guides. Nothing is saved to a
# database. Fill and detailed routing are not run.
#
# Environment:
#   FLOW_LEVEL     hpf_top or hpf_lane
#   GUIDE_DB       the database to start from (a global_route.odb)
#   GUIDE_ORIGIN   "stock" for the level's route_grid_origin_um, or two
#                  numbers in um that replace it
#   GUIDE_OUT      the guide file to write
#   GUIDE_THREADS  thread count (2 unless set)
#
# Run from the repository's root:
#   openroad -exit -no_init scripts/edge_guides.tcl
foreach name {FLOW_LEVEL GUIDE_DB GUIDE_ORIGIN GUIDE_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "edge_guides: $name is not set"
  }
}
set level $::env(FLOW_LEVEL)
source flow/$level/setup.tcl
source flow/$level/backend.tcl
source flow/common/stage.tcl
set threads 2
if {[info exists ::env(GUIDE_THREADS)]} {
  set threads $::env(GUIDE_THREADS)
}
set_thread_count $threads

if {$::env(GUIDE_ORIGIN) ne "stock"} {
  if {[llength $::env(GUIDE_ORIGIN)] != 2} {
    error "edge_guides: GUIDE_ORIGIN must be stock or two numbers"
  }
  set route_grid_origin_um $::env(GUIDE_ORIGIN)
}
puts "EDGE route_grid_origin_um $route_grid_origin_um"

# The route stage's text between its layer settings and its global route.
set channel [open flow/common/detail_route.tcl]
set text [read $channel]
close $channel
set first [string first "set_routing_layers -signal" $text]
set last [string first "# The global router routes special nets too" $text]
if {$first < 0 || $last < 0 || $last < $first} {
  error "edge_guides: the route stage's global route steps are not found in flow/common/detail_route.tcl"
}
set steps [string range $text $first [expr {$last - 1}]]
if {[string first "global_route -congestion_iterations" $steps] < 0} {
  error "edge_guides: no global_route command in the steps read"
}

open_stage_database $::env(GUIDE_DB)
eval $steps

set grid [[ord::get_db_block] getGCellGrid]
if {$grid == "NULL"} {
  error "edge_guides: no gcell grid after the global route"
}
puts "EDGE gcell grid x [lrange [$grid getGridX] 0 2] y [lrange [$grid getGridY] 0 2]"
write_guides $::env(GUIDE_OUT)
puts "EDGE wrote $::env(GUIDE_OUT)"
