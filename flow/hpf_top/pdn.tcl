# ============================================================================
# pdn.tcl : hpf_top power grid, M1 to M9, onto the lanes' M6 pins
# ============================================================================
source flow/hpf_top/setup.tcl
source flow/common/stage.tcl
stage_start pdn

open_stage_database $build_dir/floorplan.odb
set block [ord::get_db_block]
set core  [$block getCoreArea]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_y0 [ord::dbu_to_microns [$core yMin]]

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard-cell grid
# M1 to M6 as in the lane, so that top cells reach M7 the same way.
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
# One more M5 pair beside each pin-edge clearance of the route stage
# The route stage removes the M2 to M5 via stacks in front of the pin edges
# of the SRAMs and the lanes (sram_pin_via_clear_um, sram_route_moves_um and
# pin_edge_blocks in backend.tcl, read here for those three settings). In
# the 20 um strip between the tail-store SRAMs and the lane column this
# takes the stacks of two of its four stock M5 pairs, and the ends of its M1
# and M2 rails run 6.8 um and 5.8 um to the next stack. The strip's cells
# then had the top's worst static drop. One more pair just outside each
# zone took the strip from 7.16 to 4.19 mV on VDD and from 7.89 to 5.22 mV
# on VSS (load A, lanes at 100 mW, pdngen prototype on run top-10's routed
# top; record "IR causes at the top", section 7); with the pairs as this
# script places them, 3.96 and 4.94 mV (same load, run
# r-grid-pdnpairs-full, section 10). The zones and pairs are found from the
# macros' instances (pdn_pairs.tcl). Each pair spans the core's height: its
# pitch is the core's width, and its offset puts the VSS strap's centre at
# its x.
source flow/hpf_top/backend.tcl
source flow/hpf_top/pdn_pairs.tcl
set pin_edge_zones [pin_edge_zones $sram_pin_via_clear_um]
set pin_edge_pairs [pin_edge_pairs $pin_edge_zones]
set core_width [ord::dbu_to_microns [expr {[$core xMax] - [$core xMin]}]]
foreach pair $pin_edge_pairs {
  set offset [expr {[lindex $pair 0] - $core_x0}]
  puts "FLOW pin-edge M5 pair VSS x [lindex $pair 0] um, VDD x [lindex $pair 1] um"
  add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $core_width \
    -offset $offset -starts_with GROUND
}
# M7 carries the lanes' current across the column to the bump straps. Its
# widest allowed strap is 0.544 um (the layer's width table), so the grid
# takes more of M7 by more straps: one rail pair every 1.8 um, 30% of M7 a
# rail. With one pair every 10.8 um, M7 alone dropped about 8 mV to the inner
# lanes (IR run on the placed top of run top-04). With one pair every 3.6 um
# the top's share of the drop was over its 1.0% on three of eight rail and
# lane pairs (1.199% on VSS, run top-08, routed). On one placed top (trial
# top-10d, run lane-07's placed lane and loads) a pair every 1.8 um took the
# worst drop at the lanes' pins from 1.971% to 1.373% on VSS and from 1.663%
# to 1.100% on VDD, against 1.608% and 1.280% with a pair every 2.4 um. The
# top's signals use 2% to 5% of M7 (global routes of that top), so the grid
# can take it: the global route of its clock-tree database ended without
# overflow with M7's resources halved (1,369,772 to 694,057). Record of run
# top-09, section 5.
# The offset puts every break between two of the lanes' 1.8 um M6 pin shapes
# in the middle of a gap between two M7 straps (pdn_m7.tcl), instead of the
# stock 1.0 um. At 1.0 um each VSS strap lay across a break, so pdngen made
# each VSS M6-M7 via 0.448 um wide (6 cut columns, against 7 on VDD) and
# 0.048 um off the strap's centre line. OpenROAD's analysis then joined those
# via nodes to the strap in one chain that reached the VSS M8 rows on one
# side only, and the lanes' VSS current of the band ran up to 29 um on M7 to
# the far row: the top's VSS share read 1.139% to 2.125% at the lanes' pins
# (run top-13's route.odb). With the straps off the breaks, on a copy of
# that database with the grid rebuilt, it read the figures of record "The
# top's VSS share of the static drop: cause and grid change", section 4.
source flow/hpf_top/pdn_m7.tcl
set m7_breaks [lane_pin_breaks]
set m7_offset [m7_strap_offset $m7_breaks [$block getDbUnitsPerMicron] $core_x0 1.8 0.544 0.356 1.0]
puts "FLOW M7 strap offset $m7_offset um, [llength $m7_breaks] breaks in the lanes' M6 pins"
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.356 -pitch 1.8 -offset $m7_offset

