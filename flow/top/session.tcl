# Top-level session helpers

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
