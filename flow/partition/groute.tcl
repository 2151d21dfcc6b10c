# Partition global routing and repair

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
if {[info exists layer_adjustments]} {
  foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}
global_route -congestion_report_file $report_dir/route_congestion.rpt -congestion_iterations 50 -verbose
estimate_parasitics -global_routing

# Read the constraints again on routed wires, so that the port delays' reference register is the
# one nearest the mean with its wires, as sign-off chooses it
read_constraints $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
report_corner_slack groute_before_repair

# Repair setup, then hold, on global-route parasitics
allow_slvt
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
