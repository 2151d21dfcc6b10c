# Match constraints, functional mode, in ps and fF

source /opt/signoff/sdc.tcl

# Core clock
create_clock -name core_clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# Test controls
# Functional mode holds scan shift and the reset bypass off.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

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

# Header buses from the four slices, 200 inside the match
set_input_delay {*}$outside -max 800 [get_ports {hdr0_* hdr1_* hdr2_* hdr3_*}]
set_input_delay {*}$outside -min 0 [get_ports {hdr0_* hdr1_* hdr2_* hdr3_*}]

# Flit status and reset from the top, 200 inside the match
set_input_delay {*}$outside -max 800 [get_ports {crc_ok lock rst_n}]
set_input_delay {*}$outside -min 0 [get_ports {crc_ok lock rst_n}]

# Actions and configuration to the slices, 200 inside the match
set_output_delay {*}$outside -max 800 [get_ports {act0_* act1_* act2_* act3_* cfg_*}]
# The match holds them 30 ps past its mean arrival, the slices' minimum input delay.
set_output_delay {*}$outside -min -30 [get_ports {act0_* act1_* act2_* act3_* cfg_*}]

# Trigger events to the top's trigger pipeline, 200 inside the match
set_output_delay {*}$outside -max 800 [get_ports evt_trig*]
set_output_delay {*}$outside -min 0 [get_ports evt_trig*]

# Scan ports, idle in this mode and timed like a crossing
set_input_delay {*}$outside -max 800 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 800 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
