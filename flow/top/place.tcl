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

# Collect the free cells of the combine logic, and the fenced cells at their channel's middle
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
foreach gap [strip_gaps [partition_halo]] {
  lassign $gap name row_west row_east edge_west edge_east
  set gap_of($name) $gap
  set middle($name) [expr {($row_west + $row_east) / 2.0}]
  set rows($name) [row_area $row_west $row_east]
}
set channel_of {outer_west channel_0_1 combine_west channel_1_match combine_east channel_match_2 outer_east channel_2_3
  trigger trigger_margin}
set anchor_of {}
set fenced {outer_west 0.0 combine_west 0.0 combine_east 0.0 outer_east 0.0 trigger 0.0}
set free_cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
  set group [$inst getGroup]
  if {$group eq "NULL"} {
    lappend free_cells $inst
    continue
  }
  set group_name [$group getName]
  dict set anchor_of [$inst getName] $middle([dict get $channel_of $group_name])
  dict set fenced $group_name [expr {[dict get $fenced $group_name] + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# Group them into register cones
# Every register keeps the cone that feeds it, so that a path between two of the top's registers
# crosses a partition at most once. The crc_ok cone, split by position, once crossed the match five times.
set cone_of [register_cones $free_cells]
set weights {}
set free_area 0.0
foreach inst $free_cells {
  set master [$inst getMaster]
  dict incr weights [dict get $cone_of [$inst getName]] [expr {[$master getWidth] / $site_width}]
  set free_area [expr {$free_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set crc_ok_register [[[$block findNet crc_ok] getFirstOutput] getInst]
while {[regexp {^(BUF|INV)} [[$crc_ok_register getMaster] getName]]} {
  set crc_ok_register [[[[$crc_ok_register findITerm A] getNet] getFirstOutput] getInst]
}
set crc_ok_cone [dict get $cone_of [$crc_ok_register getName]]
puts [format "place: %.0f um2 of combine logic in %d register cones, the crc_ok cone has %d sites" \
  $free_area [dict size $weights] [dict get $weights $crc_ok_cone]]

# Weigh each net by its slack on ideal wires
# In run P10 the min cut put the syndrome sum, which feeds fix_pos, in the outer channel east, and
# its two crossings of about 420 um took 440 ps on extracted M6. A crossing of a slice costs about
# 100 ps and one of the match about 200 ps, so a net whose path keeps under 600 ps of slack with
# ideal wires weighs up to nine times as much as a free one, and the cut goes round it.
set net_weights {}
set heavy 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set pin [sta::find_pin "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
  if {$pin eq "NULL"} continue
  set slack [get_property $pin slack_max]
  if {![string is double -strict $slack] || $slack >= 600.0} continue
  set weight [expr {min(9, max(1, 1 + int(round(8.0 * (600.0 - $slack) / 300.0))))}]
  dict set net_weights [$net getName] $weight
  incr heavy
}
puts "place: $heavy nets weigh more than one for their slack on ideal wires"

# Cut the cones across the match with the least weight of nets
# Each side takes the share that fills both sides' rows alike, counting the fenced port registers.
set west_rows [expr {$rows(channel_0_1) + $rows(channel_1_match)}]
set east_rows [expr {$rows(channel_match_2) + $rows(channel_2_3)}]
set west_fenced [expr {[dict get $fenced outer_west] + [dict get $fenced combine_west]}]
set east_fenced [expr {[dict get $fenced outer_east] + [dict get $fenced combine_east]}]
set fill [expr {($free_area + $west_fenced + $east_fenced) / ($west_rows + $east_rows)}]
set west_share [expr {($fill * $west_rows - $west_fenced) / $free_area}]
set match_middle [expr {([lindex $gap_of(channel_1_match) 4] + [lindex $gap_of(channel_match_2) 3]) / 2.0}]
set side_of [cut_cones across_match $weights [cone_nets $cone_of $match_middle $anchor_of $net_weights] $west_share]

# Cut each side between its match channel and its outer channel
# The cells on the other side count as terminals at that side's match channel.
foreach side {west east} part {0 1} outer {channel_0_1 channel_2_3} inner {channel_1_match channel_match_2} \
    slice {u_slice1 u_slice2} other {channel_match_2 channel_1_match} {
  set side_cones {}
  set side_weights {}
  set side_anchors $anchor_of
  set side_area 0.0
  foreach inst $free_cells {
    set name [$inst getName]
    set cone [dict get $cone_of $name]
    if {[dict get $side_of $cone] != $part} {
      dict set side_anchors $name $middle($other)
      continue
    }
    dict set side_cones $name $cone
    dict set side_weights $cone [dict get $weights $cone]
    set side_area [expr {$side_area + double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight] / $dbu / $dbu}]
  }
  set box [[$block findInst $slice] getBBox]
  set cut [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set outer_fenced [dict get $fenced outer_$side]
  set inner_fenced [dict get $fenced combine_$side]
  set side_fill [expr {($side_area + $outer_fenced + $inner_fenced) / ($rows($outer) + $rows($inner))}]
  set outer_share [expr {min(0.98, max(0.02, ($side_fill * $rows($outer) - $outer_fenced) / $side_area))}]
  set first_share [expr {$side eq "west" ? $outer_share : 1.0 - $outer_share}]
  set part_of [cut_cones ${side}_channels $side_weights [cone_nets $side_cones $cut $side_anchors $net_weights] $first_share]
  set outer_part [expr {$side eq "west" ? 0 : 1}]
  set joined {}
  dict for {name cone} $side_cones {
    set group [expr {[dict get $part_of $cone] == $outer_part ? "outer_$side" : "combine_$side"}]
    [$block findGroup $group] addInst [$block findInst $name]
    dict incr joined $group
  }
  dict for {group count} $joined {
    puts "place: $count cells of the $side side join $group, [dict get $channel_of $group]"
  }
}
set crc_ok_side [expr {[dict get $side_of $crc_ok_cone] ? "east" : "west"}]
puts "place: the crc_ok cone stands on the $crc_ok_side side of the match"

# Place globally, timing-driven
# The buffers of the timing-driven passes are not kept. Those on nets to ports under the partitions
# land in blocked bins, from which the placer never frees them, and it diverges.
set start [clock seconds]
global_placement -timing_driven -keep_resize_below_overflow 0 -density 0.65
puts "place: global placement took [expr {[clock seconds] - $start}] s"

# Give every constant pin a tie cell of its own beside it
# Synthesis leaves one tie cell for the whole top, whose net ran from slice 1 to slice 3 and the reset
# synchronizer with a slew of 1.57 ns (run P10). The copies join their channels below.
repair_tie_fanout -separation 1 $tie_high_cell/H
repair_tie_fanout -separation 1 $tie_low_cell/L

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

# Buffer the top's own loads of RX ports that also reach a slice pin
# The flit lock read rx0 and rx3 valid and start straight from the ports beside the slice pins, so
# those ports met logic with no buffer between (run P10). Only the slice pin stays on the port.
set branch_buffers 0
foreach bterm [$block getBTerms] {
  if {![regexp {^rx[0-3]_} [$bterm getName]]} continue
  set loads {}
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} continue
    lappend loads [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
    lassign [$iterm getAvgXY] found x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  if {![llength $loads]} continue
  incr branch_buffers
  insert_buffer -net [[$bterm getNet] getName] -load_pins $loads -buffer_cell BUFx4_ASAP7_75t_$main_suffix \
    -location [list [expr {$sum_x / [llength $loads] / $dbu}] [expr {$sum_y / [llength $loads] / $dbu}]] \
    -buffer_name port_branch_$branch_buffers -net_name port_branch_net_$branch_buffers
}
puts "place: $branch_buffers RX ports get a buffer in front of the top's own loads"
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
allow_slvt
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
