# Slice floorplan settings

# Outline from the trial synthesis area, on the 0.432 um grid of sites and tracks
set die_width 156.816
set die_height 97.2
set core_margin_x 0.432
set core_margin_y 0.54
set utilization_target 52.0
set utilization_tolerance 3.0
set placement_density 0.62
set timing_driven_global 1

# Spread for routability against the capacity that detailed routing really finds. The uniform 10%
# of global routing showed no overflow where the first detailed route left 32,426 markers, most of
# them on M2 and M4 in the middle of the slice.
set routability_driven_global 1
set placement_layer_adjustments {M2 0.45 M3 0.25 M4 0.15 M5 0.10}

# Routing and supply layers
set min_routing_layer M2
set max_routing_layer M5
set clock_min_layer M4
set supply_pin_layer M5
set strap_pitch 2.7

# SRAMs, one in each lane column at mid-height, pins facing east into the lane logic
set macro_master fakeregfile_64x64
set macro_halo 2.0
set macro_orientations {MY}

# Scan chains in bands across the south edge
set scan_chain_count 8
set scan_edge south

# Pin edges in the slice's own frame, the first matching pattern deciding
set pin_sides {
  clk south
  rx_* south
  scan_in* south
  scan_out* south
  tx_* north
  part_* east
  fix_* east
  hdr_* east
  act_* east
  cfg_* east
  ins_data* east
  scan_en west
  test_mode west
  slice_id* west
  rst_n west
}

# Port registers of the crossings, which have 200 ps inside the slice, are pulled to within this
# reach of their pins after global placement and again in the ECO. Placement left the cfg_data
# registers 91 um from their pins on average and the fix_* registers 38 to 52 um (run R2).
set port_register_patterns {cfg_* fix_* act_* ins_data*}
set port_register_reach 12.0
