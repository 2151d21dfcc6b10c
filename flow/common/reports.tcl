# Stage reports

# Area of standard cells (taps and fill aside), taps, macros, and the core, in square microns
proc area_summary {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cells 0.0
  set taps 0.0
  set macros 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
    } elseif {[string match TAPCELL* [$master getName]] || [string match FILL* [$master getName]] || [string match DECAP* [$master getName]]} {
      set taps [expr {$taps + $area}]
    } else {
      set cells [expr {$cells + $area}]
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  return [dict create cells $cells taps $taps macros $macros core $core_area \
    utilization [expr {100.0 * ($cells + $macros) / $core_area}]]
}

# Cell counts by kind and by threshold flavor
proc cell_counts {} {
  set counts [dict create total 0 scan_flops 0 other_flops 0 clock_gates 0 buffers 0 inverters 0 \
    taps 0 macros 0 logic 0 LVT 0 RVT 0 SLVT 0]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
      dict incr counts macros
      continue
    }
    if {[string match TAPCELL* $name] || [string match FILL* $name] || [string match DECAP* $name]} {
      dict incr counts taps
      continue
    }
    dict incr counts total
    switch -glob $name {
      SDFH* { dict incr counts scan_flops }
      DFF* { dict incr counts other_flops }
      ICG* { dict incr counts clock_gates }
      BUF* - HB* { dict incr counts buffers }
      INV* { dict incr counts inverters }
      default { dict incr counts logic }
    }
    switch -glob $name {
      *_ASAP7_75t_L { dict incr counts LVT }
      *_ASAP7_75t_R { dict incr counts RVT }
      *_ASAP7_75t_SL { dict incr counts SLVT }
    }
  }
  return $counts
}

# Write the stage's figures, and print them
proc report_stage {stage} {
  global report_dir level
  set areas [area_summary]
  set counts [cell_counts]
  set channel [open $report_dir/$stage.txt w]
  puts $channel "level $level"
  puts $channel "stage $stage"
  if {[llength [sta::all_clocks]]} {
    puts $channel [format "wns_ps %.1f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
    puts $channel [format "tns_ps %.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
  }
  dict for {key value} $areas {
    set unit [expr {$key eq "utilization" ? "pct" : "um2"}]
    puts $channel [format "%s_%s %.1f" $key $unit $value]
  }
  dict for {key value} $counts {
    puts $channel "cells_$key $value"
  }
  set total [dict get $counts total]
  if {$total} {
    puts $channel [format "slvt_pct %.1f" [expr {100.0 * [dict get $counts SLVT] / $total}]]
  }
  close $channel
  set channel [open $report_dir/$stage.txt]
  puts "report $stage:"
  foreach line [split [string trim [read $channel]] "\n"] {
    puts "  $line"
  }
  close $channel
}
