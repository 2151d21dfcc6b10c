# Partition routing

source flow/common/session.tcl
source flow/common/checks.tcl
source flow/common/reports.tcl
source flow/common/repair.tcl
source $::env(SETTINGS)
source $::env(BACKEND_SETTINGS)

read_views {slow fast}
read_db $build_dir/cts.odb
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
set_flow_rc
set_flow_dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_layer-$max_routing_layer

# Route globally on M2 to M5
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $layer_adjustment
global_route -congestion_report_file $report_dir/route_congestion.rpt -congestion_iterations 50 -verbose
estimate_parasitics -global_routing
report_corner_slack groute_before_repair

# Repair setup, then hold, on global-route parasitics
unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
repair_design
repair_timing -setup -repair_tns 100 -setup_margin $setup_margin
set_dont_use [get_lib_cells *_ASAP7_75t_SL]
repair_hold $hold_margin $hold_buffer_percent

# Legalize the repairs and route their nets again
global_route -start_incremental
global_connect
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/route_congestion_repair.rpt
check_placement -verbose

estimate_parasitics -global_routing
report_stage groute
report_corner_slack groute
report_hold_buffers groute
write_db $build_dir/grouted.odb

# The kit's technology LEF has no antenna rules and the library no diode, so there is nothing for
# repair_antennas to do. check_antennas runs after detailed routing and its count is reported.

# Route in detail on M2 to M5
detailed_route -output_drc $report_dir/route_drc.rpt -top_routing_layer $max_routing_layer -verbose 1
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
if {$drc_count} {
  error "detailed routing left $drc_count DRC markers"
}

write_db $build_dir/routed.odb
