# Partition placement and timing repair

source flow/common/session.tcl
source flow/common/checks.tcl
source flow/common/reports.tcl
source flow/common/repair.tcl
source $::env(SETTINGS)

read_views slow
read_db $build_dir/global.odb
read_constraints $::env(SDC_FUNC)
set_flow_rc
set_flow_dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_layer-$max_routing_layer

# Pull the crossings' port registers to their pins
# Global placement draws them towards their fanout, which left no time for the wire from the pin.
pull_port_registers $port_register_patterns $port_register_reach

# Repair slew, capacitance and fanout, the scan enable's tree too
estimate_parasitics -placement
free_test_controls core_clk
repair_design
hold_test_controls
global_connect
detailed_placement
estimate_parasitics -placement
report_stage design_repair

# Repair setup at the slow corner, with SLVT allowed
allow_slvt
estimate_parasitics -placement
repair_timing -setup -repair_tns 100

# Mend the slews that setup repair leaves behind
repair_design
global_connect
detailed_placement
check_placement -verbose

check_macros
check_supplies

# Figures and the worst paths
estimate_parasitics -placement
report_stage place
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {slew cap fanout} \
  -digits 1 > $report_dir/place_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/place_electrical.txt

write_db $build_dir/placed.odb
