# Match clock tree

# Clock domains below the clock net: one for each clock gate and one for the ungated flops. Returns
# {head net flop_iterms} for each, the ungated domain with an empty head. Stops on a sink that is
# not a flop, a clock gate or an SRAM, since the tree below would not reach it.
proc match_clock_domains {root} {
  set domains {}
  set ungated {}
  foreach iterm [$root getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      lappend ungated $iterm
    } elseif {[string match ICG* $master]} {
      set gated_net [[$inst findITerm GCLK] getNet]
      set flops {}
      foreach load [$gated_net getITerms] {
        if {![$load isInputSignal]} continue
        set load_master [[[$load getInst] getMaster] getName]
        if {![string match SDFH* $load_master]} {
          error "clock gate [$inst getName] drives $load_master"
        }
        lappend flops $load
      }
      lappend domains [list $inst $gated_net $flops]
    } elseif {![[$inst getMaster] isBlock]} {
      error "clock net drives $master [$inst getName]"
    }
  }
  return [concat [list [list "" $root $ungated]] $domains]
}

# Place a new clock buffer on a net, driving a new net
proc match_clock_buffer {name master input x y} {
  set buffer [make_clock_buffer $name $master $x $y]
  [$buffer findITerm A] connect $input
  return $buffer
}

# Centre of a list of iterms, in microns
proc match_centre {iterms} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set count [llength $iterms]
  return [list [expr {$sum_x / $count / $dbu}] [expr {$sum_y / $count / $dbu}]]
}

# Build the tree by hand, every domain alike: a root buffer at the centre of the core drives the
# domain heads there (the clock gates, moved to the centre, and one buffer for the ungated flops),
# each head a driver, each driver one branch buffer at the middle of each column of the core that
# holds its flops, each branch buffer the tiles of its column, each tile buffer up to tile_size
# of the domain's clusters within tile_extent microns, and each cluster buffer up to cluster_size
# flops within cluster_extent microns.
# Every flop then sits six cells below the root buffer.
proc build_match_tree {clock_port} {
  global branch_columns tile_size tile_extent cluster_size cluster_extent
  global root_master head_master driver_master branch_master tile_master cluster_master
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set core_x [expr {[$core xMin] / double($dbu)}]
  set core_y [expr {[$core yMin] / double($dbu)}]
  set core_width [expr {[$core dx] / double($dbu)}]
  set core_height [expr {[$core dy] / double($dbu)}]
  set centre_x [expr {$core_x + $core_width / 2}]
  set centre_y [expr {$core_y + $core_height / 2}]
  set branch_width [expr {$core_width / $branch_columns}]

  # Take every flop off its clock net
  set root [[$block findBTerm $clock_port] getNet]
  set domains [match_clock_domains $root]
  foreach domain $domains {
    foreach iterm [lindex $domain 2] {
      $iterm disconnect
    }
  }

  # Root buffer at the centre, on the clock net
  set root_buffer [match_clock_buffer clkroot $root_master $root $centre_x $centre_y]
  set root_net [[$root_buffer findITerm Y] getNet]

  set counts [dict create cluster 0 tile 0 branch 0]
  set domain_index 0
  set summary {}
  foreach domain $domains {
    lassign $domain head head_net flops

    # Move the clock gate to the centre, or give the ungated flops a head buffer there
    if {$head eq ""} {
      set head_buffer [match_clock_buffer clkhead_$domain_index $head_master $root_net $centre_x $centre_y]
      set head_net [[$head_buffer findITerm Y] getNet]
      set head_name ungated
    } else {
      set clock_pin [$head findITerm CLK]
      $clock_pin disconnect
      $clock_pin connect $root_net
      $head setLocation [expr {round($centre_x * $dbu)}] [expr {round($centre_y * $dbu)}]
      $head setPlacementStatus PLACED
      set head_name [$head getName]
    }
    set driver [match_clock_buffer clkdomain_$domain_index $driver_master $head_net $centre_x $centre_y]
    set domain_net [[$driver findITerm Y] getNet]

    # Clusters of flops, each on a buffer at its centre
    set by_column {}
    set groups [split_by_location $flops $cluster_size [expr {round($cluster_extent * $dbu)}]]
    foreach group $groups {
      lassign [match_centre $group] x y
      set buffer [make_clock_buffer clkcluster_[dict get $counts cluster] $cluster_master $x $y]
      set net [[$buffer findITerm Y] getNet]
      foreach iterm $group {
        $iterm connect $net
      }
      set column [expr {min($branch_columns - 1, max(0, int(($x - $core_x) / $branch_width)))}]
      dict lappend by_column $column [$buffer findITerm A]
      dict incr counts cluster
    }

    # Tiles of clusters within each column, each on a buffer at its centre
    set by_branch {}
    set tiles 0
    dict for {column inputs} $by_column {
      foreach tile [split_by_location $inputs $tile_size [expr {round($tile_extent * $dbu)}]] {
        lassign [match_centre $tile] x y
        set tile_buffer [make_clock_buffer clktile_[dict get $counts tile] $tile_master $x $y]
        set tile_net [[$tile_buffer findITerm Y] getNet]
        foreach input $tile {
          $input connect $tile_net
        }
        dict lappend by_branch $column [$tile_buffer findITerm A]
        dict incr counts tile
        incr tiles
      }
    }

    # One buffer for each column, at its middle
    dict for {column inputs} $by_branch {
      set x [expr {$core_x + ($column + 0.5) * $branch_width}]
      set branch [match_clock_buffer clkbranch_[dict get $counts branch] $branch_master $domain_net $x $centre_y]
      set branch_net [[$branch findITerm Y] getNet]
      foreach input $inputs {
        $input connect $branch_net
      }
      dict incr counts branch
    }

    lappend summary [format "%s: %d flops, %d clusters, %d tiles, %d branches" $head_name \
      [llength $flops] [llength $groups] $tiles [dict size $by_branch]]
    if {$head eq ""} {
      set ungated_net $domain_net
    }
    incr domain_index
  }
  foreach line $summary {
    puts "clock: $line"
  }
  puts "clock: $domain_index domains, [dict get $counts branch] branch, [dict get $counts tile] tile and [dict get $counts cluster] cluster buffers"
  return $ungated_net
}

