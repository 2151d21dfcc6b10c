# Match floorplan settings

# Outline from the trial synthesis area, on the 0.432 um grid of sites and tracks
set die_width 241.056
set die_height 97.2
set core_margin_x 0.432
set core_margin_y 0.54
set utilization_target 54.0
set utilization_tolerance 3.0
set placement_density 0.64

# Timing-driven global placement buffers all 100,000 nets at every reweighting, which took over an
# hour a pass at this size, so the match is placed for wire length and repaired afterwards
set timing_driven_global 0

# Leave routability-driven placement off. It inflated the cells by 39%, spread the rule versions'
# fanout, and left setup at -263.7 ps after repair against -69.7 ps placed for wire length.
set routability_driven_global 0

# Datapath registers held in columns by DW bit during global placement
set seed_script flow/partition/jam_match.global.tcl

# Routing and supply layers
set min_routing_layer M2
set max_routing_layer M5
set clock_min_layer M4
set supply_pin_layer M5
set strap_pitch 2.7

# Jam-log SRAMs along the north edge, in two back-to-back pairs with pins facing outwards
set macro_master fakeram7_256x32
set macro_halo 2.0
set macro_orientations {R0 MY}

# Scan chains in bands across the south edge
set scan_chain_count 8
set scan_edge south

# Pin edges, the first matching pattern deciding
set pin_sides {
  hdr0_* west
  hdr1_* west
  act0_* west
  act1_* west
  hdr2_* east
  hdr3_* east
  act2_* east
  act3_* east
  clk south
  crc_ok south
  lock south
  cfg_* south
  evt_trig* south
  rst_n south
  scan_* south
  test_mode south
}

# Port registers of the crossings, pulled to within this reach of their pins after global
# placement and again in the ECO
set port_register_patterns {hdr* crc_ok lock}
set port_register_reach 12.0
