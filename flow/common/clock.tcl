# Clock tree procedures

# Take the SRAM clock pins off their nets, so that the tree builder leaves them out of its macro
# tree. Returns {instance pin net} for each pin taken off.
proc detach_macro_clocks {master pins} {
  set detached {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master} continue
    foreach pin $pins {
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL"} {
        error "[$inst getName] has no pin $pin"
      }
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      lappend detached [list $inst $pin $net]
      $iterm disconnect
    }
  }
  puts "clock: [llength $detached] SRAM clock pins taken off the tree"
  return $detached
}

# Clock nets driven by buffers and inverters of the tree below a root net, up to the first clock
# gate or register. Returns {net driver_iterm} pairs, the root net with an empty driver.
proc ungated_tree_nets {root} {
  set found [list [list $root ""]]
  set queue [list $root]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![regexp {^(BUF|INV|CLKBUF)} [[$inst getMaster] getName]]} continue
      foreach output [$inst getITerms] {
        if {![$output isOutputSignal]} continue
        set next [$output getNet]
        if {$next eq "NULL"} continue
        lappend found [list $next $output]
        lappend queue $next
      }
    }
  }
  return $found
}

# Clock pins of the sinks by group: flops, clock gates and SRAMs
proc clock_sink_pins {} {
  set groups [dict create flops {} clock_gates {} srams {}]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
      set group srams
    } elseif {[string match SDFH* $name] || [string match DFF* $name]} {
      set group flops
    } elseif {[string match ICG* $name]} {
      set group clock_gates
    } else {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] eq "NULL" || ![$iterm isInputSignal]} continue
      set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
      if {![get_property $pin is_clock]} continue
      dict lappend groups $group $pin
    }
  }
  return $groups
}

# Mean late arrival over the flops' clock pins
proc mean_register_arrival {} {
  set pins [dict get [clock_sink_pins] flops]
  if {![llength $pins]} {
    error "no flop has a clock pin"
  }
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# Drive each SRAM's clock pins from a buffer of its own beside them, hung on the nearest net of
# the register tree for now, so that trim_clusters can set its arrival
proc attach_macro_clocks {detached clock_port master} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set tree [ungated_tree_nets [[$block findBTerm $clock_port] getNet]]
  set by_inst {}
  foreach entry $detached {
    lassign $entry inst pin net
    dict lappend by_inst [$inst getName] $pin
  }
  set index 0
  dict for {inst_name pins} $by_inst {
    set inst [$block findInst $inst_name]
    lassign [[$inst findITerm [lindex $pins 0]] getAvgXY] found x y
    set buffer [make_clock_buffer clksram_$index $master [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    set net [[$buffer findITerm Y] getNet]
    foreach pin $pins {
      [$inst findITerm $pin] connect $net
    }
    [$buffer findITerm A] connect [nearest_tree_net $tree $x $y]
    incr index
  }
  puts "clock: $index SRAMs driven by buffers of their own"
}

# The tree builder's net whose driver is nearest a point in database units, leaving out the nets
# of clusters, SRAM buffers and delay chains
proc nearest_tree_net {tree x y} {
  set nearest ""
  set nearest_distance ""
  foreach pair $tree {
    lassign $pair net driver
    if {$driver eq ""} continue
    if {[regexp {^clk(cluster|sram|delay)_} [[$driver getInst] getName]]} continue
    lassign [$driver getAvgXY] found driver_x driver_y
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $net
      set nearest_distance $distance
    }
  }
  return $nearest
}

# Insertion delay and skew by sink group (flops, clock gates, SRAMs), late at the slow corner and
# early at the fast corner, written to a file and printed
proc report_clock_table {file} {
  set groups [clock_sink_pins]
  set channel [open $file w]
  puts $channel [format "%-12s %6s %10s %10s %10s %10s %10s" group pins slow_min slow_max slow_mean slow_skew fast_min]
  dict for {group pins} $groups {
    if {![llength $pins]} continue
    set late {}
    set early {}
    foreach pin $pins {
      lappend late [get_property $pin arrival_max_rise]
      lappend early [get_property $pin arrival_min_rise]
    }
    set late [lsort -real $late]
    set mean [expr {[tcl::mathop::+ {*}$late] / [llength $late]}]
    puts $channel [format "%-12s %6d %10.1f %10.1f %10.1f %10.1f %10.1f" $group [llength $pins] \
      [lindex $late 0] [lindex $late end] $mean [expr {[lindex $late end] - [lindex $late 0]}] \
      [tcl::mathfunc::min {*}$early]]
  }
  close $channel
  set channel [open $file]
  puts "clock table (ps, arrival at the sink pins with the SDC's derates):"
  puts [string trimright [read $channel]]
  close $channel
}

proc has_loads {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 1
    }
  }
  return [llength [$net getBTerms]]
}

proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# Take the flops that hang on the clock net itself off it, returning their clock pins. The tree
# builder would pad them into a register tree of their own, whose long first branches leave the
# far flops behind the gated ones.
proc detach_ungated_flops {clock_port} {
  set root [[[ord::get_db_block] findBTerm $clock_port] getNet]
  set detached {}
  foreach iterm [$root getITerms] {
    if {[string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      lappend detached $iterm
    }
  }
  foreach iterm $detached {
    $iterm disconnect
  }
  puts "clock: [llength $detached] ungated flops taken off the tree"
  return $detached
}

# Split clock pins into groups of at most size pins and at most extent database units on a side,
# by halving along the longer side at the median
proc split_by_location {pins size extent} {
  set xs {}
  set ys {}
  set points {}
  foreach iterm $pins {
    lassign [$iterm getAvgXY] found x y
    lappend points [list $iterm $x $y]
    lappend xs $x
    lappend ys $y
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $pins] <= $size && max($width, $height) <= $extent} {
    return [list $pins]
  }
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted {}
  foreach point [lsort -integer -index $axis $points] {
    lappend sorted [lindex $point 0]
  }
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_by_location [lrange $sorted 0 [expr {$half - 1}]] $size $extent] \
    [split_by_location [lrange $sorted $half end] $size $extent]]
}

# Split each leaf net of the built tree that spans more than twice extent microns into groups of at
# most extent microns, each on a copy of the leaf buffer fed from the same net. Other loads, such as
# the tree builder's dummy loads, stay on the first group's buffer.
proc split_wide_leaves {extent} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set limit [expr {2.0 * $extent * $dbu}]
  set wide {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
    set sinks {}
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || ![string match SDFH* [[[$iterm getInst] getMaster] getName]]} continue
      lassign [$iterm getAvgXY] found x y
      lappend sinks $iterm
      lappend xs $x
      lappend ys $y
    }
    if {[llength $sinks] < 2} continue
    set span [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs], \
      [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
    if {$span > $limit} {
      lappend wide [list $net $driver $sinks]
    }
  }
  set added 0
  foreach item $wide {
    lassign $item net driver sinks
    set buffer [$driver getInst]
    set master [[$buffer getMaster] getName]
    set feed [[$buffer findITerm A] getNet]
    set index 0
    foreach group [split_by_location $sinks [llength $sinks] [expr {round($extent * $dbu)}]] {
      set sum_x 0.0
      set sum_y 0.0
      foreach iterm $group {
        lassign [$iterm getAvgXY] found x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
      }
      set x [expr {$sum_x / [llength $group] / $dbu}]
      set y [expr {$sum_y / [llength $group] / $dbu}]
      if {$index == 0} {
        $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
      } else {
        set copy [make_clock_buffer [$buffer getName]_part_$index $master $x $y]
        [$copy findITerm A] connect $feed
        set copy_net [[$copy findITerm Y] getNet]
        foreach iterm $group {
          $iterm connect $copy_net
        }
        incr added
      }
      incr index
    }
  }
  puts "clock: [llength $wide] leaf nets wider than [expr {2.0 * $extent}] um split with $added more buffers"
}

# Make a buffer at a place in microns, driving a new net
proc make_clock_buffer {name master x y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  return $inst
}

# Drive the ungated flops in clusters, one buffer each at the cluster's centre, and hang each
# cluster on the nearest net of the built tree for now
proc cluster_ungated_flops {clock_port pins size extent master} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set root [[$block findBTerm $clock_port] getNet]
  set tree [ungated_tree_nets $root]
  set clusters {}
  set index 0
  foreach group [split_by_location $pins $size [expr {round($extent * $dbu)}]] {
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $group {
      lassign [$iterm getAvgXY] found x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set x [expr {$sum_x / [llength $group] / $dbu}]
    set y [expr {$sum_y / [llength $group] / $dbu}]
    set buffer [make_clock_buffer clkcluster_$index $master $x $y]
    set net [[$buffer findITerm Y] getNet]
    foreach iterm $group {
      $iterm connect $net
    }

    # Hang it on the nearest tree net for now
    [$buffer findITerm A] connect [nearest_tree_net $tree [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]]
    lappend clusters $buffer
    incr index
  }
  puts "clock: [llength $pins] ungated flops in [llength $clusters] clusters of at most $size within $extent um"
  return $clusters
}

