# ============================================================================
# place.tcl : global and detailed placement with repair, for either level
# ============================================================================
# The level's setup.tcl is sourced first by the level's own place.tcl.
source flow/common/stage.tcl
stage_start place

open_stage_database $build_dir/pdn.odb
load_corners SS $extra_libs
read_flow_constraints $sdc_file
set_flow_rc
set_dont_use $dont_use_place

# Static test inputs
# The functional SDC holds them by case analysis, and the resizer leaves a
# constant net unbuffered. They are freed here so that their nets are
# buffered like any other. Sign-off's modes hold them again.
unset_case_analysis [get_ports $free_ports]
set_routing_layers -signal M2-$top_routing_layer -clock M4-$top_routing_layer
set_global_routing_layer_adjustment M2-$top_routing_layer 0.25

# Netlist clean-up
# Synthesis buffers go, so that the resizer buffers from placed positions.
remove_buffers
buffer_ports -inputs -outputs

# Channel ends kept free of cells, where the level sets channel_end_um
# (flow/common/channel_ends.tcl says why); the lane sets none.
set channel_end_on [expr {[info exists channel_end_um] && $channel_end_um ne ""}]
if {$channel_end_on} {
  source flow/common/channel_ends.tcl
  channel_ends::block $channel_end_master $channel_end_um $channel_end_channels \
    $build_dir/reports/place_channel_ends.txt
}

# Pins from a first placement
global_placement -skip_io -density $place_density
place_edge_pins $pin_groups $pin_layer_horizontal $pin_layer_vertical $macro_halo

# Global placement
set placement_modes {-timing_driven}
if {$routability_driven} {
  lappend placement_modes -routability_driven
}
global_placement {*}$placement_modes -density $place_density
save_stage_database $build_dir/global_place.odb
if {$channel_end_on} {
  channel_ends::count $build_dir/reports/place_channel_ends.txt "global placement"
}

# Repair
estimate_parasitics -placement
repair_design

# Detailed placement
detailed_placement

# Setup repair
# Closure is judged at placement, so setup is repaired here as well as after
# the tree, from the placed wires and ideal clocks. The sizing can break a
# slew limit again, so the electrical repair follows it.
estimate_parasitics -placement
repair_timing -setup -verbose
repair_design
detailed_placement
optimize_mirroring

# Supplies of repair cells
# Buffers, clones and resized cells from the repairs have no supply
# connection until the grid's connection rules, kept in the database, run again.
global_connect
if {$channel_end_on} {
  channel_ends::count $build_dir/reports/place_channel_ends.txt "placement stage's end"
  channel_ends::unblock $build_dir/reports/place_channel_ends.txt
  puts [exec cat $build_dir/reports/place_channel_ends.txt]
}
check_placement -verbose
save_stage_database $build_dir/place.odb

stage_end
