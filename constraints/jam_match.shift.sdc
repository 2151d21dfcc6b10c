# Match constraints, scan shift mode, in ps and fF

source /opt/signoff/sdc.tcl

# Core clock at the shift rate
create_clock -name core_clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# Test controls
# The tester holds the reset bypass on for the whole test, while scan_en toggles between shift and capture.
set_case_analysis 1 [get_ports test_mode]

# Drivers and loads at the partition pins
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM has only a typical view, so it takes 10% at every corner.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x32]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_256x32]

set outside [at_mean_arrival core_clk]

# Scan ports, 40% of the shift period outside the block
set_input_delay {*}$outside -max 4000 [get_ports {scan_in* scan_en}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in* scan_en}]
set_output_delay {*}$outside -max 4000 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# Crossings at their functional budgets
set_input_delay {*}$outside -max 800 [get_ports {hdr0_* hdr1_* hdr2_* hdr3_* crc_ok lock rst_n}]
set_input_delay {*}$outside -min 0 [get_ports {hdr0_* hdr1_* hdr2_* hdr3_* crc_ok lock rst_n}]
set_output_delay {*}$outside -max 800 [get_ports {act0_* act1_* act2_* act3_* cfg_* evt_trig*}]
set_output_delay {*}$outside -min -30 [get_ports {act0_* act1_* act2_* act3_* cfg_*}]
set_output_delay {*}$outside -min 0 [get_ports evt_trig*]
