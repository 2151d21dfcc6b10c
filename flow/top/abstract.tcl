# Partition abstract for the top

source flow/common/platform.tcl

set partition $::env(PARTITION)
set corner $::env(CORNER)
set views $::env(TOP_VIEWS)
set code [dict get $corner_codes $corner]
file mkdir $views

# Read the partition with the views of one corner only
# With several corners loaded, every view would get the slow clock-to-output and hide hold at the top.
source $platform_dir/liberty_suppressions.tcl
foreach lib [cell_libs $code $all_flavors] {
  read_liberty $lib
}
foreach lib $macro_libs {
  read_liberty $lib
}
read_db $::env(PARTITION_ODB)
source $platform_dir/setRC.tcl
puts "abstract: $partition from $::env(PARTITION_ODB) at the $corner corner ($code)"

# Read the partition's constraints without their port drivers
# write_timing_model would count a driver's delay into every arc and so hide hold at the top.
rename set_driving_cell partition_driving_cell
proc set_driving_cell {args} {
  puts "abstract: left out a set_driving_cell of the SDC"
}

# Tell a built tree from an unbuffered clock net
set clock_net [[[ord::get_db_block] findBTerm clk] getNet]
set clock_loads [llength [$clock_net getITerms]]
set tree_built [expr {$clock_loads <= 100}]
if {$tree_built} {
  set ::clock_tree_built 1
}
read_sdc $::env(PARTITION_SDC)

# Time a built tree as propagated, and stand in for a missing one with the plan's 200 ps
# The timing model's clock_tree_path values would otherwise come from the unbuffered clock and gated
# nets (0 to 5.7 ns in the placed match), and the top's timer shifts every arc of the view by them.
# The plan's figure is for the slow corner. A clock buffer is about 0.6 times as slow at the fast
# corner, so the fast view takes 120 ps.
set planned_latency [dict get {slow 200.0 typical 150.0 fast 120.0} $corner]
if {$tree_built} {
  set_propagated_clock [all_clocks]
  puts "abstract: clock tree built, $clock_loads loads on clk, clocks propagated"
} else {
  set_clock_latency $planned_latency [get_clocks core_clk]
  puts "abstract: no clock tree, $clock_loads loads on clk, ideal latency of $planned_latency ps"

  # Drive the clock net from a root buffer at the pin, as the tree will, so that the clock pin
  # shows the top one buffer's input instead of the whole unbuffered net
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
  insert_buffer -net [$clock_net getName] -buffer_cell BUFx16f_ASAP7_75t_L -buffer_name clock_root_stand_in \
    -location [list [expr {[$pin_box xCenter] / double($dbu)}] [expr {([$pin_box yMax] / double($dbu)) + 1.0}]]
}
estimate_parasitics -placement

# Write the timing model, and the LEF once with the slow view
set view $views/$partition.$corner.lib
write_timing_model -library_name ${partition}_$corner $view
if {!$tree_built} {
  set channel [open $view]
  set lines [split [read $channel] "\n"]
  close $channel
  set pending 0
  set rewritten {}
  foreach line $lines {
    if {[regexp {timing_type : (min|max)_clock_tree_path;} $line]} {
      set pending 2
    } elseif {$pending && [regsub {values\("[^"]*"\)} $line [format {values("%.5f")} $planned_latency] line]} {
      incr pending -1
    }
    lappend rewritten $line
  }
  set channel [open $view w]
  puts -nonewline $channel [join $rewritten "\n"]
  close $channel
  puts "abstract: clock_tree_path set to $planned_latency ps"
}
puts "abstract: wrote $view"
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$partition.lef

  # Stretch every obstruction to the whole die, so that the top routes over a partition nowhere
  # but to its pins
  # A database before detailed routing has shapes only inside the core, while the partition's
  # routed wires reach into its margin up to the die's edge.
  set die [[ord::get_db_block] getDieArea]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set die_rect [format "RECT  %.3f %.3f %.3f %.3f ;" [expr {[$die xMin] / double($dbu)}] \
    [expr {[$die yMin] / double($dbu)}] [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
  set channel [open $views/$partition.lef]
  set lines [split [read $channel] "\n"]
  close $channel
  set in_obstruction 0
  set stretched 0
  set rewritten {}
  foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set in_obstruction 1
    } elseif {$in_obstruction && [regexp {^\s*END\s*$} $line]} {
      set in_obstruction 0
    } elseif {$in_obstruction && [regexp {^(\s*)RECT } $line -> indent]} {
      set line "$indent$die_rect"
      incr stretched
    }
    lappend rewritten $line
  }
  if {$stretched == 0} {
    error "abstract: no obstruction found in $views/$partition.lef"
  }
  set channel [open $views/$partition.lef w]
  puts -nonewline $channel [join $rewritten "\n"]
  close $channel
  puts "abstract: wrote $views/$partition.lef, $stretched obstructions stretched to the die"
}
