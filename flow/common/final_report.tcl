# ============================================================================
# final_report.tcl : reports and picture of a routed level
# ============================================================================
# Cell mix and utilization of final.odb, the router's marker count, and the
# routed picture that the run records carry. Timing after extraction comes
# from sign-off, which times every mode at SS and FF.
set level $::env(FLOW_LEVEL)
source flow/$level/setup.tcl
source flow/common/stage.tcl
source flow/common/reports.tcl
stage_start final_report

open_stage_database $build_dir/final.odb

set reports $build_dir/reports
file delete {*}[glob -nocomplain $reports/final_*]
report_cell_mix    $reports/final_cells.txt
report_utilization $reports/final_utilization.txt

# Router markers left by detailed routing
# Each marker of the router's report starts with a "violation type" line.
set drc_file $reports/route_drc.rpt
if {![file exists $drc_file]} {
  error "missing $drc_file"
}
set channel [open $drc_file r]
set markers [regexp -all -line {^\s*violation type:} [read $channel]]
close $channel
set summary [open $reports/final_route.txt w]
puts $summary "router markers after detailed routing: $markers"
close $summary
puts [exec cat $reports/final_route.txt]

# Picture
# Routed wires are drawn; at the lane's size the picture is drawn at about
# 4 pixels a micron, then reduced to 900 pixels and 16 colours.
save_image -resolution 0.24 $reports/final_full.png
exec magick $reports/final_full.png -resize 900x900 -colors 16 $reports/final.png
stage_end
