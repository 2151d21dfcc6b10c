# Match global routing with overflow kept

source flow/common/session.tcl
source flow/common/checks.tcl
source flow/common/reports.tcl
source flow/common/repair.tcl
source flow/common/clock.tcl
source $::env(SETTINGS)
source $::env(BACKEND_SETTINGS)

read_views {slow fast}
read_db $build_dir/cts.odb
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
set_flow_rc
set_flow_dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_layer-$max_routing_layer

# Delay the clock of the message registers by a chain of tree delay buffers on each of their leaves
# Their inputs missed setup by far more than their outputs in run E7's sign-off (the lane captures
# into message at -695.5 ps, message into the rule masks at -289.5 ps), and six steps of about 25 ps
# share the miss between the two. Each scan input gets a chain of the same buffers, so that shift
# and capture hold, 42.6 ps at SS and 18.3 ps at FF into these inputs in E7, keep their margin.
set skewed_flops {^message\[\d+\]\$_DFF_P_$}
set skew_steps 6
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set skew_leaves [dict create]
set skew_buffers 0
foreach inst [$block getInsts] {
  if {![regexp $skewed_flops [string map {\\ {}} [$inst getName]]]} continue
  dict lappend skew_leaves [[$inst findITerm CLK] getNet] [$inst findITerm CLK]

  # Chain the scan input
  set scan_input [$inst findITerm SI]
  lassign [$scan_input getAvgXY] found x y
  set feed [$scan_input getNet]
  for {set stage 0} {$stage < $skew_steps} {incr stage} {
    set name skew_scan_[incr skew_buffers]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $delay_buffer] $name]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $feed
    set feed [odb::dbNet_create $block ${name}_net]
    [$buffer findITerm Y] connect $feed
  }
  $scan_input disconnect
  $scan_input connect $feed
}

# Chain each leaf, at the centre of its delayed flops
dict for {leaf pins} $skew_leaves {
  set sum_x 0
  set sum_y 0
  foreach pin $pins {
    lassign [$pin getAvgXY] found x y
    incr sum_x $x
    incr sum_y $y
  }
  set x [expr {$sum_x / [llength $pins] / double($dbu)}]
  set y [expr {$sum_y / [llength $pins] / double($dbu)}]
  set feed $leaf
  for {set stage 0} {$stage < $skew_steps} {incr stage} {
    set buffer [make_clock_buffer clkskew_[incr skew_buffers] $delay_buffer $x $y]
    [$buffer findITerm A] connect $feed
    set feed [[$buffer findITerm Y] getNet]
  }
  foreach pin $pins {
    $pin disconnect
    $pin connect $feed
  }
}
puts "groute: [dict size $skew_leaves] leaves of the message registers delayed, $skew_buffers buffers added"
global_connect
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_clock_table $report_dir/groute_clock_skewed.txt
foreach pin [get_pins {message[*]$_DFF_P_/CLK}] {
  puts [format "groute: clock at %s %.1f ps" [get_full_name $pin] [get_property $pin arrival_max_rise]]
}

# Route globally on M2 to M5, keeping what overflows
# The match's horizontal demand is above what M2 and M4 hold (91% and 83% of M2 and M4 used after
# two passes, 246,524 overflow), so the flow's 50 passes would end in an error. Few passes and
# -allow_congestion give the detailed router its guides, and the overflow is reported.
# The timing-critical nets are routed by their resistance, which puts them on M4 and M5 where the
# detours of the congested M2 and M3 would slow them: on the mended RTL's tree (E6's) this left
# 10,341 overflow against 10,769 and setup TNS at -47.6 ns against -56.2 ns on the global routes.
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $layer_adjustment
global_route -congestion_report_file $report_dir/route_congestion.rpt \
  -congestion_iterations 5 -allow_congestion -resistance_aware -verbose
estimate_parasitics -global_routing

# Read the constraints again on routed wires, so that the port delays' reference register is the
# one nearest the mean with its wires, as sign-off chooses it
read_constraints $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing

report_corner_slack groute_before_repair

# Repair slew and capacitance on the global routes, where the detours leave long wires that the
# placement's estimates did not see, and route the repaired nets again. On E6's tree this took
# setup on the global routes from -467.9 ps to -367.8 ps with 972 buffers on 523 nets. Setup
# repair is left out: repair_timing routes each move again on the congested grid, and on the same
# database it had not finished its first pass over 905 endpoints after 25 minutes.
repair_design
global_route -start_incremental
global_connect
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $report_dir/route_congestion_repair.rpt
check_placement -verbose
estimate_parasitics -global_routing
report_stage groute
report_corner_slack groute
report_hold_buffers groute
write_db $build_dir/grouted.odb
