# Top-level placement

source flow/common/session.tcl
source flow/common/scan.tcl
source flow/common/checks.tcl
source flow/common/reports.tcl
source flow/top/session.tcl

# Load the grid database and its views
read_views {slow fast}
read_partition_views {slow fast} 0
read_db $build_dir/pdn.odb
read_constraints $::env(TOP_SDC_FUNC)
set_flow_rc
set_flow_dont_use

# Split the combine logic between the two channels beside the match
# A wirelength-only first placement orders the cells from west to east, and the cut falls where half
# of their area lies on each side, since both channels have the same rows. Every cell of no group
# joins, so that nothing but repair and clock buffers is left to spill into the outer channels.
set block [ord::get_db_block]
global_placement -skip_nesterov_place
foreach gap [strip_gaps [partition_halo]] {
  set gap_of([lindex $gap 0]) $gap
}
set free_cells {}
set free_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]] || [$inst getGroup] ne "NULL"} continue
  set box [$inst getBBox]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  lappend free_cells [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] $area]
  set free_area [expr {$free_area + $area}]
}
set west_cells {}
set east_cells {}
set west_area 0.0
foreach cell [lsort -integer -index 1 $free_cells] {
  lassign $cell inst x area
  if {$west_area < $free_area / 2} {
    lappend west_cells $inst
    set west_area [expr {$west_area + $area}]
  } else {
    lappend east_cells $inst
  }
}
fence combine_west $gap_of(channel_1_match) $west_cells
fence combine_east $gap_of(channel_match_2) $east_cells

# Place globally, timing-driven
# The buffers of the timing-driven passes are not kept. Those on nets to ports under the partitions
# land in blocked bins, from which the placer never frees them, and it diverges.
set start [clock seconds]
global_placement -timing_driven -keep_resize_below_overflow 0 -density 0.65
puts "place: global placement took [expr {[clock seconds] - $start}] s"

# Stitch the top's four chains by location, from scan_in[40] to scan_in[43] on the west edge
# Each chain takes a band of rows, runs east on its lower half and back west on its upper half.
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
set flops [lsort -integer -index 2 $flops]
set total [llength $flops]
set chain_report [open $report_dir/scan_chains.txt w]
puts $chain_report "# 4 chains by location from the west edge, $total scan flops; every stage inverts"
set start_index 0
for {set chain 0} {$chain < 4} {incr chain} {
  set port_index [expr {40 + $chain}]
  set length [expr {($total - $start_index) / (4 - $chain)}]
  set band [lrange $flops $start_index [expr {$start_index + $length - 1}]]
  incr start_index $length
  set half [expr {$length / 2}]
  set order {}
  foreach flop [concat \
    [lsort -integer -increasing -index 1 [lrange $band 0 [expr {$half - 1}]]] \
    [lsort -integer -decreasing -index 1 [lrange $band $half end]]] {
    lappend order [lindex $flop 0]
  }
  set previous [port_net $block "scan_in\[$port_index\]"]
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set previous [flop_output_net $block $inst]
  }
  attach_output_port $block "scan_out\[$port_index\]" $previous
  puts $chain_report "chain $chain scan_in\[$port_index\] scan_out\[$port_index\] $length"
  foreach inst $order {
    puts $chain_report [$inst getName]
  }
  puts "place: chain scan_in\[$port_index\] has $length flops"
}
close $chain_report

# Repair slew, capacitance and fanout
set start [clock seconds]
estimate_parasitics -placement
repair_design
global_connect
detailed_placement
puts "place: repair_design took [expr {[clock seconds] - $start}] s"
report_stage design_repair

# Repair setup at the slow corner, with SLVT allowed
set start [clock seconds]
unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -skip_last_gasp
global_connect
detailed_placement
check_placement -verbose
puts "place: repair_timing took [expr {[clock seconds] - $start}] s"

check_constraints
check_macros
check_supplies

# Report timing at each corner
estimate_parasitics -placement
report_stage place
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $report_dir/place_paths.txt
report_checks -path_delay min -corner fast -group_path_count 20 -endpoint_path_count 1 -digits 1 \
  > $report_dir/place_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/place_electrical.txt
set timing [open $report_dir/place_timing.txt w]
foreach corner {slow fast} {
  set line [format "%-5s setup WNS %7.1f ps  TNS %9.1f ps  hold WNS %7.1f ps" $corner \
    [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
    [sta::worst_slack -corner $corner -min]]
  puts "place: $line"
  puts $timing $line
}
close $timing

# Report the utilization of each channel and margin, taps left out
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
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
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
set table [open $report_dir/place_channels.txt w]
set header [format "%-16s %8s %7s %10s %10s %6s" region width cells cell_um2 row_um2 util]
puts "place: $header"
puts $table $header
foreach name $regions {
  lassign $span($name) west east
  set line [format "%-16s %8.3f %7d %10.1f %10.1f %5.1f%%" $name [expr {($east - $west) / double($dbu)}] \
    $cells($name) [expr {$cell_area($name) / $dbu / $dbu}] [expr {$row_area($name) / $dbu / $dbu}] \
    [expr {$row_area($name) > 0 ? 100.0 * $cell_area($name) / $row_area($name) : 0}]]
  puts "place: $line"
  puts $table $line
}
close $table

write_db $build_dir/placed.odb
puts "place: wrote $build_dir/placed.odb"
