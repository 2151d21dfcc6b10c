# Slice global routing, clock trim and repair

source flow/common/session.tcl
source flow/common/checks.tcl
source flow/common/reports.tcl
source flow/common/scan.tcl
source flow/common/clock.tcl
source flow/common/repair.tcl
source $::env(SETTINGS)
source $::env(BACKEND_SETTINGS)

# Route and trim the clock in one process, repair in another
# The estimator stops with EST-0104 (inconsistent parasitics state) in repair_design after the
# trim's incremental routes, so the repair reads the trimmed database afresh.
set step [expr {[info exists ::env(GROUTE_STEP)] ? $::env(GROUTE_STEP) : "route"}]
read_views {slow fast}
read_db $build_dir/[expr {$step eq "route" ? "cts.odb" : "groute_trimmed.odb"}]
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
set_flow_rc
set_flow_dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $layer_adjustment
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

if {$step eq "route"} {

  # Route globally on M2 to M5
  global_route -congestion_report_file $report_dir/route_congestion.rpt -congestion_iterations 50 -verbose
  estimate_parasitics -global_routing
  report_flop_spread "global routes"
  report_clock_table $report_dir/groute_clock_before_trim.txt

  # Trim the clock again on the global routes, down to each leaf buffer
  # Placement estimates put S4's routed leaves up to 96 ps off (17.6 ps rms), worst in the gated
  # trees of the delay line and the rewrite tables, and its global routes within 24 ps (5.5 ps
  # rms). Each pass routes the whole slice again. The incremental route detoured the upper tree
  # nets whose pins a trim had moved: in run S10 the root net's wire to one branch buffer went from
  # 70.9 to 127.0 ps, and 6,230 of 8,167 flops came more than 30 ps later.
  set clock_target [mean_register_arrival]
  set leads [port_group_leads $port_clock_patterns $port_clock_lead]
  puts [format "clock: target %.1f ps on global routes" $clock_target]
  for {set pass 0} {$pass < $groute_trim_passes} {incr pass} {
    set plan [plan_clock_trim [leaf_groups] $clock_target $leads $macro_clock_lead $cluster_tolerance $delay_step]
    if {![llength $plan]} break
    apply_clock_trim $plan $delay_buffer $clock_raise_reach
    detailed_placement
    global_route -congestion_report_file $report_dir/route_congestion_trim.rpt -congestion_iterations 50
    estimate_parasitics -global_routing
    report_flop_spread "trim pass $pass"
  }
  write_db $build_dir/groute_trimmed.odb

  # Repair in a process of its own on the same cores
  set ::env(GROUTE_STEP) repair
  exec openroad -no_init -no_splash -exit [info script] >@ stdout 2>@ stdout
  exit
}

# Time the trimmed clock on the global routes read back from the database
if {![grt::have_routes]} {
  error "groute_trimmed.odb holds no global routes"
}

# Route again in this process, because repair_design's incremental routes on the routes read back
# from the database stopped with GRT-0183 (heap underflow during 3D maze routing) on a new net
global_route -congestion_report_file $report_dir/route_congestion_repair_start.rpt -congestion_iterations 50
estimate_parasitics -global_routing

# Read the constraints again on routed wires, so that the port delays' reference register is the
# one nearest the mean with its wires, as sign-off chooses it
read_constraints $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
report_corner_slack groute_before_repair

# Repair slew, the scan enable's tree too, with a margin for the routed wires
# Repaired to the limit on its global routes, S4 had 369 pins over it once extracted, the worst
# 28% over (409.5 ps against 320 ps).
free_test_controls core_clk
repair_design -slew_margin $groute_slew_margin -cap_margin $groute_cap_margin
hold_test_controls

# Repair setup with a margin, then hold, the shift paths too
allow_slvt
repair_timing -setup -repair_tns 100 -setup_margin $groute_setup_margin
set_dont_use [get_lib_cells *_ASAP7_75t_SL]
repair_hold_with_shift $hold_margin $hold_buffer_percent $hold_delay_cells

# Legalize the repairs and route their nets again
global_route -start_incremental
global_connect
set_placement_padding -masters $hold_cell_masters -left $hold_cell_padding -right $hold_cell_padding
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/route_congestion_repair.rpt
check_placement -verbose

# Figures, clock table and the worst paths
estimate_parasitics -global_routing
report_stage groute
report_corner_slack groute
report_hold_buffers groute
report_clock_table $report_dir/groute_clock.txt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {slew cap fanout} \
  -digits 1 > $report_dir/groute_setup_paths.txt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -fields {slew cap fanout} \
  -digits 1 > $report_dir/groute_hold_paths.txt
report_check_types -max_slew -max_capacitance -violators > $report_dir/groute_electrical.txt

# Hold of the shift paths, with scan_en timed from its pin
time_test_controls core_clk
set_false_path -setup -from [get_ports {scan_en test_mode}]
report_corner_slack groute_shift
unset_path_exceptions -setup -from [get_ports {scan_en test_mode}]
hold_test_controls

write_db $build_dir/grouted.odb
