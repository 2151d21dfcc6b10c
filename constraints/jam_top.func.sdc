# Douro-JAM top, functional mode

# Core clock
create_clock -name core_clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Mode
# Hold scan shift off, so that every flop captures its functional input.
set_case_analysis 0 [get_ports scan_en]
# Hold the reset bypass off, so that rst_n reaches the logic only through the synchronizer.
set_case_analysis 0 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# Budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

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

# Scan chains
# Hold the scan inputs low, as the tester does outside scan test. They enter on the west edge and
# reach slice 3 across the whole strip, which no functional cycle allows.
set_case_analysis 0 [get_ports {scan_in[*]}]
# Give scan_out 200 ps outside the block, half the functional budget. It carries no functional data
# and the tester samples it only in shift mode, but slice 3's chains reach it across the whole strip.
set_output_delay {*}$outside -max 200 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# Reset
set_input_delay {*}$outside -max 0 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# Bound the asynchronous rst_n to one period at the synchronizer's clear pins, so that assertion
# reaches both stages within a cycle.
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n]
# Drop the hold check of rst_n, which has no clock to hold against.
set_false_path -hold -from [get_ports rst_n]
