# Slice constraints, scan shift mode, in ps and fF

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
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

set outside [at_mean_arrival core_clk]

# Scan ports, 40% of the shift period outside the block
# scan_in comes from a top port without a buffer, so it is held 50 ps early, as RX is.
set_input_delay {*}$outside -max 4000 [get_ports {scan_in* scan_en}]
set_input_delay {*}$outside -min 0 [get_ports scan_en]
set_input_delay {*}$outside -min -50 [get_ports scan_in*]
set_output_delay {*}$outside -max 4000 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# RX and TX at their functional budgets
set_input_delay {*}$outside -max 500 [get_ports {rx_data* rx_valid rx_start rx_pos* rx_sds}]
set_input_delay {*}$outside -min -50 [get_ports {rx_data* rx_valid rx_start rx_pos* rx_sds}]
set_output_delay {*}$outside -max 500 [get_ports {tx_data* tx_valid tx_start tx_pos* tx_sds}]
set_output_delay {*}$outside -min 0 [get_ports {tx_data* tx_valid tx_start tx_pos* tx_sds}]

# Crossings at their functional budgets
set_input_delay {*}$outside -max 800 [get_ports {fix_* act_* cfg_* ins_data* rst_n}]
set_input_delay {*}$outside -min 30 [get_ports {fix_* act_* cfg_* ins_data* rst_n}]

# Slice number, tied at the top, with 100 for its tie cell and wire
set_input_delay {*}$outside -max 100 [get_ports slice_id*]
set_input_delay {*}$outside -min 0 [get_ports slice_id*]
set_output_delay {*}$outside -max 800 [get_ports {part_* hdr_*}]
set_output_delay {*}$outside -min 0 [get_ports {part_* hdr_*}]
