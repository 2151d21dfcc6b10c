# Top-level final database and reports

source flow/common/session.tcl
source flow/common/checks.tcl
source flow/common/reports.tcl
source flow/top/session.tcl
source flow/top/clock.tcl

read_views {slow fast}
read_partition_views {slow fast} 0
set source_db [expr {[info exists ::env(FINAL_SOURCE)] ? $::env(FINAL_SOURCE) : "$build_dir/routed.odb"}]
set out_dir [expr {[info exists ::env(FINAL_DIR)] ? $::env(FINAL_DIR) : $build_dir}]
read_db $source_db
set ::clock_tree_built 1
read_constraints $::env(TOP_SDC_FUNC)
set_propagated_clock [all_clocks]
puts "final: from $source_db into $out_dir"

# Write the database, netlist and DEF before extraction, which drops the router's patches
global_connect
write_db $out_dir/final.odb
write_verilog $out_dir/final.v
write_def $out_dir/final.def
puts "final: wrote final.odb, final.v and final.def"

# Check the layout
check_placement -verbose
check_macros
check_supplies

# Extract parasitics with the platform's rules
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
# The extractor stopped (ODB-0420) on ports drawn inside partition pins in P8 and P9; the floorplan
# now draws them a layer pair above. Should it stop again, the stage writes no SPEF and no timing
# reports, says so, and keeps its database for the GDS and sign-off, whose own extraction judges
# the parasitics.
file delete -force $report_dir/final_extraction_failed.txt
if {[catch {extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules} message]} {
  file delete -force $out_dir/final.spef
  set channel [open $report_dir/final_extraction_failed.txt w]
  puts $channel $message
  close $channel
  puts "final: extraction failed ($message), so no SPEF and no timing reports were written"
  exit
}
write_spef $out_dir/final.spef

# Time the written SPEF, one corner at a time
# The session's own extraction gave +179.8 ps of setup slack on run P10, where this SPEF read in a
# new session gives sign-off's -363.1 ps.
foreach corner {slow fast} {
  read_spef -corner $corner $out_dir/final.spef
}

# Report timing, the clock table and the channels on extracted wires
report_stage final
report_top_slack final
set partition_latency {}
foreach partition {u_slice0 u_slice1 u_match u_slice2 u_slice3} {
  set master [[[[ord::get_db_block] findInst $partition] getMaster] getName]
  lassign [view_clock_latency $master slow] early late
  dict set partition_latency $partition [expr {($early + $late) / 2.0}]
}
report_top_clock_table $report_dir/final_clock.txt $partition_latency
report_channels final
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $report_dir/final_setup_paths.txt
report_checks -path_delay min -corner fast -group_path_count 20 -endpoint_path_count 1 -digits 1 \
  > $report_dir/final_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/final_electrical.txt
puts "final: reports in $report_dir"
