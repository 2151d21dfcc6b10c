# Partition utilization and channel widths

source scripts/own_levels.tcl

set channel_limit 12.0

# Utilization: standard cells (scan flops in, taps and fill out) and SRAMs over the core
proc utilization {block} {
  set dbu [$block getDbUnitsPerMicron]
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [own_standard_cell $master]} {
      set used [expr {$used + [own_area $master $dbu]}]
    }
  }
  set core [$block getCoreArea]
  expr {100.0 * $used / (double([$core dx]) * [$core dy] / $dbu / $dbu)}
}

# Judge each partition at placement, where the specification sets its utilization, and report
# the final figure beside it
set misses {}
set figures {}
foreach level {jam_slice jam_match} {
  set placed [own_file PLACED_ODB_$level [list build/$level/placed.odb]]
  set final [own_odb $level]
  puts "floorplan_figures: $level placed $placed, final $final"
  source flow/partition/$level.settings.tcl
  set at_placement [utilization [own_block $placed]]
  set at_final [utilization [own_block $final]]
  puts [format "floorplan_figures: %s utilization %.1f%% placed, %.1f%% final, target %.1f%% within %.1f" \
    $level $at_placement $at_final $utilization_target $utilization_tolerance]
  lappend figures [format "%s %.1f%%" $level $at_placement]
  if {abs($at_placement - $utilization_target) > $utilization_tolerance} {
    lappend misses [format "%s utilization %.1f%%" $level $at_placement]
  }
}

# Channels: the gaps between neighbouring partitions in the top's database, west to east
set path [own_odb jam_top]
puts "floorplan_figures: jam_top $path"
set block [own_block $path]
set dbu [$block getDbUnitsPerMicron]
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in {jam_slice jam_match}} {
    set box [$inst getBBox]
    lappend partitions [list [$inst getName] [$box xMin] [$box xMax]]
  }
}
if {[llength $partitions] != 5} {
  error "the top holds [llength $partitions] partitions, expected 5"
}
set partitions [lsort -integer -index 1 $partitions]
set die [$block getDieArea]
set widths {}
puts [format "floorplan_figures: margin west of %s %.3f um" [lindex $partitions 0 0] \
  [expr {double([lindex $partitions 0 1] - [$die xMin]) / $dbu}]]
for {set i 1} {$i < [llength $partitions]} {incr i} {
  lassign [lindex $partitions [expr {$i - 1}]] west_name west_min west_max
  lassign [lindex $partitions $i] east_name east_min east_max
  set width [expr {double($east_min - $west_max) / $dbu}]
  lappend widths $width
  puts [format "floorplan_figures: channel %s to %s %.3f um" $west_name $east_name $width]
  if {$width <= 0 || $width > $channel_limit} {
    lappend misses [format "channel %s to %s %.3f um" $west_name $east_name $width]
  }
}
puts [format "floorplan_figures: margin east of %s %.3f um" [lindex $partitions end 0] \
  [expr {double([$die xMax] - [lindex $partitions end 2]) / $dbu}]]
lappend figures [format "channels %.3f to %.3f um" [tcl::mathfunc::min {*}$widths] [tcl::mathfunc::max {*}$widths]]

if {[llength $misses]} {
  puts "FLOORPLAN_FIGURES FAIL: [join $figures {, }]; missed: [join $misses {, }]"
  exit 1
}
puts "FLOORPLAN_FIGURES PASS: [join $figures {, }], limit $channel_limit um"
exit 0
