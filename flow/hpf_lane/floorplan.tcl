# ============================================================================
# floorplan.tcl : hpf_lane outline, macros, pins and taps
# ============================================================================
source flow/hpf_lane/setup.tcl
source flow/common/stage.tcl
source flow/common/reports.tcl
stage_start floorplan

open_stage_database $build_dir/scan.odb
set block [ord::get_db_block]

# Macros
set banks   [indexed_macros fakeram7_128x64 {gen_bank\\?\[([0-9]+)\\?\]} 16]
set buffers [indexed_macros fakeram7_64x256 {u_segbuf.*u_sram([01])} 2]
set bank_master   [[lindex $banks 0 1] getMaster]
set buffer_master [[lindex $buffers 0 1] getMaster]
set bank_width    [ord::dbu_to_microns [$bank_master getWidth]]
set bank_height   [ord::dbu_to_microns [$bank_master getHeight]]
set buffer_width  [ord::dbu_to_microns [$buffer_master getWidth]]
set buffer_height [ord::dbu_to_microns [$buffer_master getHeight]]

# Outline
# The core is the setup's fixed numbers. The sizing report sets beside it
# the utilization that the scan netlist and the hold-buffer budget give in
# it, with taps estimated at one every 25 um of each row, alternating, plus
# two end caps a row segment.
set areas        [design_areas]
set cell_area    [dict get $areas cells]
set macro_area   [dict get $areas macros]
set hold_area    [expr {$hold_budget * $cell_area}]
set tap_master   [[ord::get_db] findMaster $tap_cell]
set tap_area     [expr {[ord::dbu_to_microns [$tap_master getWidth]] * $row_height}]
set core_width   [snap_up $core_width_um $site_width]
set core_height  [snap_up $core_height_um $row_height]
set rows         [expr {$core_height / $row_height}]
set tap_estimate [expr {$rows * ($core_width / 50.0 + 4) * $tap_area}]
set fill_ratio   [expr {($cell_area + $hold_area + $tap_estimate + $macro_area) / ($core_width * $core_height)}]

# Bank rows set the least width: four facing pairs a row, each pair two
# banks and one pin channel. A fixed core narrower than that stops here.
set least_width [expr {8 * $bank_width + 4 * $bank_channel_min}]
if {$core_width < $least_width} {
  error "floorplan: core width $core_width um is under the bank rows' $least_width um"
}
set core_x0     $core_margin
set core_y0     $core_margin
set core_x1     [expr {$core_x0 + $core_width}]
set core_y1     [expr {$core_y0 + $core_height}]
set die_width   [expr {$core_width + 2 * $core_margin}]
set die_height  [expr {$core_height + 2 * $core_margin}]

set sizing [open $build_dir/reports/floorplan_sizing.txt w]
puts $sizing [format "%-28s %10.1f um2" "standard cells (scan)" $cell_area]
puts $sizing [format "%-28s %10.1f um2" "hold-buffer budget" $hold_area]
puts $sizing [format "%-28s %10.1f um2" "taps (estimate)" $tap_estimate]
puts $sizing [format "%-28s %10.1f um2" "macros" $macro_area]
puts $sizing [format "%-28s %10.1f %%" "utilization in this core" [expr {100 * $fill_ratio}]]
puts $sizing [format "%-28s %10.1f %%" "specification's target" [expr {100 * $utilization}]]
puts $sizing [format "%-28s %10.2f x %.2f um" "core" $core_width $core_height]
puts $sizing [format "%-28s %10.2f x %.2f um" "die" $die_width $die_height]
puts $sizing [format "%-28s %10.1f um2" "die area" [expr {$die_width * $die_height}]]
close $sizing
puts [exec cat $build_dir/reports/floorplan_sizing.txt]

initialize_floorplan \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1] \
  -site      $site_name
source $platform_dir/openRoad/make_tracks.tcl

# Banks
# Banks 0 to 7 along the south edge, 8 to 15 along the north edge. In each
# pair the MY bank has its pins east and faces the R0 bank's pins west across
# the pin channel, so every channel opens onto the central band.
set bank_channel [snap_down [expr {($core_width - 8 * $bank_width) / 4.0}] $site_width]
set pair_pitch   [expr {2 * $bank_width + $bank_channel}]
set south_y      $core_y0
set north_y      [expr {$core_y1 - $bank_height}]
foreach entry $banks {
  lassign $entry index inst
  set pair   [expr {($index % 8) / 2}]
  set member [expr {$index % 2}]
  set row_y  [expr {$index < 8 ? $south_y : $north_y}]
  set pair_x [expr {$core_x0 + $pair * $pair_pitch}]
  if {$member == 0} {
    place_fixed $inst $pair_x $row_y MY
  } else {
    place_fixed $inst [expr {$pair_x + $bank_width + $bank_channel}] $row_y R0
  }
}

# Segment buffers
# Side by side at the west end of the band, pins facing each other across
# one channel, which takes both write-data buses on the same tracks.
set band_y0   [expr {$south_y + $bank_height}]
set band_y1   $north_y
set buffer_y  [snap_down [expr {($band_y0 + $band_y1 - $buffer_height) / 2.0}] $row_height]
set buffer_x0 $core_x0
set buffer_x1 [snap_up [expr {$core_x0 + $buffer_width + $buffer_channel}] $site_width]
place_fixed [lindex $buffers 0 1] $buffer_x0 $buffer_y MY
place_fixed [lindex $buffers 1 1] $buffer_x1 $buffer_y R0

set macro_report [open $build_dir/reports/floorplan_macros.txt w]
puts $macro_report [format "%-40s %-6s %9s %9s" instance orient x_um y_um]
foreach entry [concat $banks $buffers] {
  set inst [lindex $entry 1]
  set box [$inst getBBox]
  puts $macro_report [format "%-40s %-6s %9.3f %9.3f" [$inst getName] [$inst getOrient] \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
}
puts $macro_report [format "bank pin channel %.3f um, segment buffer channel %.3f um" \
  $bank_channel [expr {$buffer_x1 - $buffer_x0 - $buffer_width}]]
close $macro_report

# Rows and taps
# Rows stop one halo short of every macro. The platform's tap settings put
# a tap within 25 um of every site, short rows beside macros included.
tapcell \
  -distance       25 \
  -tapcell_master $tap_cell \
  -endcap_master  $tap_cell \
  -halo_width_x   $macro_halo \
  -halo_width_y   $macro_halo

# Pins
# A first placement by netlist, placed again after a first global placement.
place_edge_pins $pin_groups $pin_layer_horizontal $pin_layer_vertical $macro_halo $pin_min_tracks

report_utilization $build_dir/reports/floorplan_utilization.txt
save_stage_database $build_dir/floorplan.odb
stage_end
