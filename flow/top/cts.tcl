# Top-level clock trunk and post-tree repair

source flow/common/session.tcl
source flow/common/checks.tcl
source flow/common/reports.tcl
source flow/top/session.tcl
source flow/top/clock.tcl

read_views {slow fast}
read_partition_views {slow fast} 0
read_db $build_dir/placed.odb
read_constraints $::env(TOP_SDC_FUNC)
set_flow_rc
set_flow_dont_use
set_wire_rc -signal -layers {M6 M7}
set_wire_rc -clock -layers {M6 M7}
set_routing_layers -signal M2-M7 -clock M2-M7

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach gap [strip_gaps [partition_halo]] {
  set gap_of([lindex $gap 0]) $gap
}

# Give every clock gate a copy in each channel that holds its registers
# The combine logic is split between the match channels by position, so a gate and its registers
# can stand on opposite sides of the match. The gate moves to the channel with most of its
# registers, and each other channel gets a copy on the same enable, at the middle of its registers.
set copies 0
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} continue
  set loads_of {}
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [$iterm getAvgXY] found x y
    dict lappend loads_of [gap_at [expr {$x / double($dbu)}]] [list $iterm $x $y]
  }
  set counts {}
  dict for {gap loads} $loads_of {
    lappend counts [list $gap [llength $loads]]
  }
  set first 1
  foreach entry [lsort -integer -decreasing -index 1 $counts] {
    set gap [lindex $entry 0]
    set loads [dict get $loads_of $gap]
    set x_sum 0.0
    set y_sum 0.0
    foreach load $loads {
      set x_sum [expr {$x_sum + [lindex $load 1]}]
      set y_sum [expr {$y_sum + [lindex $load 2]}]
    }
    lassign $gap_of($gap) name row_west row_east
    set width [[$gate getMaster] getWidth]
    set x [expr {min(max($x_sum / [llength $loads], $row_west * $dbu), $row_east * $dbu - $width)}]
    set y [expr {$y_sum / [llength $loads]}]
    if {$first} {
      $gate setLocation [expr {round($x)}] [expr {round($y)}]
      join_channel_group $gate
      set first 0
      continue
    }
    set copy [odb::dbInst_create $block [$gate getMaster] clock_gate_copy_[incr copies]]
    foreach pin {CLK ENA SE} {
      [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set gated [odb::dbNet_create $block clock_gate_copy_${copies}_clk]
    $gated setSigType CLOCK
    [$copy findITerm GCLK] connect $gated
    foreach load $loads {
      set iterm [lindex $load 0]
      $iterm disconnect
      $iterm connect $gated
    }
    $copy setLocation [expr {round($x)}] [expr {round($y)}]
    $copy setPlacementStatus PLACED
    join_channel_group $copy
  }
}
global_connect
puts "cts: $copies clock gates copied into a second channel"

# Take every sink off the port's net
set port_net [[$block findBTerm clk] getNet]
set partition_pins {}
set sinks_of {}
foreach iterm [$port_net getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    dict set partition_pins [$inst getName] $iterm
  } else {
    lassign [$iterm getAvgXY] found x y
    set gap [gap_at [expr {$x / double($dbu)}]]
    if {$gap eq ""} {
      error "clock sink [$inst getName] lies over a partition"
    }
    dict lappend sinks_of $gap $iterm
  }
  $iterm disconnect
}
puts "cts: [dict size $partition_pins] partition clock pins, top sinks by channel:"
dict for {gap iterms} $sinks_of {
  puts "cts:   $gap [llength $iterms]"
}

# Place the trunk
# One root at the south end of each match channel, fed straight from the port. Each partition pin
# has a driver of its own in the channel nearest it, so that its delay can be set apart from the
# others. The outer channels are reached through one buffer each.
set trunk_y 1.2
proc channel_x {gap} {
  lassign $gap name row_west row_east
  return [expr {($row_west + $row_east) / 2.0 - 1.0}]
}
set west_x [channel_x $gap_of(channel_1_match)]
set east_x [channel_x $gap_of(channel_match_2)]
set outer_west_x [channel_x $gap_of(channel_0_1)]
set outer_east_x [channel_x $gap_of(channel_2_3)]
set root_west [clock_buffer trunk_root_west BUFx16f_ASAP7_75t_L $west_x $trunk_y $port_net]
set root_east [clock_buffer trunk_root_east BUFx16f_ASAP7_75t_L $east_x $trunk_y $port_net]
set outer_west [clock_buffer trunk_outer_west BUFx12f_ASAP7_75t_L $outer_west_x $trunk_y $root_west]
set outer_east [clock_buffer trunk_outer_east BUFx12f_ASAP7_75t_L $outer_east_x $trunk_y $root_east]

