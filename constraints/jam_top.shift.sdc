# Douro-JAM top, scan shift

# Core clock
create_clock -name core_clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Mode
# The tester holds the reset bypass on for the whole test, while scan_en toggles between shift and capture.
set_case_analysis 1 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# Budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# Scan chains and scan enable, 40% of the shift period outside the block
set_input_delay {*}$outside -max 4000 [get_ports {scan_in[*] scan_en}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*] scan_en}]
set_output_delay {*}$outside -max 4000 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# RX interface
set rx_ports [get_ports {rx*_data[*] rx*_valid rx*_start rx*_pos[*] rx*_sds}]
set_input_delay {*}$outside -max 400 $rx_ports
set_input_delay {*}$outside -min 0 $rx_ports

# TX interface
set tx_ports [get_ports {tx*_data[*] tx*_valid tx*_start tx*_pos[*] tx*_sds}]
set_output_delay {*}$outside -max 400 $tx_ports
set_output_delay {*}$outside -min 0 $tx_ports

# Trigger
set_output_delay {*}$outside -max 550 [get_ports {trig[*]}]
set_output_delay {*}$outside -min 0 [get_ports {trig[*]}]

# Reset
set_input_delay {*}$outside -max 0 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# Bound the asynchronous rst_n to one functional period at the synchronizer's clear pins and, through
# the bypass, at the reset pipeline register, as in functional mode.
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n]
