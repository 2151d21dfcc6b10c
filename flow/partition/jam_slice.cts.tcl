# Slice clock tree and post-tree repair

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

# Buffer every port but the clock, scan_en included, so that no port meets logic directly
buffer_ports -inputs -outputs
buffer_held_inputs $held_input_ports $port_buffer_cell

# Take the SRAM clock pins and the ungated flops off the clock net
set sram_clocks [detach_macro_clocks $macro_master $macro_clock_pins]
set ungated_flops [detach_ungated_flops clk]

# Build the tree from clk to the clock gates and below them
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets
set_propagated_clock [all_clocks]

# Share out the flops of wide leaf nets among their gate's other leaves
# Copies of the leaf buffer fed from the leaves' parent net (run S4) stretched that net over 117 um,
# and on routed wires its leaves came 60 to 90 ps later than estimated.
rehome_wide_leaves $cluster_extent $leaf_reach

# Drive the ungated flops in small clusters, and each SRAM, from buffers of their own
attach_macro_clocks $sram_clocks clk $sram_buffer
set clusters [cluster_ungated_flops clk $ungated_flops $cluster_size $cluster_extent $cluster_buffer]
estimate_parasitics -placement

# Delay every group to the flops' mean, the SRAMs and the port registers' groups a little ahead
set clock_target [mean_register_arrival]
set leads [port_group_leads $port_clock_patterns $port_clock_lead]
puts [format "clock: target %.1f ps" $clock_target]
for {set pass 0} {$pass < $trim_passes} {incr pass} {
  set plan [plan_clock_trim [trim_groups] $clock_target $leads $macro_clock_lead $cluster_tolerance $delay_step]
  if {![llength $plan]} break
  apply_clock_trim $plan $delay_buffer $clock_raise_reach
  estimate_parasitics -placement
  report_clock_groups
}

# Stitch the chains again in clock order
restitch_chains_by_clock $scan_chain_count $report_dir/scan_chains.txt

# Legalize the tree's buffers
detailed_placement
estimate_parasitics -placement
report_flop_spread tree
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

# Repair hold at both corners, the shift paths too, where the level asks for it here
# The slice leaves hold to the global routes, after the clock's last trim (tree_hold_repair).
if {$tree_hold_repair} {
  repair_hold_with_shift $hold_margin $hold_buffer_percent $tree_delay_cells
} else {
  puts "clock: hold left to the repair on the global routes"
}

# Legalize the repairs
global_connect
set_placement_padding -masters $hold_cell_masters -left $hold_cell_padding -right $hold_cell_padding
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