# Drive each partition pin from its own buffer
set pin_feed [dict create \
  u_slice0 [list $outer_west $outer_west_x] \
  u_slice1 [list $root_west $west_x] \
  u_match [list $root_west $west_x] \
  u_slice2 [list $root_east $east_x] \
  u_slice3 [list $outer_east $outer_east_x]]
set pin_driver {}
dict for {partition feed} $pin_feed {
  lassign $feed net x
  set output [clock_buffer trunk_$partition BUFx12f_ASAP7_75t_L $x [expr {$trunk_y + 1.08}] $net]
  [dict get $partition_pins $partition] connect $output
  dict set pin_driver $partition trunk_$partition
}

# Give each margin or channel a leaf root for the top's own clock gates and one for its other
# registers, so that the balance below can delay the ungated registers by the gates' delay
set leaf_feed [dict create \
  scan_margin $outer_west channel_0_1 $outer_west channel_1_match $root_west \
  channel_match_2 $root_east channel_2_3 $outer_east trigger_margin $outer_east]
set leaf_nets {}
dict for {gap iterms} $sinks_of {
  set feed [dict get $leaf_feed $gap]
  lassign $gap_of($gap) name row_west row_east
  set x [expr {min(max([channel_x $gap_of($gap)], $row_west), $row_east - 2.0)}]
  set kinds {}
  foreach iterm $iterms {
    set kind [expr {[string match ICG* [[[$iterm getInst] getMaster] getName]] ? "gates" : "registers"}]
    dict lappend kinds $kind $iterm
  }
  set y [expr {$trunk_y + 2.16}]
  dict for {kind members} $kinds {
    set leaf [clock_buffer leaf_${gap}_$kind BUFx12f_ASAP7_75t_L $x $y $feed]
    foreach iterm $members {
      $iterm connect $leaf
    }
    lappend leaf_nets [$leaf getName]
    set y [expr {$y + 1.08}]
  }
}

# Build a tree under every leaf root and every clock gate of the top
# The trunk above the leaf roots is already buffered and is not listed, so the builder leaves it.
# The names go as one plain string, since a Tcl list would brace the escaped ones.
set gated_nets {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gated_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
puts "cts: [llength $leaf_nets] leaf roots, [llength $gated_nets] gated nets"
clock_tree_synthesis -clk_nets [join [concat $leaf_nets $gated_nets]] -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} -sink_clustering_enable \
  -repair_clock_nets