# Bump straps
# M8 rows and M9 columns run under the bump rows and columns of each rail,
# so that every 16 um pad covers only its own rail's straps. Each pad has a
# bundle of three straps, 2.0 um wide (the layers' widest) on a 6.0 um
# pitch, 14 um across. One 1.6 um strap a pad dropped about 11 mV on each of
# M8 and M9 to the inner lanes (IR run on the placed top of run top-04).
# The former list asked for five straps on a 3.0 um pitch, but pdngen left
# out the two with 1 um gaps (runs top-10 to top-13 have three a bundle), as
# it left out those with 2 um gaps in a trial.
# A fourth strap of each rail stands 12.5 um past each bundle, in the middle
# of the 11 um between the bundles of the two rails and off every pad. A
# rail's M8 rows and M9 columns met only under its pads, so the lanes'
# current ran on M7 to the nearest row of its rail and on that row to a pad;
# a lane's densest current lies midway between its rail's rows and columns
# (lane x 76 to 108 um, y 50 to 88 um; on VSS under a VDD pad). With the M7
# offset above, the straps took the top's VSS share at the lanes' pins from
# 0.867-1.112% to 0.757-0.939% and VDD from 0.647-0.853% to 0.531-0.716%
# (record "The top's VSS share of the static drop: cause and grid change",
# section 4). M8 and M9 carry no top signal (top_routing_layer is M7).
# Offsets count from the core edge to the strap's centre.
set strap_width  2.0
set rail_spacing [expr {$vss_bump_offset - $vdd_bump_offset - $strap_width}]
foreach shift {-6.0 0.0 6.0 12.5} {
  set offset_x [expr {$vdd_bump_offset - $core_x0 + $shift}]
  set offset_y [expr {$vdd_bump_offset - $core_y0 + $shift}]
  add_pdn_stripe -grid core -layer M8 -width $strap_width -spacing $rail_spacing \
    -pitch $bump_pitch -offset $offset_y -starts_with POWER
  add_pdn_stripe -grid core -layer M9 -width $strap_width -spacing $rail_spacing \
    -pitch $bump_pitch -offset $offset_x -starts_with POWER
}

# Connections
# pdngen's default via arrays between M6 and M7 and between M8 and M9 break
# the deck's cut spacing, so those cuts get an explicit pitch.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# SRAM grid
define_pdn_grid -name sram -macro -cells {fakeram7_2048x39} \
  -voltage_domains CORE -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.35
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

# Lane grid
# The lanes' supply pins are their M6 straps. The top's M7 straps cross them.
# No halo: with one, the core grid's M5 straps stopped 1 um short of each
# lane, and the rail of the last row below a lane got no via to them (IR run
# on the placed top of run top-04: 19.6 mV on that row).
define_pdn_grid -name lane -macro -cells {hpf_lane} -voltage_domains CORE -halo {0 0 0 0}
add_pdn_connect -grid lane -layers {M6 M7} -cut_pitch {0.078 0.078}

pdngen

# Checks
foreach net {VDD VSS} {
  check_power_grid -net $net
}
check_pin_edge_pairs $pin_edge_pairs $pin_edge_zones
check_m7_breaks $m7_breaks

save_stage_database $build_dir/pdn.odb
stage_end
