# Top-level session procedures

# Folder of a partition's views: its own hand-off views once routed, else the top's abstracts
proc view_dir {partition} {
  if {[info exists ::env(VIEWS_$partition)] && $::env(VIEWS_$partition) ne ""} {
    return $::env(VIEWS_$partition)
  }
  return $::env(TOP_VIEWS)
}

# Read each partition's timing view at each corner, and its abstract when there is no database yet
proc read_partition_views {corners read_abstracts} {
  foreach partition {jam_slice jam_match} {
    set views [view_dir $partition]
    if {$read_abstracts} {
      read_lef $views/$partition.lef
    }
    foreach corner $corners {
      read_liberty -corner $corner $views/$partition.$corner.lib
    }
    puts "views: $partition from [file normalize $views]"
  }
}

# Keep-out between the top's rows and each partition, ten sites
proc partition_halo {} {
  set block [ord::get_db_block]
  set site [[lindex [$block getRows] 0] getSite]
  return [expr {10.0 * [$site getWidth] / [$block getDbUnitsPerMicron]}]
}

# Margins and channels from west to east, each as {name west east edge_west edge_east} in microns,
# the first pair bounding its rows inside the halos and the second its partitions' edges
proc strip_gaps {halo} {
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set edges {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend edges [[$inst getBBox] xMin] [[$inst getBBox] xMax]
    }
  }
  set die_east [[$block getDieArea] xMax]
  set edges [concat 0 [lsort -integer $edges] $die_east]
  set gaps {}
  set names {scan_margin channel_0_1 channel_1_match channel_match_2 channel_2_3 trigger_margin}
  foreach name $names {west east} $edges {
    set row_west [expr {$west > 0 ? $west / $dbu + $halo : 0.0}]
    set row_east [expr {$east < $die_east ? $east / $dbu - $halo : $east / $dbu}]
    lappend gaps [list $name $row_west $row_east [expr {$west / $dbu}] [expr {$east / $dbu}]]
  }
  return $gaps
}

# Area of the rows between two x coordinates in microns, in square microns
proc row_area {west east} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set area 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] >= round($west * $dbu) && [$box xMax] <= round($east * $dbu)} {
      set area [expr {$area + double([$box dx]) * [$box dy] / $dbu / $dbu}]
    }
  }
  return $area
}

# Fence a group of cells into one gap's rows, over the die's height
proc fence {name gap cells} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign $gap gap_name west east
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [expr {round($west * $dbu)}] 0 [expr {round($east * $dbu)}] [[$block getDieArea] yMax]
  set group [odb::dbGroup_create $region $name]
  foreach inst $cells {
    $group addInst $inst
  }
  puts "fence: [llength $cells] cells into $name, $gap_name"
}

# Move every cell of no group into the nearest margin or channel, at its height, and into the group
# whose region it lands in
# Repair puts repeaters on the wires, over the partitions, where there are no rows. The legalizer
# keeps a cell of no group out of every region, even an inclusive one, so a repeater must join the
# group of its channel to stand there.
proc move_into_channels {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set spans {}
  foreach gap [strip_gaps [partition_halo]] {
    lassign $gap name west east
    lappend spans [list [expr {round($west * $dbu)}] [expr {round($east * $dbu)}]]
  }
  set moved 0
  set joined 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ne "PLACED" || [$inst getGroup] ne "NULL"} continue
    set box [$inst getBBox]
    set width [$box getDX]
    set left [$box xMin]
    set best ""
    foreach span $spans {
      lassign $span west east
      set target [expr {min(max($left, $west), $east - $width)}]
      if {$best eq "" || abs($target - $left) < abs($best - $left)} {
        set best $target
      }
    }
    if {$best != $left} {
      $inst setLocation $best [$box yMin]
      incr moved
    }
    foreach group [$block getGroups] {
      set region [$group getRegion]
      if {$region eq "NULL"} continue
      foreach boundary [$region getBoundaries] {
        if {$best >= [$boundary xMin] && $best + $width <= [$boundary xMax]} {
          $group addInst $inst
          incr joined
          break
        }
      }
      if {[$inst getGroup] ne "NULL"} break
    }
  }
  puts "place: $moved cells moved into the channels, $joined joined the group there"
}

