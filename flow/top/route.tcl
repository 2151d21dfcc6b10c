# Top-level global routing and repair

source flow/common/session.tcl
source flow/common/checks.tcl
source flow/common/reports.tcl
source flow/top/session.tcl

read_views {slow fast}
read_partition_views {slow fast} 0
read_db $build_dir/cts.odb
set ::clock_tree_built 1
read_constraints $::env(TOP_SDC_FUNC)
set_propagated_clock [all_clocks]
set_flow_rc
set_flow_dont_use
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach [list 20 [expr {int(ceil([[$block getDieArea] dy] / double($dbu)))}]]

# Route signals and clocks on M2 to M7
# M1 holds the cells' pins and rails. Over a partition its abstract blocks M1 to M5, so every
# crossing runs on M6 and M7.
set_routing_layers -signal M2-M7 -clock M2-M7

# Give the trunk double spacing on M6 and M7
# The layers' width table allows 0.032 um and then 0.16 um, so the width stays at the minimum.
create_ndr -name clock_trunk -spacing {M6 0.064 M7 0.064}
set trunk_nets 0
foreach net [$block getNets] {
  if {[regexp {^(clk|trunk_.*_clk)$} [$net getName]]} {
    assign_ndr -ndr clock_trunk -net [$net getName]
    incr trunk_nets
  }
}
puts "route: $trunk_nets trunk nets at double spacing"

# Hold back a quarter of the channel layers' capacity for detailed routing
# M6 and M7 carry every crossing over the partitions, whose stacked supply vias already take a fifth
# of their tracks, so they keep all the rest.
set_global_routing_layer_adjustment M2-M5 0.25
set_global_routing_layer_adjustment M6-M7 0.0

# Count the nets that cross each partition against its free M6 tracks
# A net crosses when it has pins on both sides of the partition. A track is free unless a supply
# shape on M6, such as a stacked via under an M8 strap, lies within a spacing of its centre line.
set m6 [[[ord::get_db] getTech] findLayer M6]
set track_ys [[$block findTrackGrid $m6] getGridY]
set clearance [expr {[$m6 getSpacing] + [$m6 getWidth] / 2}]
set edge [expr {$dbu * 3 / 10}]
set crossing_report [open $report_dir/route_crossings.txt w]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set west [[$inst getBBox] xMin]
  set east [[$inst getBBox] xMax]
  set spans {}
  foreach supply {VDD VSS} {
    foreach swire [[$block findNet $supply] getSWires] {
      foreach shape [$swire getWires] {
        if {[$shape xMax] < $west || [$shape xMin] > $east} continue
        if {![$shape isVia]} {
          if {[$shape getTechLayer] eq $m6} {
            lappend spans [list [expr {[$shape yMin] - $clearance}] [expr {[$shape yMax] + $clearance}]]
          }
          continue
        }
        set via [expr {[$shape getBlockVia] ne "NULL" ? [$shape getBlockVia] : [$shape getTechVia]}]
        lassign [$shape getViaXY] via_x via_y
        foreach box [$via getBoxes] {
          if {[$box getTechLayer] eq $m6} {
            lappend spans [list [expr {$via_y + [$box yMin] - $clearance}] [expr {$via_y + [$box yMax] + $clearance}]]
          }
        }
      }
    }
  }
  set free 0
  foreach y $track_ys {
    set blocked 0
    foreach span $spans {
      if {$y > [lindex $span 0] && $y < [lindex $span 1]} {
        set blocked 1
        break
      }
    }
    incr free [expr {!$blocked}]
  }
  set crossing 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set xs {}
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      lappend xs $x
    }
    foreach bterm [$net getBTerms] {
      lappend xs [[$bterm getBBox] xCenter]
    }
    if {[llength $xs] > 1 && [tcl::mathfunc::min {*}$xs] < $west + $edge && [tcl::mathfunc::max {*}$xs] > $east - $edge} {
      incr crossing
    }
  }
  set line [format "%-9s %5d nets cross, %5d of %5d M6 tracks free, %3.0f%%" [$inst getName] $crossing $free \
    [llength $track_ys] [expr {100.0 * $crossing / $free}]]
  puts "route: $line"
  puts $crossing_report $line
}
close $crossing_report

# Route globally, with the partitions open on M6
# Congestion that is left is reported, and detailed routing shows what it costs.
open_partition_masters {slow fast}
file delete $report_dir/route_congestion.rpt $report_dir/route_congestion_repair.rpt
set start [clock seconds]
# Five rounds of congestion iterations, since after each round the router takes the double
# spacing off one more trunk net and starts again. Twenty a round took 42 minutes on three threads
# and left the same few overflowing edges (run P7).
global_route -congestion_iterations 5 -allow_congestion -congestion_report_file $report_dir/route_congestion.rpt \
  -verbose
puts "route: global route took [expr {[clock seconds] - $start}] s"
estimate_parasitics -global_routing
report_top_slack groute_before_repair

# Repair setup, then hold, on global-route parasitics
set start [clock seconds]
# Time the test controls during the repair, which leaves a constant net unbuffered. scan_en missed
# the slew limit by up to 597 ps at sign-off in run P10.
free_test_controls core_clk
repair_design
hold_test_controls
allow_slvt
# Each move is judged on incremental global routes, about 3 s apiece here. The first 2,000 moves
# took it from -291 to -67 ps, and the rest of a repair of 108 minutes gained 3 ps (run P7).
# Buffers are kept, since a repair that removed 47 of them on the crossings ended 120 ps worse on
# fix_pos than it began (run P8).
repair_timing -setup -repair_tns 100 -skip_last_gasp -skip_buffer_removal -max_iterations 600
set_dont_use [get_lib_cells *_ASAP7_75t_SL]
foreach port {scan_en test_mode} {
  unset_case_analysis [get_ports $port]
  set_input_delay {*}[at_mean_arrival core_clk] 0 [get_ports $port]
}
# Leave the RX ports' wires into the slices and the slices' wires out to the TX ports out of the
# repair (see hold_repair_exceptions)
hold_repair_exceptions set
# A hold repair that runs out of buffers stops with RSZ-0060. Its figures are reported below
# and judged at sign-off, so the stage goes on to write them.
if {[catch {repair_timing -hold -hold_margin 10 -max_buffer_percent 10} message]} {
  puts "route: hold repair stopped: $message"
}
foreach port {scan_en test_mode} {
  set_case_analysis 0 [get_ports $port]
}
hold_repair_exceptions unset
puts "route: repair took [expr {[clock seconds] - $start}] s"

# Legalize the repairs in their channels and route their nets again
global_route -start_incremental
global_connect
move_into_channels
detailed_placement -max_displacement $reach
global_route -end_incremental -allow_congestion -congestion_report_file $report_dir/route_congestion_repair.rpt
check_placement -verbose
estimate_parasitics -global_routing
report_stage groute
report_top_slack groute
restore_partition_masters
write_db $build_dir/grouted.odb
puts "route: wrote $build_dir/grouted.odb"
