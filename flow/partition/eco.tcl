# Partition ECO on the routed database

source flow/common/session.tcl
source flow/common/checks.tcl
source flow/common/reports.tcl
source flow/common/repair.tcl
source flow/common/scan.tcl
source flow/common/clock.tcl
source $::env(SETTINGS)
source $::env(BACKEND_SETTINGS)

read_views {slow fast}
read_db $build_dir/routed.odb
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
set_flow_rc
set_flow_dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_layer-$max_routing_layer

# Read an extraction for both corners, then the constraints, so that the port delays' reference
# register is chosen on extracted wires, then the extraction again, under which the SDC's loads
# are timed right
proc read_extraction {file} {
  global build_dir
  foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/$file
  }
  read_constraints $::env(SDC_FUNC)
  set_propagated_clock [all_clocks]
  foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/$file
  }
}

# Start an incremental global route with the level's layer adjustments, so that every net that
# changes below is routed again at the end. On a routed database it routes nothing now, so the
# repairs below are timed on placement estimates.
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $layer_adjustment
if {[info exists layer_adjustments]} {
  foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}
global_route -start_incremental

# Put the scan_out ports back behind their port buffers where the chains were stitched again by
# moving the ports, and strip those nets' wires. This comes ahead of the extraction, because the
# timer crashed on parasitics read for a net whose pins changed afterwards.
set block [ord::get_db_block]
set scan_changed [repair_scan_out_ports $scan_chain_count]
foreach net $scan_changed {
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# Time the routed wires as sign-off does
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/eco_input.spef
read_extraction eco_input.spef
report_corner_slack eco_before

# Find what is left: setup or hold below zero in either corner, or a slew or capacitance miss
# Fanout is left to sign-off, because the timer's fanout count crashed here (signal 11 in
# CheckFanouts::check) on the routed slice.
proc eco_misses {} {
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  puts [format "eco: setup %.1f ps, hold %.1f ps, %d electrical misses" $setup $hold $electrical]
  return [expr {$setup < 0 || $hold < 0 || $electrical > 0}]
}

# Markers that detailed routing left, by its own report
set route_markers 0
if {[file exists $report_dir/route.txt]} {
  set channel [open $report_dir/route.txt]
  regexp -line {^drc_markers (\d+)} [read $channel] -> route_markers
  close $channel
}
puts "eco: $route_markers markers left by detailed routing"

# The extraction above drops the router's patches from the session's wires (as the finish notes), so
# a database that the ECO leaves unchanged is passed on as the file that routing wrote. Written from
# this session, it lost about 17,000 minimum-area patches and sign-off counted 9,976 corner-spacing
# misses on M2 to M4 (run S3's first sign-off).
proc pass_routed_database {reason} {
  global build_dir
  file copy -force $build_dir/routed.odb $build_dir/eco.odb
  puts "eco: $reason, the routed database passes unchanged"
  exit
}
if {![eco_misses] && ![llength $scan_changed] && !$route_markers} {
  pass_routed_database "nothing to repair"
}
if {[env_flag ECO_SKIP_REPAIR] && ![llength $scan_changed]} {
  pass_routed_database "no repair asked for and no scan port to put back"
}

# Record every cell's master and place, so that the nets of changed cells can be found afterwards
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# Repair slew, then setup, then hold, with the unchanged cells held in place
# ECO_SKIP_REPAIR = 1 leaves timing as it is, for a database whose wires are too congested for
# their timing to mean anything, so that only the connection changes above are routed.
if {![env_flag ECO_SKIP_REPAIR]} {

  # Pull the crossings' port registers to their pins, where placement left them far away
  pull_port_registers $port_register_patterns $port_register_reach
  estimate_parasitics -placement

  unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
  repair_design
  repair_timing -setup -repair_tns 100 -setup_margin $setup_margin
  set_dont_use [get_lib_cells *_ASAP7_75t_SL]
  repair_hold $eco_hold_margin $hold_buffer_percent
}

foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [$inst getPlacementStatus] ne "PLACED"} continue
  if {[lindex [dict get $before $name] 1] eq [$inst getLocation]} {
    $inst setPlacementStatus LOCKED
  }
}
global_connect
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}

# Strip the wires of every net on a new, resized or moved cell, so that the router routes them again
set touched {}
if {![info exists released_clock_nets]} {
  set released_clock_nets {}
}
foreach net [concat $scan_changed $released_clock_nets] {
  if {$net ne "NULL"} {
    dict set touched [$net getName] $net
  }
}
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    dict set touched [$net getName] $net
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: $changed cells changed, [dict size $touched] nets to route again"

# Route the changed nets
# The end of the incremental route routes every net globally, and overflow is allowed there, because
# the detailed routes already exist
global_route -end_incremental -allow_congestion -congestion_report_file $report_dir/eco_congestion.rpt
# ECO_DROUTE_END_ITER caps the router's passes, as DROUTE_END_ITER does in routing
set iteration_option {}
if {[info exists ::env(ECO_DROUTE_END_ITER)]} {
  set iteration_option [list -droute_end_iter $::env(ECO_DROUTE_END_ITER)]
}
# ECO_SKIP_DROUTE = 1 leaves the changed nets with global routes only, for a database whose
# detailed routing is known to fail and will be made again
file delete -force $report_dir/eco_drc.rpt
if {[env_flag ECO_SKIP_DROUTE]} {
  puts "eco: detailed routing skipped, [dict size $touched] nets left without detailed routes"
} else {
  detailed_route -output_drc $report_dir/eco_drc.rpt -verbose 1 {*}$iteration_option
}
set drc_count 0
if {[file exists $report_dir/eco_drc.rpt]} {
  set channel [open $report_dir/eco_drc.rpt]
  set drc_count [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
}
if {![env_flag ECO_SKIP_DROUTE]} {
  puts "eco: $drc_count DRC markers after routing"
}

# ECO_KEEP_MARKERS = 1 keeps a database with markers for a trial finish and sign-off run, whose
# drc and lvs checks then fail on them
if {$drc_count && ![env_flag ECO_KEEP_MARKERS]} {
  write_db $build_dir/eco_with_markers.odb
  error "the ECO's routing left $drc_count DRC markers, database kept as eco_with_markers.odb"
}
check_placement -verbose

# Write the database ahead of the extraction, which drops the router's patches
write_db $build_dir/eco.odb

# Time the result again
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/eco_output.spef
read_extraction eco_output.spef
report_corner_slack eco_after
report_hold_buffers eco
eco_misses
