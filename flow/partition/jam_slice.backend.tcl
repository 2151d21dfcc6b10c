# Slice back-end settings

# Clock tree: the tree builder's own buffers to the clock gates, the ungated flops in clusters
# of one buffer each, delayed by local chains to the gated flops' mean
set cluster_size 24
# A cluster wider than this left 60 ps of wire between its buffer and its far flops.
set cluster_extent 20.0
set cluster_buffer BUFx12f_ASAP7_75t_L
set cluster_tolerance 13.0
set delay_buffer BUFx4_ASAP7_75t_L
set delay_step 25.0
set trim_passes 6
# Delay the clock gates whose flops land early as well. With the clusters alone the flops spread
# from 266 to 340 ps after the tree, and with the gates from 290 to 340 ps.
set trim_gates 1
set clock_target_rule mean

# SRAM clock pins on a buffer each, ahead of the flops
set sram_buffer BUFx4_ASAP7_75t_L
set macro_clock_pins {rclk wclk}
set macro_clock_lead 30.0

# Repair margins in ps, and the buffers that one repair may add as a share of the instances. The
# share is a guard against runaway repair and counts buffers of every kind, so at 10% the hold
# repair after global routing stopped with misses left; the hold-buffer limit is on area.
set setup_margin 0.0
set hold_margin 8.0
set hold_buffer_percent 25

# ECO margins in ps on the routed database
# Flat timing of the block reads hold 4 to 6 ps worse inside a slice than the slice alone, so the ECO
# leaves 8 ps. Nets that the repairs change are timed on placement estimates until they are routed,
# which setup keeps 5 ps for.
set eco_setup_margin 5.0
set eco_hold_margin 8.0

# Buffer that the ECO puts on an input port that meets logic directly (scan_en)
set port_buffer_cell BUFx4_ASAP7_75t_L

# Global routing capacity held back on every layer
# The platform's 0.25 left overflow at the east pin wall of the slice that the router worked on for
# over 20 minutes, while 0.05 routed in under a minute with 56% use of M2 and no overflow.
set layer_adjustment 0.10

# Hold back more of M2 and M3, so that global routing moves wires from M2, where the detailed
# router met its pin access and end-of-line rules, to M4. At 0.30 on M2 the routing after the tree
# still had overflow after 50 iterations, and 0.25 cleared it. M4 stays at 0.10 for the east pin wall.
set layer_adjustments {M2 0.25 M3 0.15 M4 0.10 M5 0.05}

