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

# The flops whose D a net reaches, directly or through buffers and delay cells, with those cells
proc port_register_path {net depth} {
  set flops {}
  set cells {}
  if {$depth > 8} {
    return [list $flops $cells]
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "D"} {
      lappend flops $inst
    } elseif {[regexp {^(BUF|HB)} $master]} {
      set output [[$inst findITerm Y] getNet]
      if {$output eq "NULL"} continue
      lassign [port_register_path $output [expr {$depth + 1}]] more_flops more_cells
      lappend flops {*}$more_flops
      lappend cells $inst {*}$more_cells
    }
  }
  return [list $flops $cells]
}

# Move the first register of each input port that matches the patterns, with the buffers between,
# to within reach of its pin, where it is further. The cells are put at the pin's edge of the core
# and legalized afterwards. Returns the moved instances, and lists in ::released_clock_nets the
# clock nets that registers left.
proc pull_port_registers {patterns reach} {
  set ::released_clock_nets {}
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set reach_dbu [expr {round($reach * $dbu)}]
  set moved {}
  set ports 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT"} continue
    set match 0
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        set match 1
      }
    }
    if {!$match || [$bterm getNet] eq "NULL"} continue
    lassign [port_register_path [$bterm getNet] 0] flops cells
    if {[llength $flops] != 1} continue
    set box [$bterm getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set target_x [expr {min(max($pin_x, [$core xMin]), [$core xMax] - 2 * $dbu)}]
    set target_y [expr {min(max($pin_y, [$core yMin]), [$core yMax] - $dbu)}]
    set flop [lindex $flops 0]
    set flop_box [$flop getBBox]
    set distance [expr {abs([$flop_box xMin] - $target_x) + abs([$flop_box yMin] - $target_y)}]
    if {$distance <= $reach_dbu} continue
    foreach inst [concat $cells [list $flop]] {
      $inst setLocation $target_x $target_y
      $inst setPlacementStatus PLACED
      lappend moved $inst
    }
    incr ports

    # Hang an ungated register on the nearest cluster of ungated flops, since its own cluster
    # buffer now lies far away
    set clock [$flop findITerm CLK]
    set driver [clock_driver [$clock getNet]]
    if {$driver ne "" && [string match clkcluster_* [$driver getName]]} {
      set nearest [nearest_cluster $target_x $target_y]
      if {$nearest ne "" && $nearest ne $driver} {
        lappend ::released_clock_nets [$clock getNet]
        $clock disconnect
        $clock connect [[$nearest findITerm Y] getNet]
      }
    }
  }
  puts "place: $ports port registers pulled to within $reach um of their pins, [llength $moved] cells moved"
  return $moved
}

proc clock_driver {net} {
  if {$net eq "NULL"} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# The cluster buffer of ungated flops nearest a point in database units
proc nearest_cluster {x y} {
  set nearest ""
  set nearest_distance 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match clkcluster_* [$inst getName]]} continue
    set box [$inst getBBox]
    set distance [expr {abs([$box xMin] - $x) + abs([$box yMin] - $y)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $inst
      set nearest_distance $distance
    }
  }
  return $nearest
}
