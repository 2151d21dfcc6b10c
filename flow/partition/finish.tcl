# Partition fill, final database and post-route timing

source flow/common/session.tcl
source flow/common/checks.tcl
source flow/common/reports.tcl
source flow/common/clock.tcl
source flow/common/repair.tcl
source $::env(SETTINGS)
source $::env(BACKEND_SETTINGS)

read_views {slow fast}
read_db $build_dir/eco.odb
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
set_propagated_clock [all_clocks]

# Fill the rows with filler cells only
# Decap cells carry M1 shapes that can break spacing to wires that are already routed.
set fillers {}
foreach vt $all_flavors {
  foreach size {FILLER FILLERxp5} {
    lappend fillers ${size}_ASAP7_75t_[dict get $flavor_suffix $vt]
  }
}
filler_placement $fillers
check_placement -verbose
global_connect
check_macros
check_supplies

# Write the database, the DEF and the netlist before extraction, which drops the router's patches
write_db $build_dir/final.odb
write_def $build_dir/final.def
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(TAPCELL|FILLER)} [$master getName]]} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $build_dir/final.v

# Extract with the platform's rules, one set for both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final.spef

# Read the extraction, then the constraints on it as sign-off does, then the extraction again,
# under which the SDC's loads are timed right
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/final.spef
}
read_constraints $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/final.spef
}

# Figures, clock table and the worst paths of each corner
report_stage final
report_corner_slack final
report_hold_buffers final
report_clock_table $report_dir/final_clock.txt
foreach corner {slow fast} {
  report_checks -path_delay max -corner $corner -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 > $report_dir/final_setup_$corner.txt
  report_checks -path_delay min -corner $corner -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 > $report_dir/final_hold_$corner.txt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/final_electrical.txt