# Legalize the trunk and the tree buffers in their channels
move_into_channels
set reach [list 20 [expr {int(ceil([[$block getDieArea] dy] / double($dbu)))}]]
detailed_placement -max_displacement $reach
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Balance the partitions' registers and the top's own against one target
# A partition's registers sit its view's mean clock_tree_path behind its pin. The latest branch sets
# the target. Each round gives every branch that lies more than 24 ps below it buffers ahead of its
# driver, as many as fit in the gap at the delay that one of them added to that branch in the last
# round (50 ps in the first, where a BUFx2 and its wire add 40 to 48 ps before a partition pin and
# about 20 ps before a leaf root), and measures again after legalization. Rounding the gap to 40 ps
# steps put slice 1's registers 39 ps past the target (run P9's first tree), and one buffer a round
# left the top's leaves 150 ps early (its second).
proc branch_arrivals {branches partition_latency} {
  set block [ord::get_db_block]
  set arrivals {}
  dict for {branch driver} $branches {
    if {[dict exists $partition_latency $branch]} {
      dict set arrivals $branch [expr {[late_arrival $branch/clk] + [dict get $partition_latency $branch]}]
      continue
    }
    set sum 0.0
    set pins [clock_sink_pins_below [[[$block findInst $driver] findITerm Y] getNet]]
    foreach pin $pins {
      set sum [expr {$sum + [late_arrival $pin]}]
    }
    dict set arrivals $branch [expr {$sum / [llength $pins]}]
  }
  return $arrivals
}
set partition_latency {}
dict for {partition driver} $pin_driver {
  set master [[[$block findInst $partition] getMaster] getName]
  lassign [view_clock_latency $master slow] early late
  dict set partition_latency $partition [expr {($early + $late) / 2.0}]
  puts [format "cts: %s registers %.1f to %.1f ps behind its pin" $partition $early $late]
}
set branches $pin_driver
foreach leaf $leaf_nets {
  dict set branches [string range $leaf 0 end-4] [string range $leaf 0 end-4]
}
set arrivals [branch_arrivals $branches $partition_latency]
dict for {branch arrival} $arrivals {
  puts [format "cts: %-24s registers at %.1f ps before balancing" $branch $arrival]
}
set target [tcl::mathfunc::max {*}[dict values $arrivals]]
set step 40.0
set padded 0
set per_buffer {}
set added {}
dict for {branch arrival} $arrivals {
  dict set per_buffer $branch 50.0
}
for {set round 0} {$round < 12} {incr round} {
  set moved 0
  set added {}
  dict for {branch arrival} $arrivals {
    set gap [expr {$target - $arrival}]
    if {$gap <= 0.6 * $step} continue
    set count [expr {max(1, int(floor($gap / [dict get $per_buffer $branch])))}]
    dict set added $branch $count
    set driver [$block findInst [dict get $branches $branch]]
    lassign [[$driver findITerm A] getAvgXY] found x y
    for {set i 0} {$i < $count} {incr i} {
      set buffer_name trunk_delay_[incr padded]
      insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [get_pins [$driver getName]/A] \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name $buffer_name -net_name ${buffer_name}_clk
    }
    incr moved $count
  }
  if {!$moved} break
  move_into_channels
  detailed_placement -max_displacement $reach
  estimate_parasitics -placement
  set before $arrivals
  set arrivals [branch_arrivals $branches $partition_latency]
  dict for {branch count} $added {
    set gain [expr {([dict get $arrivals $branch] - [dict get $before $branch]) / $count}]
    dict set per_buffer $branch [expr {max($gain, 10.0)}]
  }
}
dict for {branch arrival} [branch_arrivals $branches $partition_latency] {
  puts [format "cts: %-24s registers at %.1f ps" $branch $arrival]
}
puts "cts: $padded delay buffers in the trunk"

# Fix the trunk where it was balanced
# Legalizing the repairs below moved the match's delay buffers up to 40 um along their channel, which
# put its registers 78 ps past the balanced target (run P11's first tree).
set fixed 0
foreach inst [$block getInsts] {
  if {[regexp {^(trunk_|leaf_)} [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus FIRM
    incr fixed
  }
}
puts "cts: $fixed trunk cells fixed in place"
report_stage cts_tree

# Read the constraints again, so that port delays count from the registers' mean arrival
set ::clock_tree_built 1
read_constraints $::env(TOP_SDC_FUNC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_checks -path_delay max -corner slow -group_path_count 5 -endpoint_path_count 1 -digits 1 \
  > $report_dir/cts_tree_paths.txt

# Repair setup at the slow corner, with SLVT allowed
allow_slvt
repair_timing -setup -repair_tns 100 -skip_last_gasp
set_dont_use [get_lib_cells *_ASAP7_75t_SL]
move_into_channels
detailed_placement -max_displacement $reach
estimate_parasitics -placement

# Repair hold at both corners, with the test controls timed so that shift paths are repaired too
foreach port {scan_en test_mode} {
  unset_case_analysis [get_ports $port]
  set_input_delay {*}[at_mean_arrival core_clk] 0 [get_ports $port]
}
# Leave the RX ports' wires into the slices and the slices' wires out to the TX ports out of the
# repair (see hold_repair_exceptions)
hold_repair_exceptions set
# A hold repair that runs out of buffers stops with RSZ-0060. Its figures are reported below
# and judged at sign-off, so the stage goes on to write them.
if {[catch {repair_timing -hold -hold_margin 15 -max_buffer_percent 10} message]} {
  puts "cts: hold repair stopped: $message"
}
foreach port {scan_en test_mode} {
  set_case_analysis 0 [get_ports $port]
}
hold_repair_exceptions unset

# Legalize the repairs
global_connect
move_into_channels
detailed_placement -max_displacement $reach
check_placement -verbose
check_macros
check_supplies

# Figures, clock table and the worst paths
estimate_parasitics -placement
report_stage cts
report_top_slack cts
report_top_clock_table $report_dir/cts_clock.txt $partition_latency
report_channels cts
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $report_dir/cts_setup_paths.txt
report_checks -path_delay min -corner fast -group_path_count 20 -endpoint_path_count 1 -digits 1 \
  > $report_dir/cts_hold_paths.txt

write_db $build_dir/cts.odb
puts "cts: wrote $build_dir/cts.odb"
