# Partition timing view of one corner, and the abstract

source flow/common/session.tcl
source $::env(SETTINGS)

set corner $::env(VIEW_CORNER)
set views_dir $build_dir/views
file mkdir $views_dir

# Load one corner only
# With several corners loaded, every view gets the slow clock-to-output, which hides hold at the top.
read_views $corner
read_db $build_dir/final.odb
read_spef $build_dir/final.spef

# Read the functional constraints without their port drivers
# write_timing_model counts a driver's delay into every arc, which would hide hold at the top.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {
  puts "views: left out a set_driving_cell of the SDC"
}
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
set_propagated_clock [all_clocks]

# Read the parasitics again, because the SDC's loads are timed wrongly until then
read_spef $build_dir/final.spef

# Keep the source latency out of the model, so that the top adds its own
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${level}_$corner $views_dir/$level.$corner.lib
puts "views: wrote $views_dir/$level.$corner.lib"

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views_dir/$level.lef
  puts "views: wrote $views_dir/$level.lef"
}
