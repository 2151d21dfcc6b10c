# Top-level synthesis

yosys -import

source flow/common/platform.tcl

set build $::env(TOP_BUILD)
set views $::env(TOP_VIEWS)
file mkdir $build/reports

# Map at the slow corner
set libs [cell_libs SS $synth_flavors]
set seq_lib [lsearch -inline $libs *SEQ*]
foreach lib $libs {
  read_liberty -lib $lib
}

# Read the other flavors' flops, since the clock-gate wrapper names its cell
foreach vt [dict keys $flavor_suffix] {
  if {$vt ni $synth_flavors} {
    read_liberty -lib [lindex [cell_libs SS $vt] end]
  }
}

# Read the partitions as black boxes from their slow timing views, or from their RTL ports
# when no placed views exist yet (continuous integration)
if {[info exists ::env(TOP_PARTITION_RTL)] && $::env(TOP_PARTITION_RTL) ne ""} {
  foreach file $::env(TOP_PARTITION_RTL) {
    read_verilog -sv -lib $file
  }
  set views "their RTL ports"
} else {
  set folders {}
  foreach partition {jam_slice jam_match} {
    set folder $views
    if {[info exists ::env(VIEWS_$partition)] && $::env(VIEWS_$partition) ne ""} {
      set folder $::env(VIEWS_$partition)
    }
    read_liberty -lib $folder/$partition.slow.lib
    lappend folders $folder
  }
  set views [join $folders " and "]
}

# Elaborate the top's own logic
# The partitions are hardened at their default RULES, so the override on their black boxes is dropped.
puts "synth: jam_top from [llength $::env(TOP_RTL)] files, partitions from $views"
read_slang -D SYNTHESIS --ignore-assertions -Wno-undefined-param-override --top jam_top {*}$::env(TOP_RTL)
setattr -unset init
hierarchy -check -top jam_top

# Keep every register whose output the RTL marks keep
# Equal register copies are placed apart on purpose (the trigger pipeline's resets), and the merge
# of equal cells would join them into one register again.
yosys proc
yosys {setattr -set keep 1 w:* a:keep %i %ci1:+$dff[Q] t:$dff %i}
yosys {select -assert-min 4 t:$dff a:keep %i}

# Synthesize flat around the partitions
synth -top jam_top -flatten
opt -purge

# Name every register after its output
splitnets
yosys rename -wire t:*DFF*

# Map flops to cells with a scan twin
# The reset synchronizer's two flops are the only ones with an asynchronous clear, and they keep it.
set dont_use_options {}
set flop_options {}
foreach cell $synth_dont_use {
  lappend dont_use_options -dont_use $cell
  if {$cell ne "DFFASRHQN*"} {
    lappend flop_options -dont_use $cell
  }
}
dfflibmap -liberty $seq_lib {*}$flop_options
opt

# Map logic for delay against a buffer driver and a fanout-of-four load
set constraints $build/abc.constr
set channel [open $constraints w]
puts $channel "set_driving_cell $buffer_cell"
puts $channel "set_load 3.898"
close $channel
set liberty_options {}
foreach lib $libs {
  lappend liberty_options -liberty $lib
}
abc -D $::env(TOP_ABC_DELAY) -constr $constraints {*}$liberty_options {*}$dont_use_options
opt_clean -purge

# Tie constants and buffer port feedthroughs
setundef -zero
hilomap -singleton -hicell $tie_high_cell H -locell $tie_low_cell L
insbuf -buf $buffer_cell A Y
opt_clean -purge
check -assert -mapped

# Count the top's own cells
tee -q -o $build/reports/synth_stat.txt stat {*}$liberty_options
write_verilog -noattr -noexpr -nohex -nodec $build/synth.v
puts "synth: wrote $build/synth.v"
