# ============================================================================
# place_report.tcl : reports and pictures of a placed level
# ============================================================================
set level $::env(FLOW_LEVEL)
source flow/$level/setup.tcl
source flow/common/stage.tcl
source flow/common/reports.tcl
stage_start place_report

open_stage_database $build_dir/place.odb
load_corners SS $extra_libs
read_flow_constraints $sdc_file
set_flow_rc
set_routing_layers -signal M2-$top_routing_layer -clock M4-$top_routing_layer
set_global_routing_layer_adjustment M2-$top_routing_layer 0.25

set reports $build_dir/reports
file delete {*}[glob -nocomplain $reports/place_*]
report_cell_mix      $reports/place_cells.txt
report_utilization   $reports/place_utilization.txt
report_placed_timing $reports/place_timing $clock_name
report_congestion    $reports/place_congestion

# Picture
# Nets are hidden so that the grid does not cover the cells. The viewer
# draws standard cells only at about 4 pixels a micron, so the picture is
# drawn at that scale, then reduced to 900 pixels and 16 colours.
save_image -resolution 0.24 -display_option [list "Nets/*" false] $reports/place_full.png
exec magick $reports/place_full.png -resize 900x900 -colors 16 $reports/place.png
stage_end
