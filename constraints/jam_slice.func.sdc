# Slice constraints, functional mode, in ps and fF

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
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

set outside [at_mean_arrival core_clk]

# RX from the south edge, 400 outside the die and 100 of top wire
# The top times its RX ports from its own mean arrival and wires them to these pins without a
# buffer, so the slice holds them 50 ps early. On the routed top (runs P12 and T1) RX met hold by
# 67.9 ps at FF into slices that missed their own -100 ps by 13.8 ps, so the top's RX arrives about
# 18 ps ahead of a slice's mean; 50 ps leaves 32 ps for the top's tree. At 100 ps the slice's delay
# cells crowded its RX edge (runs S4 and S7).
set_input_delay {*}$outside -max 500 [get_ports {rx_data* rx_valid rx_start rx_pos* rx_sds}]
set_input_delay {*}$outside -min -50 [get_ports {rx_data* rx_valid rx_start rx_pos* rx_sds}]

# TX to the north edge, 400 outside the die and 100 of top wire
set_output_delay {*}$outside -max 500 [get_ports {tx_data* tx_valid tx_start tx_pos* tx_sds}]
set_output_delay {*}$outside -min 0 [get_ports {tx_data* tx_valid tx_start tx_pos* tx_sds}]

# Crossings from the top and the match, 200 inside the slice
# The sender holds its outputs 30 ps past its mean arrival, so they change no earlier here.
set_input_delay {*}$outside -max 800 [get_ports {fix_* act_* cfg_* ins_data* rst_n}]
set_input_delay {*}$outside -min 30 [get_ports {fix_* act_* cfg_* ins_data* rst_n}]

# Crossings to the top and the match, 200 inside the slice
set_output_delay {*}$outside -max 800 [get_ports {part_* hdr_*}]
set_output_delay {*}$outside -min 0 [get_ports {part_* hdr_*}]

# Slice number, tied at the top, with 100 for its tie cell and wire
set_input_delay {*}$outside -max 100 [get_ports slice_id*]
set_input_delay {*}$outside -min 0 [get_ports slice_id*]
# The top ties slice_id to each slice's constant, so it never switches and its paths need no
# setup check. The hold check stays. scripts/static_inputs.sh proves the ties on the top's RTL.
set_false_path -setup -from [get_ports slice_id*]

# Scan ports, idle in this mode
# scan_in comes from a top port without a buffer, as RX does, so it takes RX's budget. With the
# crossings' 800 ps and the early hold, the window was too narrow for hold repair (-162.7 ps left).
set_input_delay {*}$outside -max 500 [get_ports scan_in*]
set_input_delay {*}$outside -min -50 [get_ports scan_in*]
set_output_delay {*}$outside -max 800 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