# Setup and hold slack of each corner, written to a file and printed
proc report_top_slack {stage} {
  global report_dir
  set channel [open $report_dir/${stage}_timing.txt w]
  foreach corner {slow fast} {
    set line [format "%-5s setup WNS %7.1f ps  TNS %9.1f ps  hold WNS %7.1f ps  TNS %9.1f ps" $corner \
      [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
      [sta::worst_slack -corner $corner -min] [sta::total_negative_slack -corner $corner -min]]
    puts "$stage: $line"
    puts $channel $line
  }
  close $channel
}

# Utilization of each margin and channel, taps left out, written to a file and printed
proc report_channels {stage} {
  global report_dir
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set regions {}
  foreach gap [strip_gaps [partition_halo]] {
    lassign $gap name row_west row_east west east
    lappend regions $name
    set span($name) [list [expr {round($west * $dbu)}] [expr {round($east * $dbu)}]]
    set row_area($name) 0.0
    set cell_area($name) 0.0
    set cells($name) 0
  }
  foreach row [$block getRows] {
    set box [$row getBBox]
    foreach name $regions {
      lassign $span($name) west east
      if {[$box xMin] >= $west && [$box xMax] <= $east} {
        set row_area($name) [expr {$row_area($name) + double([$box dx]) * [$box dy]}]
      }
    }
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
    set box [$inst getBBox]
    set centre [expr {([$box xMin] + [$box xMax]) / 2}]
    foreach name $regions {
      lassign $span($name) west east
      if {$centre >= $west && $centre < $east} {
        set cell_area($name) [expr {$cell_area($name) + double([$master getWidth]) * [$master getHeight]}]
        incr cells($name)
      }
    }
  }
  set table [open $report_dir/${stage}_channels.txt w]
  set header [format "%-16s %8s %7s %10s %10s %6s" region width cells cell_um2 row_um2 util]
  puts "$stage: $header"
  puts $table $header
  foreach name $regions {
    lassign $span($name) west east
    set line [format "%-16s %8.3f %7d %10.1f %10.1f %5.1f%%" $name [expr {($east - $west) / double($dbu)}] \
      $cells($name) [expr {$cell_area($name) / $dbu / $dbu}] [expr {$row_area($name) / $dbu / $dbu}] \
      [expr {$row_area($name) > 0 ? 100.0 * $cell_area($name) / $row_area($name) : 0}]]
    puts "$stage: $line"
    puts $table $line
  }
  close $table
}

# Name of the margin or channel that holds an x coordinate in microns, or "" over a partition
proc gap_at {x} {
  foreach gap [strip_gaps [partition_halo]] {
    lassign $gap name row_west row_east west east
    if {$x >= $west && $x <= $east} {
      return $name
    }
  }
  return ""
}

# Root of a cell's register cone, with path halving
proc cone_root {name} {
  while {$::cone_parent($name) ne $name} {
    set ::cone_parent($name) $::cone_parent($::cone_parent($name))
    set name $::cone_parent($name)
  }
  return $name
}

# Loads below a net through buffers and inverters
proc tree_loads {net} {
  if {[dict exists $::tree_loads_of $net]} {
    return [dict get $::tree_loads_of $net]
  }
  set count 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set output [expr {[regexp {^(BUF|INV)} [[$inst getMaster] getName]] ? [[$inst findITerm Y] getNet] : "NULL"}]
    incr count [expr {$output eq "NULL" ? 1 : [tree_loads $output]}]
  }
  dict set ::tree_loads_of $net $count
  return $count
}

# Whether a net belongs to a buffer tree of more than 16 loads
proc broadcast_net {net} {
  set driver [$net getFirstOutput]
  while {$driver ne "NULL" && [regexp {^(BUF|INV)} [[[$driver getInst] getMaster] getName]]} {
    set net [[[$driver getInst] findITerm A] getNet]
    set driver [$net getFirstOutput]
  }
  return [expr {[tree_loads $net] > 16}]
}

# Group cells into register cones, as a dict of cell name to cone name
# A combinational cell joins every cell that its output feeds, and a register or clock gate joins
# the cone at its D or ENA pin. A broadcast joins nothing: synthesis buffers the reset and other
# wide nets into trees that would tie every cone together.
proc register_cones {cells} {
  array unset ::cone_parent
  set ::tree_loads_of {}
  foreach inst $cells {
    set ::cone_parent([$inst getName]) [$inst getName]
  }
  foreach inst $cells {
    if {[regexp {^(SDFH|DFF|ICG|TIE)} [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isOutputSignal] || $net eq "NULL" || [broadcast_net $net]} continue
      foreach load [$net getITerms] {
        set load_inst [$load getInst]
        set load_name [$load_inst getName]
        if {$load_inst eq $inst || ![info exists ::cone_parent($load_name)]} continue
        set kind [[$load_inst getMaster] getName]
        set pin [[$load getMTerm] getName]
        if {([regexp {^(SDFH|DFF)} $kind] && $pin ne "D") || ([string match ICG* $kind] && $pin ne "ENA")} continue
        set from [cone_root [$inst getName]]
        set to [cone_root $load_name]
        if {$from ne $to} {
          set ::cone_parent($from) $to
        }
      }
    }
  }
  set cones {}
  foreach inst $cells {
    dict set cones [$inst getName] [cone_root [$inst getName]]
  }
  return $cones
}

