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

# Estimate wires on M6 and M7
# Every net that leaves a channel crosses a partition on M6 or M7, and the nets inside a channel are
# short, so the platform's average of the lower layers would overstate the crossings threefold.
set_wire_rc -signal -layers {M6 M7}
set_wire_rc -clock -layers {M6 M7}

# Split the combine logic between the channels
# A wirelength-only first placement orders the cells from west to east. The match channels take up
# to 55% of their rows, since repair, the clock tree and hold buffers fill about a third more. What
# does not fit goes from the two ends of the order to the outer channels, half to each, and the
# rest is cut where half of its area lies on each side of the match.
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
  set area [expr {double([$master getWidth]) * [$master getHeight] / [$block getDbUnitsPerMicron] ** 2}]
  lappend free_cells [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] $area]
  set free_area [expr {$free_area + $area}]
}
set rows [expr {[row_area {*}[lrange $gap_of(channel_1_match) 1 2]] + [row_area {*}[lrange $gap_of(channel_match_2) 1 2]]}]
puts [format "place: %.0f um2 of combine logic for %.0f um2 of rows beside the match, %.1f%%" \
  $free_area $rows [expr {100.0 * $free_area / $rows}]]
set free_cells [lsort -integer -index 1 $free_cells]
set overflow [expr {max(0.0, $free_area - 0.55 * $rows) / 2}]
set outer_west_cells {}
set outer_west_area 0.0
while {$outer_west_area < $overflow} {
  lassign [lindex $free_cells 0] inst x area
  lappend outer_west_cells $inst
  set outer_west_area [expr {$outer_west_area + $area}]
  set free_cells [lrange $free_cells 1 end]
}
set outer_east_cells {}
set outer_east_area 0.0
while {$outer_east_area < $overflow} {
  lassign [lindex $free_cells end] inst x area
  lappend outer_east_cells $inst
  set outer_east_area [expr {$outer_east_area + $area}]
  set free_cells [lrange $free_cells 0 end-1]
}
foreach {name cells} [list outer_west $outer_west_cells outer_east $outer_east_cells] {
  set group [$block findGroup $name]
  foreach inst $cells {
    $group addInst $inst
  }
}
puts [format "place: %.0f and %.0f um2 of combine logic into the outer channels" $outer_west_area $outer_east_area]
set rest [expr {$free_area - $outer_west_area - $outer_east_area}]
set west_cells {}
set east_cells {}
set west_area 0.0
foreach cell $free_cells {
  lassign $cell inst x area
  if {$west_area + $area / 2 <= $rest / 2} {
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

# Buffer the ports on the west and east edges, beside their pins
# The RX and TX ports abut the slices' own pins and the clock port feeds the tree, so they take none.
set dbu [$block getDbUnitsPerMicron]
set die_east [expr {[[$block getDieArea] xMax] / double($dbu)}]
set port_buffers 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL" || [regexp {^((rx|tx)[0-3]_|clk$)} [$bterm getName]]} continue
  set box [$bterm getBBox]
  set x [expr {[$box xMin] == 0 ? 1.0 : $die_east - 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  incr port_buffers
  insert_buffer -net [[$bterm getNet] getName] -buffer_cell BUFx4_ASAP7_75t_$main_suffix -location [list $x $y] \
    -buffer_name port_buffer_$port_buffers -net_name port_net_$port_buffers
}
puts "place: $port_buffers port buffers"
write_db $build_dir/global.odb

# Repair slew, capacitance and fanout, with the repeaters in the channels
# The repeaters of a bus land in one stack at the channel's edge, so legalization may move a cell
# along the whole channel to make room, and across it.
set start [clock seconds]
estimate_parasitics -placement
# Time the test inputs during the repair, which leaves a constant net unbuffered. scan_en reaches
# every flop of the top, and scan_in crosses the strip to the slices' chains.
free_test_controls core_clk
unset_case_analysis [get_ports {scan_in[*]}]
set_input_delay -clock core_clk 0 [get_ports {scan_in[*]}]
repair_design
hold_test_controls
set_case_analysis 0 [get_ports {scan_in[*]}]
global_connect
move_into_channels
set reach [list 20 [expr {int(ceil([[$block getDieArea] dy] / double([$block getDbUnitsPerMicron])))}]]
detailed_placement -max_displacement $reach
puts "place: repair_design took [expr {[clock seconds] - $start}] s"
report_stage design_repair

# Repair setup at the slow corner, with SLVT allowed
set start [clock seconds]
unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -skip_last_gasp
global_connect
move_into_channels
detailed_placement -max_displacement $reach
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
report_top_slack place
report_channels place

write_db $build_dir/placed.odb
puts "place: wrote $build_dir/placed.odb"
