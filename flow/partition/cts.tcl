# Partition clock tree and post-tree repair

source flow/common/session.tcl
source flow/common/scan.tcl
source flow/common/checks.tcl
source flow/common/reports.tcl
source flow/common/clock.tcl
source flow/common/repair.tcl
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

# Take the SRAM clock pins off the clock net
# The tree builder would put them on a macro tree of their own, clocked apart from the flops.
set sram_clocks [detach_macro_clocks $macro_master $macro_clock_pins]

# Take the ungated flops off the clock net too
# The tree builder would pad them into a register tree of their own, matched to the clock gates'
# subtrees, whose long first branches left the far flops 60 to 110 ps behind the gated ones.
set ungated_flops [detach_ungated_flops clk]

# Build the tree from clk to the clock gates and below them
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets
set_propagated_clock [all_clocks]

# Split the leaf nets that run across the partition
# The tree builder drove 20 flops of one stage register across 129 um from one leaf buffer, also
# with its clustering diameter set to 30 um (run S3), which left 214 ps of clock slew at TT and 55 ps
# of port skew there.
split_wide_leaves $cluster_extent

# Drive the ungated flops in small clusters, and each SRAM, from buffers of their own
attach_macro_clocks $sram_clocks clk $sram_buffer
set clusters [cluster_ungated_flops clk $ungated_flops $cluster_size $cluster_extent $cluster_buffer]
estimate_parasitics -placement

# Delay the clusters to the gated flops' mean, and the SRAMs to a little ahead of it, and where
# the level asks for it the clock gates whose subtrees land early. Where the gates' subtrees differ
# in depth, every group is delayed to the latest instead.
if {$clock_target_rule eq "latest"} {
  set clock_target [latest_gate_arrival]
} else {
  set clock_target [mean_register_arrival]
}
puts [format "clock: target %.1f ps (%s)" $clock_target $clock_target_rule]
for {set pass 0} {$pass < $trim_passes} {incr pass} {
  set changes 0
  if {$trim_gates} {
    incr changes [trim_clusters gates $clock_target $cluster_tolerance $delay_buffer $delay_step]
  }
  incr changes [trim_clusters clusters $clock_target $cluster_tolerance $delay_buffer $delay_step]
  incr changes [trim_clusters srams [expr {$clock_target - $macro_clock_lead}] $cluster_tolerance \
    $delay_buffer $delay_step]
  report_clock_groups
  if {!$changes} break
}

# Stitch the chains again in clock order
restitch_chains_by_clock $scan_chain_count $report_dir/scan_chains.txt

# Legalize the tree's buffers
detailed_placement
estimate_parasitics -placement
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
