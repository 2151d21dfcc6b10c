# Match global routing with overflow kept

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

# Route globally on M2 to M5, keeping what overflows
# The match's horizontal demand is above what M2 and M4 hold (91% and 83% of M2 and M4 used after
# two passes, 246,524 overflow), so the flow's 50 passes would end in an error. Few passes and
# -allow_congestion give the detailed router its guides, and the overflow is reported.
# The timing-critical nets are routed by their resistance, which puts them on M4 and M5 where the
# detours of the congested M2 and M3 would slow them: on the mended RTL's tree (E6's) this left
# 10,341 overflow against 10,769 and setup TNS at -47.6 ns against -56.2 ns on the global routes.
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $layer_adjustment
global_route -congestion_report_file $report_dir/route_congestion.rpt \
  -congestion_iterations 5 -allow_congestion -resistance_aware -verbose
estimate_parasitics -global_routing

# Read the constraints again on routed wires, so that the port delays' reference register is the
# one nearest the mean with its wires, as sign-off chooses it
read_constraints $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing

report_corner_slack groute_before_repair

# Repair slew and capacitance on the global routes, where the detours leave long wires that the
# placement's estimates did not see, and route the repaired nets again. On E6's tree this took
# setup on the global routes from -467.9 ps to -367.8 ps with 972 buffers on 523 nets. Setup
# repair is left out: repair_timing routes each move again on the congested grid, and on the same
# database it had not finished its first pass over 905 endpoints after 25 minutes.
repair_design
global_route -start_incremental
global_connect
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $report_dir/route_congestion_repair.rpt
check_placement -verbose
estimate_parasitics -global_routing
report_stage groute
report_corner_slack groute
report_hold_buffers groute
write_db $build_dir/grouted.odb
