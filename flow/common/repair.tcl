# Timing repair and figures after the clock tree

# Time the test controls from their pins, counted from the registers' mean arrival as in shift
# mode, so that hold repair sees the shift and scan-enable paths
proc time_test_controls {clock} {
  foreach port {scan_en test_mode} {
    unset_case_analysis [get_ports $port]
    set_input_delay {*}[at_mean_arrival $clock] 0 [get_ports $port]
  }
}

# Count and area of the hold buffers that repair_timing inserted (named hold*), against cell area
proc report_hold_buffers {stage} {
  global report_dir
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set count 0
  set area 0.0
  foreach inst [$block getInsts] {
    if {![string match hold* [$inst getName]]} continue
    set master [$inst getMaster]
    incr count
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  set cells [dict get [area_summary] cells]
  set share [expr {100.0 * $area / $cells}]
  set channel [open $report_dir/${stage}_hold_buffers.txt w]
  puts $channel "hold_buffers $count"
  puts $channel [format "hold_buffer_um2 %.1f" $area]
  puts $channel [format "hold_buffer_pct %.2f" $share]
  close $channel
  puts [format "report %s: %d hold buffers, %.1f um2, %.2f%% of cell area" $stage $count $area $share]
}

# Worst setup and hold slack and setup TNS of each corner, written to a file and printed
proc report_corner_slack {stage} {
  global report_dir
  set channel [open $report_dir/${stage}_slack.txt w]
  foreach name [sta::scenes] {
    set scene [sta::find_scene $name]
    set setup [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
    set hold [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
    set tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]]
    puts $channel [format "%s setup_wns_ps %.1f setup_tns_ps %.1f hold_wns_ps %.1f" $name $setup $tns $hold]
  }
  close $channel
  set channel [open $report_dir/${stage}_slack.txt]
  puts "report $stage slack:"
  puts [string trimright [read $channel]]
  close $channel
}

# Repair hold at every loaded corner, with the delay cells allowed, which the platform's weak-cell
# list bars but which give more delay for their area than a buffer
proc repair_hold {margin buffer_percent} {
  time_test_controls core_clk
  set delay_cells [get_lib_cells HB*xp67_ASAP7_75t_L]
  unset_dont_use $delay_cells
  repair_timing -hold -hold_margin $margin -max_buffer_percent $buffer_percent
  set_dont_use $delay_cells
  hold_test_controls
}