# Flop clock pins below a net, through buffers and inverters
proc subtree_flop_pins {net} {
  set pins {}
  set queue [list $net]
  while {[llength $queue]} {
    set current [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master]} {
        lappend pins [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
      } elseif {[regexp {^(BUF|INV)} $master]} {
        set next [[$inst findITerm Y] getNet]
        if {$next ne "NULL"} {
          lappend queue $next
        }
      }
    }
  }
  return $pins
}

# Clock groups: each clock gate and each cluster buffer with the flops below it
proc clock_groups {} {
  set groups {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set input [$inst findITerm CLK]
      set output [$inst findITerm GCLK]
    } elseif {[regexp {^clk(cluster|sram)_\d+$} [$inst getName]]} {
      set input [$inst findITerm A]
      set output [$inst findITerm Y]
    } else {
      continue
    }
    if {[$output getNet] eq "NULL"} continue
    set pins [subtree_flop_pins [$output getNet]]
    if {[string match clksram_* [$inst getName]]} {
      set pins {}
      foreach iterm [[$output getNet] getITerms] {
        if {[$iterm isInputSignal]} {
          lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        }
      }
    }
    if {[llength $pins]} {
      lappend groups [list $inst $input [$output getNet] $pins]
    }
  }
  return $groups
}

# Delay each group of a kind (clusters, srams or gates) that lands early against the target by a chain of buffers in front
# of it, and shorten the chain of one that lands late. The chains are local with one load each,
# so their delay is steady. Returns the number of buffers added and taken out.
proc trim_clusters {kind target tolerance delay_master delay_step} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set added 0
  set removed 0
  set released {}
  foreach group [clock_groups] {
    lassign $group inst input output pins
    switch $kind {
      clusters { set keep [string match clkcluster_* [$inst getName]] }
      srams { set keep [string match clksram_* [$inst getName]] }
      gates { set keep [string match ICG* [[$inst getMaster] getName]] }
    }
    if {!$keep} continue
    set miss [expr {[mean_arrival $pins] - $target}]
    if {abs($miss) <= $tolerance} continue
    set steps [expr {max(1, round(abs($miss) / $delay_step))}]
    set net [$input getNet]
    if {$miss < 0} {
      lassign [$input getAvgXY] found pin_x pin_y
      $input disconnect
      set feed $net
      for {set stage 0} {$stage < $steps} {incr stage} {
        set delay [make_clock_buffer clkdelay_[incr ::clock_delay_count] $delay_master \
          [expr {$pin_x / double($dbu)}] [expr {$pin_y / double($dbu)}]]
        [$delay findITerm A] connect $feed
        set feed [[$delay findITerm Y] getNet]
        incr added
      }
      $input connect $feed
      continue
    }
    for {set stage 0} {$stage < $steps} {incr stage} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "" || ![string match clkdelay_* [$driver getName]] || [llength [$net getITerms]] > 2} break
      set earlier [[$driver findITerm A] getNet]
      $input disconnect
      $input connect $earlier
      lappend released $net
      set net $earlier
      incr removed
    }
  }
  foreach net $released {
    if {![has_loads $net]} {
      sweep_unloaded $net
    }
  }
  estimate_parasitics -placement
  puts "clock: $kind trimmed, $added delay buffers added and $removed taken out"
  return [expr {$added + $removed}]
}

# Latest mean arrival of the flops below one clock gate
proc latest_gate_arrival {} {
  set latest 0.0
  foreach group [clock_groups] {
    lassign $group inst input output pins
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set latest [expr {max($latest, [mean_arrival $pins])}]
  }
  return $latest
}

# Spread of the clock groups' mean arrivals, printed
proc report_clock_groups {} {
  set means {}
  foreach group [clock_groups] {
    lappend means [mean_arrival [lindex $group 3]]
  }
  set means [lsort -real $means]
  puts [format "clock: %d groups, mean arrivals from %.1f to %.1f ps" [llength $means] [lindex $means 0] [lindex $means end]]
}

# The scan flop whose SI a net reaches, directly or through buffers that placement put on the
# chain, with those buffers
proc next_scan_flop {net} {
  set queue [list [list $net {}]]
  while {[llength $queue]} {
    lassign [lindex $queue 0] current path
    set queue [lrange $queue 1 end]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        return [list $inst $path]
      }
      if {[string match BUF* [[$inst getMaster] getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend queue [list $output [concat $path [list $inst]]]
        }
      }
    }
  }
  return {}
}

# Flops of scan chain i in order, traced from scan_in[i], and the buffers met on the way
proc traced_chain {index} {
  set block [ord::get_db_block]
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set order {}
  set buffers {}
  while {1} {
    set next [next_scan_flop $net]
    if {![llength $next]} break
    lassign $next inst path
    lappend order $inst
    lappend buffers {*}$path
    set net [[$inst findITerm QN] getNet]
  }
  return [list $order $buffers]
}

