# Flat timing across the hierarchy

source scripts/own_levels.tcl
source flow/common/platform.tcl

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set out_dir $::env(FLAT_OUT)
file mkdir $out_dir
puts "flat_timing: mode $mode, corner $corner, reports in $out_dir"

# Read the whole block at one corner
own_read_flat $corner

# Count the drivers and loads without parasitics on nets that have loads
report_parasitic_annotation -report_unannotated > $out_dir/$mode.$corner.annotation.rpt
set unannotated 0
set channel [open $out_dir/$mode.$corner.annotation.rpt]
foreach line [split [read $channel] "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} continue
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports -quiet $name]
  }
  if {$pin eq ""} {
    error "unparsed line in the annotation report: $line"
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    incr unannotated
    if {$unannotated <= 5} {
      puts "flat_timing: no parasitics at $name on [get_full_name $net]"
    }
  }
}
close $channel
puts "flat_timing: $unannotated pins of loaded nets without parasitics"

# Take the top's constraints with the clock tree built
set ::clock_tree_built 1
read_sdc constraints/jam_top.$mode.sdc
# The SRAMs have only a typical view, so they take 10% at every corner, as in the partitions' constraints.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x32]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_256x32]

# Setup at SS, hold at SS and FF
set misses 0
set checks [expr {$corner eq "SS" ? {setup hold} : {hold}}]
foreach check $checks {
  set side [expr {$check eq "setup" ? "max" : "min"}]
  set wns [sta::worst_slack -$side]
  set tns [sta::total_negative_slack -$side]
  report_checks -path_delay $side -group_path_count 20 -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 1 > $out_dir/$mode.$check.$corner.rpt
  report_checks -path_delay $side -group_path_count 5 -format end -digits 1 > $out_dir/$mode.$check.$corner.end.rpt
  set verdict [expr {$wns >= 0 && $unannotated == 0 ? "met" : "missed"}]
  if {$verdict eq "missed"} {
    incr misses
  }
  puts [format "FLAT_TIMING_ITEM %s %s %s WNS %.1f ps TNS %.1f ps %s" $mode $check $corner $wns $tns $verdict]
  puts [string trimright [read [open $out_dir/$mode.$check.$corner.end.rpt]]]
}
puts "flat_timing: $mode at $corner done, $misses of [llength $checks] checks missed"
