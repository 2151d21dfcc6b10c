# Hold buffer share of cell area

source scripts/own_levels.tcl

# A hold buffer is a cell that repair_timing -hold inserted, which it names hold<N>, or any delay
# cell (HB*), which only hold repair would choose
set partition_limit 8.0
set block_limit 10.0

set rows {}
foreach level $own_levels {
  set path [own_odb $level]
  puts "hold_buffers: $level database $path"
  set block [own_block $path]
  set dbu [$block getDbUnitsPerMicron]
  set cells 0.0
  set hold 0.0
  set count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![own_standard_cell $master]} continue
    set area [own_area $master $dbu]
    set cells [expr {$cells + $area}]
    if {[regexp {^hold\d+$} [$inst getName]] || [string match HB* [$master getName]]} {
      set hold [expr {$hold + $area}]
      incr count
    }
  }
  if {$cells == 0} {
    error "$level has no standard cells"
  }
  dict set rows $level [list $count $hold $cells]
}

# Count each partition copy once more for the block
set copies {jam_slice 4 jam_match 1 jam_top 1}
set misses {}
set block_hold 0.0
set block_cells 0.0
puts [format "%-10s %7s %11s %11s %7s %6s" level buffers "hold um2" "cells um2" share limit]
foreach level $own_levels {
  lassign [dict get $rows $level] count hold cells
  set share [expr {100.0 * $hold / $cells}]
  set limit [expr {$level eq "jam_top" ? "" : $partition_limit}]
  if {$limit ne "" && $share >= $limit} {
    lappend misses [format "%s %.2f%%" $level $share]
  }
  puts [format "%-10s %7d %11.1f %11.1f %6.2f%% %6s" $level $count $hold $cells $share $limit]
  set block_hold [expr {$block_hold + [dict get $copies $level] * $hold}]
  set block_cells [expr {$block_cells + [dict get $copies $level] * $cells}]
}
set block_share [expr {100.0 * $block_hold / $block_cells}]
puts [format "%-10s %7s %11.1f %11.1f %6.2f%% %6.0f" block "" $block_hold $block_cells $block_share $block_limit]
if {$block_share >= $block_limit} {
  lappend misses [format "block %.2f%%" $block_share]
}

set shares [format "slice %.2f%%, match %.2f%%, block %.2f%%" \
  [expr {100.0 * [lindex [dict get $rows jam_slice] 1] / [lindex [dict get $rows jam_slice] 2]}] \
  [expr {100.0 * [lindex [dict get $rows jam_match] 1] / [lindex [dict get $rows jam_match] 2]}] $block_share]
if {[llength $misses]} {
  puts "HOLD_BUFFERS FAIL: $shares of cell area, over the limit: [join $misses {, }]"
  exit 1
}
puts "HOLD_BUFFERS PASS: $shares of cell area"
exit 0
