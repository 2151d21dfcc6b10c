# Partition detailed routing

source flow/common/session.tcl
source flow/common/checks.tcl
source flow/common/reports.tcl
source flow/common/scan.tcl
source flow/common/clock.tcl
source $::env(SETTINGS)
source $::env(BACKEND_SETTINGS)

read_views {slow fast}
read_db $build_dir/grouted.odb
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_layer-$max_routing_layer
if {![grt::have_routes]} {
  error "grouted.odb holds no global routes"
}

# Put the scan_out ports back behind their port buffers where an older tree stage moved them, and
# route the changed nets globally again
global_route -start_incremental
repair_scan_out_ports $scan_chain_count
global_route -end_incremental -allow_congestion

# The kit's technology LEF has no antenna rules and the library no diode, so there is nothing for
# repair_antennas to do. check_antennas runs after detailed routing and its count is reported.

# Route in detail on M2 to M5
# DROUTE_END_ITER stops the router after that many passes, which leaves markers, for a trial
# database when a full run does not fit the time at hand.
set iteration_option {}
if {[info exists ::env(DROUTE_END_ITER)]} {
  set iteration_option [list -droute_end_iter $::env(DROUTE_END_ITER)]
}
detailed_route -output_drc $report_dir/route_drc.rpt -verbose 1 {*}$iteration_option
set drc_count 0
if {[file exists $report_dir/route_drc.rpt]} {
  set channel [open $report_dir/route_drc.rpt]
  set drc_count [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
}

# Antennas, by the technology LEF's rules
set antenna_count [check_antennas -report_file $report_dir/route_antennas.txt]

set channel [open $report_dir/route.txt w]
puts $channel "drc_markers $drc_count"
puts $channel "antenna_violations $antenna_count"
close $channel
puts "report route: $drc_count DRC markers, $antenna_count antenna violations"
# ROUTE_KEEP_MARKERS = 1 hands a database with markers on to the ECO, which routes them again
if {$drc_count && [env_flag ROUTE_KEEP_MARKERS]} {
  puts "report route: $drc_count DRC markers kept for the ECO"
} elseif {$drc_count} {
  write_db $build_dir/routed_with_markers.odb
  error "detailed routing left $drc_count DRC markers, database kept as routed_with_markers.odb"
}

write_db $build_dir/routed.odb
