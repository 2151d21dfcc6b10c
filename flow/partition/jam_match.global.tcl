# Match datapath columns

# Column of each DW bit, west to east. The compare reduces four neighbouring bits at a time, so
# that groups of four columns stay together. The bits that the boundary tracker reads (type and
# length, 24 to 31 and 0 to 9) stand together in the middle, so that the tracker can sit beside them.
set column_bits {16 17 18 19 20 21 22 23 24 25 26 27 28 29 30 31 0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15}

# Height of each register group in its column, as a fraction of the rows that the column has
proc column_target {name} {
  # DW holding, by DW within its half
  if {[regexp {^(low_inverted_11|low_13|low_inverted_15|high_inverted_12|high_14|high_inverted_16)\[(\d+)\]} $name -> group bit]} {
    return [list [expr {$bit % 32}] [expr {(($bit / 32) + 0.5) / 32.0}]]
  }

  # Lane headers and message DWs, by the lane's first DW
  if {[regexp {^u_lanes\.capture\[(\d+)\]\.u_compare\.header\[(\d+)\]} $name -> lane bit]} {
    return [list [expr {$bit % 32}] [expr {min(3 * $lane + 3.5, 31.5) / 32.0}]]
  }
  if {[regexp {^message_data\[(\d+)\]} $name -> bit]} {
    set lane [expr {$bit / 32}]
    return [list [expr {$bit % 32}] [expr {min(3 * $lane + 3.5, 31.5) / 32.0}]]
  }

  # Rule values and masks, spread over the column, since every lane reads them
  if {[regexp {^u_rules\.(value|mask)_(\d)\[(\d+)\]} $name -> field version bit]} {
    set order [expr {(($field eq "mask") * 2 + $version) * 16 + ($bit / 32)}]
    return [list [expr {$bit % 32}] [expr {($order + 0.5) / 64.0}]]
  }
  return {}
}

# Place the datapath registers of each DW bit in a column of their own
# The registers are held in place during global placement only, so that the logic between them
# follows the columns. Without them the placer gathered the lanes in the middle and the rule table
# beside them, and the 1,024 rule bits and the header DWs ran east to west on M2 and M4.
proc seed_placement {} {
  global column_bits
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set core_west [$core xMin]
  set column_width [expr {([$core xMax] - $core_west) / [llength $column_bits]}]

  # Collect the registers by column
  array set members {}
  foreach inst [$block getInsts] {
    set target [column_target [string map {\\ {}} [$inst getName]]]
    if {$target eq ""} continue
    lassign $target bit fraction
    lappend members([lsearch -exact $column_bits $bit]) [list $fraction $inst]
  }

  # Mark the sites that fixed cells take, row by row
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set row_ys {}
  foreach row [$block getRows] {
    lappend row_ys [[$row getBBox] yMin]
  }
  set row_ys [lsort -integer -unique $row_ys]
  array set taken {}
  foreach inst [$block getInsts] {
    if {![$inst isFixed]} continue
    set box [$inst getBBox]
    foreach y $row_ys {
      if {$y + $row_height > [$box yMin] && $y < [$box yMax]} {
        lappend taken($y) [list [$box xMin] [$box xMax]]
      }
    }
  }

  set seeded {}
  foreach column [lsort -integer [array names members]] {
    set west [expr {$core_west + round($column * $column_width)}]
    set east [expr {$core_west + round(($column + 1) * $column_width)}]

    # Find the free stretches of each row inside the column
    set slots {}
    foreach row [$block getRows] {
      set box [$row getBBox]
      set from [expr {max([$box xMin], $west)}]
      set to [expr {min([$box xMax], $east)}]
      if {$to <= $from} continue
      set low [$box yMin]
      set stretches [list [list $from $to]]
      if {![info exists taken($low)]} {
        set taken($low) {}
      }
      foreach cell $taken($low) {
        lassign $cell cell_west cell_east
        set cut {}
        foreach stretch $stretches {
          lassign $stretch a b
          if {$cell_east <= $a || $cell_west >= $b} {
            lappend cut $stretch
            continue
          }
          if {$cell_west > $a} {
            lappend cut [list $a $cell_west]
          }
          if {$cell_east < $b} {
            lappend cut [list $cell_east $b]
          }
        }
        set stretches $cut
      }
      set site_width [[$row getSite] getWidth]
      set row_west [[$row getBBox] xMin]
      foreach stretch $stretches {
        lassign $stretch a b
        set a [expr {$row_west + int(ceil(double($a - $row_west) / $site_width)) * $site_width}]
        if {$b > $a} {
          lappend slots [list $low $a $b [$row getOrient]]
        }
      }
    }
    if {[llength $slots] == 0} {
      error "column $column has no free row"
    }
    set slots [lsort -integer -index 0 $slots]
    set bottom [lindex $slots 0 0]
    set top [lindex $slots end 0]

    # Pack the registers into the stretch nearest their height
    foreach member [lsort -real -index 0 $members($column)] {
      lassign $member fraction inst
      set width [[$inst getMaster] getWidth]
      set wanted [expr {$bottom + $fraction * ($top - $bottom)}]
      set best -1
      set best_distance 0
      for {set index 0} {$index < [llength $slots]} {incr index} {
        lassign [lindex $slots $index] y a b
        if {$b - $a < $width} continue
        set distance [expr {abs($y - $wanted)}]
        if {$best < 0 || $distance < $best_distance} {
          set best $index
          set best_distance $distance
        }
      }
      if {$best < 0} {
        error "column $column is full"
      }
      lassign [lindex $slots $best] y a b orient
      $inst setOrient $orient
      $inst setLocation $a $y
      $inst setPlacementStatus FIRM
      lappend seeded $inst
      lset slots $best [list $y [expr {$a + $width}] $b $orient]
    }
    puts [format "columns: bit %2d at x = %7.2f um, %d registers" [lindex $column_bits $column] \
      [expr {double($west) / $dbu}] [llength $members($column)]]
  }
  return $seeded
}
