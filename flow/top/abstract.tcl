# Partition abstract for the top

source flow/common/platform.tcl

set partition $::env(PARTITION)
set corner $::env(CORNER)
set views $::env(TOP_VIEWS)
set code [dict get $corner_codes $corner]
file mkdir $views

# Read the placed partition with the views of one corner only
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
read_sdc $::env(PARTITION_SDC)
estimate_parasitics -placement

# Write the timing model, and the LEF once with the slow view
write_timing_model -library_name ${partition}_$corner $views/$partition.$corner.lib
puts "abstract: wrote $views/$partition.$corner.lib"
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$partition.lef
  puts "abstract: wrote $views/$partition.lef"
}
