# Clock table by partition instance and sink group

source scripts/own_levels.tcl
source flow/common/platform.tcl

set corner $::env(CLOCK_CORNER)
set out_dir $::env(CLOCK_OUT)
file mkdir $out_dir
puts "clock_table: corner $corner, tables in $out_dir"

# Limits of the specification, in ps
set insertion_limit 595.0
set partition_skew_limit 80.0
set block_skew_limit 100.0

# Read the whole block and its functional clock, propagated through the built trees
own_read_flat $corner
set ::clock_tree_built 1
read_sdc constraints/jam_top.func.sdc

# Collect the sinks: flop clock pins, and every clock pin of the SRAMs
set sinks {}
foreach pin [all_registers -clock_pins] {
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  if {$cell in $macro_names} continue
  lappend sinks $pin flops
}
foreach cell [get_cells -hierarchical -filter "ref_name == fakeregfile_64x64 || ref_name == fakeram7_256x32"] {
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {[get_property $pin lib_pin_name] in {clk rclk wclk}} {
      lappend sinks $pin srams
    }
  }
}
puts "clock_table: [expr {[llength $sinks] / 2}] sinks"

# Insertion of the rising edge at each sink, midway between early and late, so without derates
set groups {}
set unclocked 0
foreach {pin kind} $sinks {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late]} {
    incr unclocked
    if {$unclocked <= 5} {
      puts "clock_table: no clock arrival at [get_full_name $pin]"
    }
    continue
  }
  set name [get_full_name $pin]
  set owner top
  foreach {instance level} $own_instances {
    if {[string match $instance/* $name]} {
      set owner $instance
    }
  }
  dict lappend groups $owner,$kind [expr {($early + $late) / 2.0}]
  dict lappend groups $owner,all [expr {($early + $late) / 2.0}]
  dict lappend groups block,all [expr {($early + $late) / 2.0}]
}

# Tabulate each owner's sink groups and judge them
set rows {}
set misses {}
foreach owner {u_slice0 u_slice1 u_match u_slice2 u_slice3 top block} {
  foreach kind {flops srams all} {
    if {![dict exists $groups $owner,$kind]} {
      if {$owner ni {top block} || ($owner eq "top" && $kind ne "srams") || ($owner eq "block" && $kind eq "all")} {
        lappend misses "$owner has no sinks among $kind"
      }
      continue
    }
    set times [dict get $groups $owner,$kind]
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set skew [expr {$high - $low}]
    set limit ""
    if {$kind eq "all"} {
      set limit [expr {$owner eq "block" ? $block_skew_limit : ($owner eq "top" ? "" : $partition_skew_limit)}]
    }
    set verdict "met"
    if {$high > $insertion_limit} {
      set verdict "missed"
      if {$kind eq "all"} {
        lappend misses [format "%s insertion %.1f ps" $owner $high]
      }
    }
    if {$limit ne "" && $skew > $limit} {
      set verdict "missed"
      lappend misses [format "%s skew %.1f ps" $owner $skew]
    }
    lappend rows [list $owner $kind [llength $times] $low $mean $high $skew $limit $verdict]
  }
}

# Write the table as reStructuredText and CSV, and print it
set rst [open $out_dir/clock_table.$corner.rst w]
set csv [open $out_dir/clock_table.$corner.csv w]
puts $rst ".. list-table:: Clock insertion from the clk port at $corner (ps)\n   :header-rows: 1\n"
puts $rst "   * - Instance\n     - Sinks\n     - Count\n     - Earliest\n     - Mean\n     - Latest\n     - Skew\n     - Skew limit\n     - Result"
puts $csv "instance,sinks,count,earliest_ps,mean_ps,latest_ps,skew_ps,skew_limit_ps,result"
puts [format "%-9s %-6s %6s %9s %9s %9s %8s %6s %s" instance sinks count earliest mean latest skew limit result]
foreach row $rows {
  lassign $row owner kind count low mean high skew limit verdict
  set cells [list $owner $kind $count [format %.1f $low] [format %.1f $mean] [format %.1f $high] [format %.1f $skew] \
    [expr {$limit eq "" ? "" : [format %.0f $limit]}] $verdict]
  puts $rst "   * - [join $cells "\n     - "]"
  puts $csv [join $cells ,]
  puts [format "%-9s %-6s %6d %9.1f %9.1f %9.1f %8.1f %6s %s" {*}[lrange $cells 0 2] $low $mean $high $skew [lindex $cells 7] $verdict]
}
close $rst
close $csv

if {$unclocked} {
  lappend misses "$unclocked sinks without a clock arrival"
}
if {[llength $misses]} {
  puts "CLOCK_TABLE_ITEM $corner missed: [join $misses {; }]"
} else {
  puts "CLOCK_TABLE_ITEM $corner met"
}
puts "clock_table: $corner done"
