# Top-level detailed routing and fill

source flow/common/session.tcl
source flow/common/checks.tcl
source flow/common/reports.tcl
source flow/top/session.tcl

read_views {slow fast}
read_partition_views {slow fast} 0
read_db $build_dir/grouted.odb
set ::clock_tree_built 1
read_constraints $::env(TOP_SDC_FUNC)
set_propagated_clock [all_clocks]
set_flow_rc
set_flow_dont_use

# Stop while global routing leaves overflow
# Detailed routing over an overflowing M6 does not converge in useful time. TOP_ALLOW_OVERFLOW=1
# lets it start anyway, for a database that is known to stay dirty.
set overflow_report $report_dir/route_congestion.rpt
if {[file exists $report_dir/route_congestion_repair.rpt]} {
  set overflow_report $report_dir/route_congestion_repair.rpt
}
set overflow 0
if {[file exists $overflow_report]} {
  set channel [open $overflow_report]
  set overflow [regexp -all -line {^violation type:} [read $channel]]
  close $channel
}
puts "droute: $overflow congested edges left by global routing ([file tail $overflow_report])"
if {$overflow > 0 && !([info exists ::env(TOP_ALLOW_OVERFLOW)] && $::env(TOP_ALLOW_OVERFLOW))} {
  error "droute: global routing left overflow, so detailed routing was not started"
}

# The kit's technology LEF has no antenna rules and the library no diode, so repair_antennas has
# nothing to do. check_antennas runs after detailed routing and its count is reported.

# Route in detail
set start [clock seconds]
set_routing_layers -signal M2-M7 -clock M2-M7
detailed_route -output_drc $report_dir/route_drc.rpt -droute_end_iter $::env(TOP_DROUTE_ITERATIONS) -verbose 1
puts "droute: detailed route took [expr {[clock seconds] - $start}] s"

# Keep the routes before anything else can stop the stage
write_db $build_dir/routed_unfilled.odb
set drc_count 0
if {[file exists $report_dir/route_drc.rpt]} {
  set channel [open $report_dir/route_drc.rpt]
  set drc_count [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
}
set antenna_count [check_antennas -report_file $report_dir/route_antennas.txt]

# Fill the rows
set fillers {}
foreach vt $all_flavors {
  foreach size {FILLER FILLERxp5} {
    lappend fillers ${size}_ASAP7_75t_[dict get $flavor_suffix $vt]
  }
}
filler_placement $fillers
global_connect
check_placement -verbose

set channel [open $report_dir/route.txt w]
puts $channel "drc_markers $drc_count"
puts $channel "antenna_violations $antenna_count"
close $channel
puts "droute: $drc_count DRC markers, $antenna_count antenna violations"

write_db $build_dir/routed.odb
puts "droute: wrote $build_dir/routed.odb"
