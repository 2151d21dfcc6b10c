# Match clock tree and post-tree repair

source flow/common/session.tcl
source flow/common/scan.tcl
source flow/common/checks.tcl
source flow/common/reports.tcl
source flow/common/clock.tcl
source flow/common/repair.tcl
source flow/partition/jam_match.clock.tcl
source $::env(SETTINGS)
source $::env(BACKEND_SETTINGS)

read_views {slow fast}
read_db $build_dir/placed.odb
read_constraints $::env(SDC_FUNC)
set_flow_rc
set_flow_dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_layer-$max_routing_layer

# Buffer every port but the clock, so that no port meets logic directly
buffer_ports -inputs -outputs

# Build the tree by hand
# Each clock gate's flops span the whole partition, and the tree builder leaves gated branches
# unbalanced, which gave 282 ps of skew. Every domain is built alike from the centre instead.
set sram_clocks [detach_macro_clocks $macro_master $macro_clock_pins]
set ungated_net [build_match_tree clk]
attach_match_sram_clocks $sram_clocks $ungated_net $sram_buffer
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_domain_arrivals
report_cluster_arrivals built

# Delay the early clusters to one target, and the SRAMs to a little ahead of it
set clock_target [cluster_arrival_target $clock_target_fraction]
puts [format "clock: target %.1f ps" $clock_target]
for {set pass 0} {$pass < $trim_passes} {incr pass} {
  set changes [trim_clusters clusters $clock_target $cluster_tolerance $delay_buffer $delay_step]
  incr changes [trim_clusters srams [expr {$clock_target - $macro_clock_lead}] $cluster_tolerance \
    $delay_buffer $delay_step]
  report_cluster_arrivals "pass $pass"
  if {!$changes} break
}

# Stitch the chains again cluster by cluster in place order
restitch_chains_by_place $scan_chain_count $report_dir/scan_chains.txt

# Legalize the tree's buffers and the moved clock gates
detailed_placement
estimate_parasitics -placement
report_domain_arrivals
report_clock_table $report_dir/cts_clock_pre_repair.txt

# Read the constraints again, so that port delays count from the registers' mean arrival
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_stage cts_tree

# Repair setup at the slow corner, with SLVT allowed
allow_slvt
repair_timing -setup -repair_tns 100 -setup_margin $setup_margin
set_dont_use [get_lib_cells *_ASAP7_75t_SL]

# Repair hold at both corners, with the test controls timed so that shift paths are repaired too
repair_hold $hold_margin $hold_buffer_percent

# Legalize the repairs
global_connect
detailed_placement
check_placement -verbose
check_macros
check_supplies

# Figures, clock table and the worst paths
estimate_parasitics -placement
report_stage cts
report_corner_slack cts
report_clock_table $report_dir/cts_clock.txt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {slew cap fanout} \
  -digits 1 > $report_dir/cts_setup_paths.txt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -fields {slew cap fanout} \
  -digits 1 > $report_dir/cts_hold_paths.txt
report_hold_buffers cts

write_db $build_dir/cts.odb