# Drive each SRAM's clock pins from a buffer of its own beside them, on the ungated domain's driver
# net, so that the SRAMs start early and trim_clusters can delay them to their lead
proc attach_match_sram_clocks {detached net master} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set by_inst {}
  foreach entry $detached {
    lassign $entry inst pin old_net
    dict lappend by_inst [$inst getName] $pin
  }
  set index 0
  dict for {inst_name pins} $by_inst {
    set inst [$block findInst $inst_name]
    lassign [[$inst findITerm [lindex $pins 0]] getAvgXY] found x y
    set buffer [match_clock_buffer clksram_$index $master $net [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    set sram_net [[$buffer findITerm Y] getNet]
    foreach pin $pins {
      [$inst findITerm $pin] connect $sram_net
    }
    incr index
  }
  puts "clock: $index SRAMs driven by buffers of their own"
}

# Mean late arrival of each cluster's flops, sorted, and their spread, printed
proc report_cluster_arrivals {label} {
  set means {}
  foreach group [clock_groups] {
    lassign $group inst input output pins
    if {![string match clkcluster_* [$inst getName]]} continue
    lappend means [mean_arrival $pins]
  }
  set means [lsort -real $means]
  set count [llength $means]
  set quartiles {}
  foreach fraction {0.0 0.1 0.25 0.5 0.75 0.9 1.0} {
    lappend quartiles [format "%.1f" [lindex $means [expr {min($count - 1, int($fraction * $count))}]]]
  }
  puts "clock: $label, $count cluster means at 0, 10, 25, 50, 75, 90 and 100%: $quartiles"
  return $means
}

# Mean late arrival of the flops below each domain head, printed
proc report_domain_arrivals {} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match clkdomain_* $name]} continue
    set pins [subtree_flop_pins [[$inst findITerm Y] getNet]]
    set late {}
    foreach pin $pins {
      lappend late [get_property $pin arrival_max_rise]
    }
    set late [lsort -real $late]
    puts [format "clock: %-14s %5d flops, %6.1f to %6.1f ps, mean %6.1f" $name [llength $late] \
      [lindex $late 0] [lindex $late end] [expr {[tcl::mathop::+ {*}$late] / [llength $late]}]]
  }
}

