# ============================================================================
# floorplan.tcl : hpf_top die, lane column, tail store, pins and taps
# ============================================================================
source flow/hpf_top/setup.tcl
source flow/common/stage.tcl
source flow/common/reports.tcl
stage_start floorplan

open_stage_database $build_dir/scan.odb
set block [ord::get_db_block]

# Macros
set lanes        [indexed_macros hpf_lane {^u_lane([0-9])$} 4]
set tailstore    [indexed_macros fakeram7_2048x39 {u_tailstore.*u_sram([0-9])} 4]
set lane_master  [[lindex $lanes 0 1] getMaster]
set store_master [[lindex $tailstore 0 1] getMaster]
set lane_width   [ord::dbu_to_microns [$lane_master getWidth]]
set lane_height  [ord::dbu_to_microns [$lane_master getHeight]]
set store_width  [ord::dbu_to_microns [$store_master getWidth]]
set store_height [ord::dbu_to_microns [$store_master getHeight]]

# Die height from the bump rows
# Every lane must lie between bump rows and between bump columns of both
# rails, or a lane's end current flows one way and its drop rises well above
# an inner lane's. The column therefore starts at or above the lowest row of
# both rails and ends at or below the highest row of both rails that lies
# inside the die.
set column_height [expr {4 * $lane_height + 3 * $lane_channel}]
set column_y0     [expr {max($vdd_bump_offset, $vss_bump_offset)}]
set column_y1     [expr {$column_y0 + $column_height}]
set vdd_row       [expr {$vdd_bump_offset + $bump_pitch * ceil(($column_y1 - $vdd_bump_offset) / $bump_pitch)}]
set vss_row       [expr {$vss_bump_offset + $bump_pitch * ceil(($column_y1 - $vss_bump_offset) / $bump_pitch)}]
set die_height    [expr {max(max($vdd_row, $vss_row) + $bump_size / 2.0, $column_y1 + $north_band_min)}]
set die_height    [snap_up [expr {$die_height - 2 * $core_margin}] $row_height]
set die_height    [expr {$die_height + 2 * $core_margin}]

# Die width from the bump columns
# The same holds across the column: it starts at or east of the first column
# of both rails, beyond the tail store and the dispatch channel, and ends at
# or west of the last column of both rails that lies inside the die.
set store_x0   $core_margin
set store_x1   [snap_up [expr {$store_x0 + $store_width + $tailstore_channel}] $site_width]
set column_x   [snap_up [expr {max(max($vdd_bump_offset, $vss_bump_offset), \
                                   $store_x1 + $store_width + $dispatch_channel)}] $site_width]
set column_x1  [expr {$column_x + $lane_width}]
set vdd_column [expr {$vdd_bump_offset + $bump_pitch * ceil(($column_x1 - $vdd_bump_offset) / $bump_pitch)}]
set vss_column [expr {$vss_bump_offset + $bump_pitch * ceil(($column_x1 - $vss_bump_offset) / $bump_pitch)}]
set die_width  [expr {max(max($vdd_column, $vss_column) + $bump_size / 2.0, $column_x1 + $east_band)}]
set die_width  [snap_up $die_width $site_width]
set core_x1    [expr {$die_width - $core_margin}]
set core_y1    [expr {$die_height - $core_margin}]

set sizing [open $build_dir/reports/floorplan_sizing.txt w]
puts $sizing [format "%-28s %10.2f x %.2f um" "lane" $lane_width $lane_height]
puts $sizing [format "%-28s %10.2f um" "lane column height" $column_height]
puts $sizing [format "%-28s %10.2f to %.2f um" "lane column y" $column_y0 $column_y1]
puts $sizing [format "%-28s %10.2f um VDD, %.2f um VSS" "highest rows over column" $vdd_row $vss_row]
puts $sizing [format "%-28s %10.2f to %.2f um" "lane column x" $column_x $column_x1]
puts $sizing [format "%-28s %10.2f um VDD, %.2f um VSS" "last columns past column" $vdd_column $vss_column]
puts $sizing [format "%-28s %10.2f x %.2f um" "die" $die_width $die_height]
close $sizing
puts [exec cat $build_dir/reports/floorplan_sizing.txt]

initialize_floorplan \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin $core_x1 $core_y1] \
  -site      $site_name
source $platform_dir/openRoad/make_tracks.tcl

# Lanes
# Lane 0 at the bottom, all R0. place_macro puts each copy on the routing
# tracks so that its pins meet the top's tracks.
foreach entry $lanes {
  lassign $entry index inst
  set lane_y [expr {$column_y0 + $index * ($lane_height + $lane_channel)}]
  place_macro -macro_name [$inst getName] -location [list $column_x $lane_y] -orientation R0
  $inst setPlacementStatus FIRM
}

# Bump check
# place_macro moves each lane onto the tracks, so the placed edges are held
# to the bump rows and columns again.
foreach entry $lanes {
  set box [[lindex $entry 1] getBBox]
  set x0 [ord::dbu_to_microns [$box xMin]]
  set y0 [ord::dbu_to_microns [$box yMin]]
  set x1 [ord::dbu_to_microns [$box xMax]]
  set y1 [ord::dbu_to_microns [$box yMax]]
  if {$x0 < max($vdd_bump_offset, $vss_bump_offset) || $y0 < max($vdd_bump_offset, $vss_bump_offset) ||
      $x1 > min($vdd_column, $vss_column) || $y1 > min($vdd_row, $vss_row)} {
    error "[[lindex $entry 1] getName] at ($x0 $y0) ($x1 $y1) is not between bump rows and columns of both rails"
  }
}

# Tail store
# Two columns of two, pins facing east, centred on the lane column. The
# pair that in_flow[0] selects stands in one row.
set store_y0 [snap_down [expr {($column_y0 + $column_y1) / 2.0 - $store_height - $lane_channel / 2.0}] $row_height]
set store_y1 [snap_up [expr {$store_y0 + $store_height + $lane_channel}] $row_height]
foreach entry $tailstore {
  lassign $entry index inst
  set x [expr {$index % 2 == 0 ? $store_x0 : $store_x1}]
  set y [expr {$index < 2 ? $store_y0 : $store_y1}]
  place_fixed $inst $x $y MY
}

set macro_report [open $build_dir/reports/floorplan_macros.txt w]
puts $macro_report [format "%-40s %-6s %9s %9s" instance orient x_um y_um]
foreach entry [concat $lanes $tailstore] {
  set inst [lindex $entry 1]
  set box [$inst getBBox]
  puts $macro_report [format "%-40s %-6s %9.3f %9.3f" [$inst getName] [$inst getOrient] \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
}
close $macro_report
puts [exec cat $build_dir/reports/floorplan_macros.txt]

# Rows and taps
tapcell \
  -distance       25 \
  -tapcell_master $tap_cell \
  -endcap_master  $tap_cell \
  -halo_width_x   $macro_halo \
  -halo_width_y   $macro_halo

# Pins
place_edge_pins $pin_groups $pin_layer_horizontal $pin_layer_vertical $macro_halo $pin_min_tracks

report_utilization $build_dir/reports/floorplan_utilization.txt
save_stage_database $build_dir/floorplan.odb
stage_end
