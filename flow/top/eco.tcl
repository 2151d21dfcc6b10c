# Top-level timing ECO on the routed database

source flow/common/session.tcl
source flow/common/checks.tcl
source flow/common/reports.tcl
source flow/top/session.tcl

read_views {slow fast}
read_partition_views {slow fast} 0
read_db $build_dir/final.odb
set ::clock_tree_built 1
read_constraints $::env(TOP_SDC_FUNC)
set_propagated_clock [all_clocks]
set_flow_rc
set_flow_dont_use
set_routing_layers -signal M2-M7 -clock M2-M7
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set eco_dir $build_dir/eco
file mkdir $eco_dir

# Time the routed wires on the finish's parasitics
# An extraction in this session would drop the router's patches from every net that the ECO does not
# route again, and the database is written from this session.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/final.spef
}
report_top_slack eco_before

# Hold every placed cell, so that only new and resized cells move
set held {}
set master_of {}
foreach inst [$block getInsts] {
  dict set master_of [$inst getName] [[$inst getMaster] getName]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}

# Repair what is left of setup and hold on the extracted wires
remove_fillers
open_partition_masters {slow fast}
global_route -start_incremental
set before [llength [$block getInsts]]
unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
repair_timing -setup -repair_tns 100 -skip_last_gasp
set_dont_use [get_lib_cells *_ASAP7_75t_SL]
foreach port {scan_en test_mode} {
  unset_case_analysis [get_ports $port]
  set_input_delay {*}[at_mean_arrival core_clk] 0 [get_ports $port]
}
repair_timing -hold -hold_margin 5 -max_buffer_percent 2
foreach port {scan_en test_mode} {
  set_case_analysis 0 [get_ports $port]
}
set added [expr {[llength [$block getInsts]] - $before}]
puts "eco: $added cells added"

# Legalize the new cells in their channels and release the others
global_connect
move_into_channels
detailed_placement -max_displacement [list 20 [expr {int(ceil([[$block getDieArea] dy] / double($dbu)))}]]
foreach inst $held {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}

# Take the wires off every net of a new or resized cell, so that it is routed again to the new pins
set rerouted {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $master_of $name] && [dict get $master_of $name] eq [[$inst getMaster] getName]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [dict exists $rerouted [$net getName]]} continue
    dict set rerouted [$net getName] 1
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}
puts "eco: [dict size $rerouted] nets to route again"

# Route the changed nets again
global_route -end_incremental
restore_partition_masters
detailed_route -output_drc $report_dir/eco_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
set drc_count 0
if {[file exists $report_dir/eco_drc.rpt]} {
  set channel [open $report_dir/eco_drc.rpt]
  set drc_count [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
}
set fillers {}
foreach vt $all_flavors {
  foreach size {FILLER FILLERxp5} {
    lappend fillers ${size}_ASAP7_75t_[dict get $flavor_suffix $vt]
  }
}
filler_placement $fillers
global_connect
check_placement -verbose
puts "eco: $drc_count DRC markers after rerouting"

# Write the database, netlist and DEF before extraction, which drops the router's patches
write_db $eco_dir/final.odb
write_verilog $eco_dir/final.v
write_def $eco_dir/final.def

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
report_top_slack eco
puts "eco: wrote $eco_dir/final.odb"
