# Top-level session helpers

# Read each partition's timing view at each corner, and its abstract when there is no database yet
proc read_partition_views {corners read_abstracts} {
  set views $::env(TOP_VIEWS)
  foreach partition {jam_slice jam_match} {
    if {$read_abstracts} {
      read_lef $views/$partition.lef
    }
    foreach corner $corners {
      read_liberty -corner $corner $views/$partition.$corner.lib
    }
  }
  puts "views: partitions from [file normalize $views]"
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

# Fence a group of cells into one gap's rows, over the die's height
# Regions are inclusive, so repair and clock buffers may still stand wherever they are needed.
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
