# Top-level clock procedures

# Place a clock buffer at a point in microns, driven by a net, and return the net that it drives
proc clock_buffer {name master x y input_net} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input_net
  set output_net [odb::dbNet_create $block ${name}_clk]
  $output_net setSigType CLOCK
  [$inst findITerm Y] connect $output_net
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind eq "POWER"} {
      $iterm connect [$block findNet VDD]
    } elseif {$kind eq "GROUND"} {
      $iterm connect [$block findNet VSS]
    }
  }
  return $output_net
}

# Clock latency inside a partition at one corner, {min max} in ps, from its view's clock_tree_path
proc view_clock_latency {partition corner} {
  set channel [open [view_dir $partition]/$partition.$corner.lib]
  set text [read $channel]
  close $channel
  set latency {}
  foreach side {min max} {
    if {![regexp "timing_type : ${side}_clock_tree_path;\\s*cell_rise\\(scalar\\)\\s*.\\s*values\\(\"(\[-0-9.\]+)\"\\)" \
        $text -> value]} {
      error "the $corner view of $partition has no ${side}_clock_tree_path"
    }
    lappend latency $value
  }
  return $latency
}

# Late clock arrival at a pin at the slow corner, in ps
proc late_arrival {pin} {
  return [get_property [get_pins $pin] arrival_max_rise]
}

# Clock pins of the registers below a clock net, through buffers, inverters and clock gates
proc clock_sink_pins_below {net} {
  set pins {}
  set queue [list $net]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|ICG)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      } elseif {[regexp {^(SDFH|DFF)} $master]} {
        lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  return $pins
}

# Clock arrival at every register of the hierarchy, by branch, at the slow corner (late) and the
# fast corner (early). A partition's registers count its view's internal latency behind its pin.
proc report_top_clock_table {file partition_latency} {
  set block [ord::get_db_block]
  set rows {}
  dict for {partition latency} $partition_latency {
    set pin [get_pins $partition/clk]
    set master [[[$block findInst $partition] getMaster] getName]
    lassign [view_clock_latency $master slow] slow_early slow_late
    lassign [view_clock_latency $master fast] fast_early fast_late
    set pin_late [get_property $pin arrival_max_rise]
    lappend rows [list $partition 1 [expr {$pin_late + $slow_early}] [expr {$pin_late + $slow_late}] \
      [expr {$pin_late + $latency}] [expr {[get_property $pin arrival_min_rise] + $fast_early}] $pin_late]
  }
  set top_pins [clock_sink_pins_below [[$block findBTerm clk] getNet]]
  set late {}
  set early {}
  foreach pin $top_pins {
    lappend late [get_property [get_pins $pin] arrival_max_rise]
    lappend early [get_property [get_pins $pin] arrival_min_rise]
  }
  set late [lsort -real $late]
  lappend rows [list top [llength $late] [lindex $late 0] [lindex $late end] \
    [expr {[tcl::mathop::+ {*}$late] / [llength $late]}] [tcl::mathfunc::min {*}$early] ""]
  set channel [open $file w]
  puts $channel [format "%-10s %6s %9s %9s %9s %9s %9s" branch flops slow_min slow_max slow_mean fast_min pin]
  set lows {}
  set highs {}
  foreach row $rows {
    lassign $row name count low high mean fast pin
    lappend lows $low
    lappend highs $high
    puts $channel [format "%-10s %6d %9.1f %9.1f %9.1f %9.1f %9s" $name $count $low $high $mean $fast \
      [expr {$pin eq "" ? "" : [format %.1f $pin]}]]
  }
  set first [tcl::mathfunc::min {*}$lows]
  set last [tcl::mathfunc::max {*}$highs]
  puts $channel [format "insertion_ps %.1f" $last]
  puts $channel [format "skew_ps %.1f" [expr {$last - $first}]]
  close $channel
  set channel [open $file]
  puts "clock table (ps, late arrival at the slow corner, partitions by their views):"
  puts [string trimright [read $channel]]
  close $channel
}

# Move a cell into the group whose region holds its location, or into none
proc join_channel_group {inst} {
  set block [ord::get_db_block]
  set old [$inst getGroup]
  if {$old ne "NULL"} {
    $old removeInst $inst
  }
  set box [$inst getBBox]
  foreach group [$block getGroups] {
    set region [$group getRegion]
    if {$region eq "NULL"} continue
    foreach boundary [$region getBoundaries] {
      if {[$box xMin] >= [$boundary xMin] && [$box xMax] <= [$boundary xMax]} {
        $group addInst $inst
        return [$group getName]
      }
    }
  }
  return ""
}