# Nets among cones, each as the list of its cones and terminals
# A pin outside the cones becomes terminal T0 west of the cut and T1 east of it, by the x in microns
# that anchor_of gives its cell, or by its own x for a partition pin or a port. A partition pin
# within 20 um of the cut reaches both sides alike and is left out. Clock nets, broadcasts of more
# than 64 pins and nets inside one cone are left out. Each net comes with its weight from
# net_weights, or 1.
proc cone_nets {cone_of cut anchor_of {net_weights {}}} {
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set nets {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [llength [$net getITerms]] + [llength [$net getBTerms]] > 64} continue
    set members {}
    set inside 0
    set clock 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set name [$inst getName]
      if {[regexp {^(CLK|GCLK|clk)$} [[$iterm getMTerm] getName]]} {
        set clock 1
        break
      }
      if {[dict exists $cone_of $name]} {
        lappend members [dict get $cone_of $name]
        set inside 1
        continue
      }
      if {[[$inst getMaster] isBlock]} {
        lassign [$iterm getAvgXY] found x y
        set x [expr {$x / $dbu}]
        if {abs($x - $cut) < 20.0} continue
      } elseif {[dict exists $anchor_of $name]} {
        set x [dict get $anchor_of $name]
      } else {
        continue
      }
      lappend members [expr {$x < $cut ? "T0" : "T1"}]
    }
    if {$clock} continue
    foreach bterm [$net getBTerms] {
      set x [expr {[[$bterm getBBox] xCenter] / $dbu}]
      lappend members [expr {$x < $cut ? "T0" : "T1"}]
    }
    set members [lsort -unique $members]
    if {$inside && [llength $members] > 1} {
      set weight 1
      if {[dict exists $net_weights [$net getName]]} {
        set weight [dict get $net_weights [$net getName]]
      }
      lappend nets [list $weight $members]
    }
  }
  return $nets
}

# Cut cones in two with TritonPart, with the least weight of nets cut, and return a dict of cone
# name to part
# Terminals T0 and T1 stay in parts 0 and 1, and part 0 takes first_share of the weight within 5%.
# The partitioner is a heuristic whose cut varies with its seed, so the best of four seeds is kept.
# Each seed runs in a process of its own, because the partitioner can abort. It aborted in its
# coarsening on these graphs of a few hundred cones, so it coarsens them only once.
proc cut_cones {name weights nets first_share} {
  global build_dir
  set folder $build_dir/split
  file mkdir $folder
  set order [concat {T0 T1} [dict keys $weights]]
  set index {}
  foreach vertex $order {
    dict set index $vertex [expr {[dict size $index] + 1}]
  }
  set graph [open $folder/$name.hgr w]
  puts $graph "[llength $nets] [llength $order] 11"
  foreach net $nets {
    lassign $net weight members
    set ids {}
    foreach member $members {
      lappend ids [dict get $index $member]
    }
    puts $graph "$weight [join $ids]"
  }
  puts $graph "1\n1"
  foreach cone [lrange $order 2 end] {
    puts $graph [dict get $weights $cone]
  }
  close $graph
  set fixed [open $folder/$name.fixed w]
  puts $fixed "0\n1"
  foreach cone [lrange $order 2 end] {
    puts $fixed -1
  }
  close $fixed
  set best ""
  foreach seed {1 2 3 4} {
    set script [open $folder/$name.$seed.tcl w]
    puts $script [list triton_part_hypergraph -hypergraph_file $folder/$name.hgr -fixed_file $folder/$name.fixed \
      -num_parts 2 -balance_constraint 5 -base_balance [list $first_share [expr {1.0 - $first_share}]] -seed $seed \
      -max_coarsen_iters 1]
    close $script
    file delete $folder/$name.hgr.part.2
    if {[catch {exec openroad -no_init -no_splash -exit $folder/$name.$seed.tcl > $folder/$name.$seed.log 2>@1}] \
        || ![file exists $folder/$name.hgr.part.2]} {
      puts "split: $name with seed $seed failed, see $folder/$name.$seed.log"
      continue
    }
    set channel [open $folder/$name.hgr.part.2]
    set parts [split [string trim [read $channel]] "\n"]
    close $channel
    set part_of {}
    foreach vertex $order part $parts {
      dict set part_of $vertex $part
    }
    set cut 0
    set cut_weight 0
    foreach net $nets {
      lassign $net weight members
      set seen {}
      foreach member $members {
        dict set seen [dict get $part_of $member] 1
      }
      if {[dict size $seen] > 1} {
        incr cut
        incr cut_weight $weight
      }
    }
    puts "split: $name with seed $seed cuts $cut of [llength $nets] nets, weight $cut_weight"
    set cut $cut_weight
    if {$best eq "" || $cut < $best} {
      set best $cut
      set best_part_of $part_of
    }
  }
  if {$best eq ""} {
    error "split: every partitioning of $name failed"
  }
  puts "split: $name cuts nets of weight $best"
  return [dict remove $best_part_of T0 T1]
}

