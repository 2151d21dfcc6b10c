# Trial views from a placed database

# A netlist and placement-estimated parasitics in the sign-off run's layout, so that the project's
# own checks can be run before any level is routed. Every figure from them is an estimate.
source flow/common/platform.tcl

set database $::env(TRIAL_DB)
set out_dir $::env(TRIAL_OUT)
file mkdir $out_dir/layout $out_dir/parasitics

# Copy the database and its chain order first, so that every view comes from one run of the flow
puts "trial_views: $database"
file copy -force $database $out_dir/final.odb
file copy -force [file dirname $database]/reports/scan_chains.txt $out_dir/scan_chains.txt

# Read the copy with the slow Liberty and any partition views
read_db $out_dir/final.odb
suppress_message STA 1212
foreach lib [concat [cell_libs SS $all_flavors] $macro_libs] {
  read_liberty $lib
}
foreach lib [glob -nocomplain $::env(TRIAL_VIEWS)/*.slow.lib] {
  read_liberty $lib
}

# Write the netlist and the estimated parasitics, one copy for each corner
write_verilog $out_dir/layout/final.v
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement -spef_file $out_dir/parasitics/SS.spef
file copy -force $out_dir/parasitics/SS.spef $out_dir/parasitics/FF.spef

puts "trial_views: wrote $out_dir"