# Stitch every chain again with the same flops and ends, grouped by clock leaf net, the latest
# leaf first. Neighbours on one leaf share their whole clock path, and a step from a later leaf to
# an earlier one gains hold, so most shift paths need no hold buffer. Rewrites the chain file.
proc restitch_chains_by_clock {count report} {
  set block [ord::get_db_block]
  set channel [open $report w]
  set total 0
  set scan_flops 0
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      incr scan_flops
    }
  }
  for {set chain 0} {$chain < $count} {incr chain} {
    lassign [traced_chain $chain] flops buffers
    set leaves {}
    foreach inst $flops {
      dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $inst
    }
    set ranked {}
    dict for {leaf members} $leaves {
      set pins {}
      foreach inst $members {
        lappend pins [get_pins "[$inst getName]/CLK"]
      }
      lappend ranked [list [mean_arrival $pins] $members]
    }
    set order {}
    foreach entry [lsort -real -decreasing -index 0 $ranked] {
      lappend order {*}[lindex $entry 1]
    }

    set previous [scan_in_net $block "scan_in\[$chain\]"]
    foreach inst $order {
      set si [$inst findITerm SI]
      $si disconnect
      $si connect $previous
      set previous [[$inst findITerm QN] getNet]
    }
    connect_scan_out $block "scan_out\[$chain\]" $previous

    # Remove the chain's old buffers, which drive nothing now
    set removed 0
    foreach buffer $buffers {
      set output [[$buffer findITerm Y] getNet]
      if {$output ne "NULL" && ![has_loads $output]} {
        sweep_unloaded $output
        incr removed
      }
    }

    if {!$chain} {
      puts $channel "# $count chains, each grouped by clock leaf with the latest leaf first, [llength $flops] flops in chain 0; every stage inverts"
    }
    puts $channel "chain $chain scan_in\[$chain\] scan_out\[$chain\] [llength $order]"
    foreach inst $order {
      puts $channel [$inst getName]
    }
    incr total [llength $order]
    puts "scan: chain $chain stitched again over [dict size $leaves] clock leaves, $removed buffers taken out"
  }
  close $channel
  if {$total != $scan_flops} {
    error "the chains hold $total of $scan_flops scan flops"
  }
  puts "scan: $total flops in $count chains"
}

# The net that a chain starts on: the scan_in port's own net, or the output of the port buffer
# that buffer_ports put there, which stays in the chain
proc scan_in_net {block name} {
  set net [[$block findBTerm $name] getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    if {[string match input* [$inst getName]] && [string match BUF* [[$inst getMaster] getName]]} {
      return [[$inst findITerm Y] getNet]
    }
  }
  return $net
}

# End a chain on a scan_out port. Where buffer_ports put a buffer on the port, its input moves to
# the chain's last net and the port stays on the buffer's output. Moving the port itself left the
# buffer's output under the port's name, which the netlist writer joined to the last flop's
# functional net as a second driver. Returns the nets whose connections changed.
proc connect_scan_out {block name net} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "port $name is missing from the netlist"
  }
  set buffer ""
  foreach candidate [list [$bterm getNet] [$block findNet $name]] {
    if {$candidate eq "NULL"} continue
    foreach iterm [$candidate getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] && [string match output* [$inst getName]] \
        && [string match BUF* [[$inst getMaster] getName]]} {
        set buffer $inst
      }
    }
  }
  set changed {}
  if {$buffer eq ""} {
    if {[$bterm getNet] ne $net} {
      lappend changed [$bterm getNet] $net
      $bterm disconnect
      $bterm connect $net
    }
    return $changed
  }
  set output [[$buffer findITerm Y] getNet]
  if {[$bterm getNet] ne $output} {
    lappend changed [$bterm getNet] $output
    $bterm disconnect
    $bterm connect $output
  }
  set input [$buffer findITerm A]
  if {[$input getNet] ne $net} {
    lappend changed [$input getNet] $net
    $input disconnect
    $input connect $net
  }
  return $changed
}

# Put every scan_out port back behind its port buffer, for a database whose chains were stitched
# again by moving the ports. Returns the nets whose connections changed.
proc repair_scan_out_ports {count} {
  set block [ord::get_db_block]
  set changed {}
  set repaired 0
  for {set chain 0} {$chain < $count} {incr chain} {
    set name "scan_out\[$chain\]"
    set bterm [$block findBTerm $name]
    set last [$bterm getNet]
    set named [$block findNet $name]
    if {$named ne "NULL" && $named ne $last} {
      lappend changed {*}[connect_scan_out $block $name $last]
      incr repaired
    }
  }
  puts "scan: $repaired scan_out ports put back behind their port buffers"
  return $changed
}