# Give global routing a copy of each partition without its M5 obstruction, and block M5 over the
# partitions at the top instead
# The global router keeps half of the layer above a macro's highest obstructed layer free for access
# to pins inside the macro, so over every partition it counted half of the M6 tracks, on which the
# buses cross. The partitions' pins all lie on their edges. Detailed routing must get the real
# abstracts back, so restore_partition_masters undoes this after global routing. The copies get
# timing views of their own, since the timer checks a swapped master's arcs.
proc open_partition_masters {corners} {
  global build_dir
  set db [ord::get_db]
  set block [ord::get_db_block]
  set m5 [[$db getTech] findLayer M5]
  file mkdir $build_dir/groute
  set ::partition_blockages {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set name [$master getName]
    if {[$db findMaster ${name}_groute] eq "NULL"} {
      set channel [open [view_dir $name]/$name.lef]
      set text [read $channel]
      close $channel
      regsub -all -line "^(MACRO|END) $name\$" $text "\\1 ${name}_groute" text
      if {![regsub {\n    LAYER M5 ;\n(     RECT[^\n]*\n)+} $text "\n" text]} {
        error "groute: the abstract of $name has no M5 obstruction"
      }
      set channel [open $build_dir/groute/${name}_groute.lef w]
      puts -nonewline $channel $text
      close $channel
      read_lef $build_dir/groute/${name}_groute.lef
      foreach corner $corners {
        set channel [open [view_dir $name]/$name.$corner.lib]
        set text [read $channel]
        close $channel
        regsub {^library \(([^)]*)\)} $text {library (\1_groute)} text
        regsub -all "cell \\(\"$name\"\\)" $text "cell (\"${name}_groute\")" text
        set channel [open $build_dir/groute/${name}_groute.$corner.lib w]
        puts -nonewline $channel $text
        close $channel
        read_liberty -corner $corner $build_dir/groute/${name}_groute.$corner.lib
      }
    }
    if {![$inst swapMaster [$db findMaster ${name}_groute]]} {
      error "groute: [$inst getName] does not take ${name}_groute"
    }
    set box [$inst getBBox]
    lappend ::partition_blockages [odb::dbObstruction_create $block $m5 [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  puts "groute: [llength $::partition_blockages] partitions without their M5 obstruction, M5 blocked over them"
}

# Give every partition its real abstract back, and remove the M5 blockages and the copies
proc restore_partition_masters {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regsub {_groute$} $name {} original]} continue
    if {![$inst swapMaster [$db findMaster $original]]} {
      error "groute: [$inst getName] does not take $original back"
    }
  }
  foreach blockage $::partition_blockages {
    odb::dbObstruction_destroy $blockage
  }
  set ::partition_blockages {}
  foreach lib [$db getLibs] {
    if {[string match *_groute [$lib getName]]} {
      odb::dbLib_destroy $lib
    }
  }
  puts "groute: partitions have their abstracts back"
}

# Paths that the flow's hold repair leaves out: an RX port straight into a slice's RX pin, and a
# slice's TX pin straight out to a TX port. Those wires abut the slices' pins with no logic of the
# top between, and each slice holds its own pins against the mean clock arrival, so a buffer there
# would stand in a channel far from both pins. RX ports that also feed the top's own registers
# (the flit lock takes the position and SDS inputs) keep those paths in the repair. Sign-off times
# every path; these are settings of the repair, not of the constraints.
proc hold_repair_exceptions {action} {
  set rx_to_slices [list -from [get_ports {rx*}] -to [get_pins {u_slice*/rx_*}]]
  set slices_to_tx [list -through [get_pins {u_slice*/tx_*}] -to [get_ports {tx*}]]
  if {$action eq "set"} {
    set_false_path -hold {*}$rx_to_slices
    set_false_path -hold {*}$slices_to_tx
  } else {
    unset_path_exceptions -hold {*}$rx_to_slices
    unset_path_exceptions -hold {*}$slices_to_tx
  }
}
