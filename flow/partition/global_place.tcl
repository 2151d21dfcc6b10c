# Partition global placement and scan stitching

source flow/common/session.tcl
source flow/common/scan.tcl
source flow/common/checks.tcl
source flow/common/reports.tcl
source $::env(SETTINGS)

read_views slow
read_db $build_dir/floorplan.odb
read_constraints $::env(SDC_FUNC)
set_flow_rc
set_flow_dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_layer-$max_routing_layer

# Hold back routing capacity for the placer's congestion estimate, where the level asks for it
set placement_options {}
if {[info exists placement_layer_adjustments]} {
  foreach {layer adjustment} $placement_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}

# Place for timing at the slow corner and for routability, where the level allows
if {$timing_driven_global} {
  lappend placement_options -timing_driven
}
if {[info exists routability_driven_global] && $routability_driven_global} {
  lappend placement_options -routability_driven
}
# Hold the level's own structure in place, where it has one
set seeded {}
if {[info exists seed_script]} {
  source $seed_script
  set seeded [seed_placement]
}
global_placement {*}$placement_options -density $placement_density -pad_left 1 -pad_right 1
foreach inst $seeded {
  $inst setPlacementStatus PLACED
}
global_connect

# Stitch the chains by location
scan_stitch $scan_chain_count $scan_edge $report_dir/scan_chains.txt

check_macros
check_supplies 0

estimate_parasitics -placement
report_stage global

write_db $build_dir/global.odb