# Cluster mean arrival at a fraction of the sorted list, the target that early clusters are delayed to
proc cluster_arrival_target {fraction} {
  set means {}
  foreach group [clock_groups] {
    lassign $group inst input output pins
    if {[string match clkcluster_* [$inst getName]]} {
      lappend means [mean_arrival $pins]
    }
  }
  set means [lsort -real $means]
  return [lindex $means [expr {min([llength $means] - 1, int($fraction * [llength $means]))}]]
}

# Centre of an instance in microns
proc match_inst_centre {inst} {
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Order instances from a start point, each time taking the nearest one left
proc match_nearest_order {insts x y} {
  set left {}
  foreach inst $insts {
    lappend left [concat [list $inst] [match_inst_centre $inst]]
  }
  set order {}
  while {[llength $left]} {
    set best 0
    set best_distance 1e30
    set index 0
    foreach entry $left {
      lassign $entry inst ix iy
      set distance [expr {abs($ix - $x) + abs($iy - $y)}]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    lassign [lindex $left $best] inst x y
    lappend order $inst
    set left [lreplace $left $best $best]
  }
  return $order
}

# Stitch every chain again with the same flops and ends, cluster by cluster in place order.
# The clusters of each chain run north on the west half of its band and back south on the east
# half, and each cluster's flops follow one another nearest first. Neighbours on one cluster share
# their clock path, so only the steps between clusters can need hold buffers. Ordering the clusters
# by arrival instead, as the slice does, sent 147 mm of scan wires across the match, a tenth of its
# routing, and 300 to 470 of them across each vertical cut. Rewrites the chain file.
proc restitch_chains_by_place {count report} {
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

    # Group the chain's flops by clock leaf, and find the middle of its band
    set leaves {}
    set sum_x 0.0
    foreach inst $flops {
      dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $inst
      set sum_x [expr {$sum_x + [lindex [match_inst_centre $inst] 0]}]
    }
    set middle [expr {$sum_x / [llength $flops]}]

    # Order the clusters: north on the west half, south on the east half
    set west {}
    set east {}
    dict for {leaf members} $leaves {
      set cx 0.0
      set cy 0.0
      foreach inst $members {
        lassign [match_inst_centre $inst] x y
        set cx [expr {$cx + $x}]
        set cy [expr {$cy + $y}]
      }
      set entry [list [expr {$cx / [llength $members]}] [expr {$cy / [llength $members]}] $members]
      if {[lindex $entry 0] < $middle} {
        lappend west $entry
      } else {
        lappend east $entry
      }
    }
    set clusters [concat [lsort -real -increasing -index 1 $west] [lsort -real -decreasing -index 1 $east]]

    # Order each cluster's flops from where the chain stands
    set start [scan_in_net $block "scan_in\[$chain\]"]
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    set box [$bterm getBBox]
    set dbu [$block getDbUnitsPerMicron]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set order {}
    foreach cluster $clusters {
      set members [match_nearest_order [lindex $cluster 2] $x $y]
      lappend order {*}$members
      lassign [match_inst_centre [lindex $members end]] x y
    }

    set previous $start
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
      puts $channel "# $count chains, each stitched cluster by cluster in place order, [llength $flops] flops in chain 0; every stage inverts"
    }
    puts $channel "chain $chain scan_in\[$chain\] scan_out\[$chain\] [llength $order]"
    foreach inst $order {
      puts $channel [$inst getName]
    }
    incr total [llength $order]
    puts "scan: chain $chain stitched again over [llength $clusters] clusters, $removed buffers taken out"
  }
  close $channel
  if {$total != $scan_flops} {
    error "the chains hold $total of $scan_flops scan flops"
  }
  puts "scan: $total flops in $count chains"
}
