# Match back-end settings

# Clock tree, built by hand from the core's centre with every domain alike, then the clusters
# delayed to one target
# The tree is six cells deep below the pin. SLVT buffers took the flops' mean arrival from 306 to
# 269 ps on the trial placement, against about 40 ps a stage in LVT.
set branch_columns 4
set tile_size 10
set tile_extent 40.0
set root_master BUFx24_ASAP7_75t_SL
set head_master BUFx4_ASAP7_75t_SL
set driver_master BUFx24_ASAP7_75t_SL
set branch_master BUFx24_ASAP7_75t_SL
set tile_master BUFx16f_ASAP7_75t_SL
set cluster_size 24
# A cluster wider than this left 60 ps of wire between its buffer and its far flops.
set cluster_extent 20.0
set cluster_master BUFx12f_ASAP7_75t_SL
set cluster_tolerance 13.0
set clock_target_fraction 0.9
set delay_buffer BUFx4_ASAP7_75t_SL
set delay_step 25.0
set trim_passes 6

# SRAM clock pins on a buffer each, ahead of the flops
set sram_buffer BUFx4_ASAP7_75t_SL
set macro_clock_pins {clk}
set macro_clock_lead 30.0

# Repair margins in ps, and the buffers that one repair may add as a share of the instances. The
# share is a guard against runaway repair and counts buffers of every kind, so at 10% the hold
# repair after global routing stopped with misses left; the hold-buffer limit is on area.
set setup_margin 0.0
set hold_margin 8.0
set eco_hold_margin 5.0
set hold_buffer_percent 25

# Global routing capacity held back on every layer
# At 0.10 a trial of the match's tree on a routability-driven placement was still removing overflow
# in its 16th extra pass after 30 minutes on 2 threads, so the match holds back 5%.
set layer_adjustment 0.05


# ECO on the routed database, which runs only when make is given ECO_SKIP_REPAIR=0 ECO_SKIP_DROUTE=0
# ECO_DROUTE_END_ITER=1 (run E11), since the match's default ECO neither repairs nor routes
# A first round repairs only the nets over the slew or capacitance
# limit, with a repeater every eco_design_wire_length um, and the hold of the endpoints below
# eco_design_hold_margin, then routes the changed nets in detailed passes over the whole database
# On E10's routed wires the worst setup path lost 474 ps against its global routes, most of it on
# three nets whose far pins' slew detailed routing took from 314 to 665 ps and from 239 to 463 ps.
# The match's markers keep their nets' wires (eco_keep_marker_nets), since stripped, the nets under
# them (14,951 in run E3) would all need the congested guides again. Hold is repaired only below
# the margin, since a full repair on E6's routed database took the hold buffers from 4.2% to 6.7%
# of the cell area (a probe), and every new cell needs routing again.
# A second round swaps the LVT cells on the paths that still miss setup for their SLVT twins, with
# no wire changed: the design round's repeaters are LVT, and in run E11 four of them in a row
# took 337 ps on the worst path.
set eco_rounds 2
set eco_design_rounds {1}
set eco_swap_rounds {2}
set eco_design_slew_margin 30
set eco_design_wire_length 40.0
set eco_design_hold_margin -130.0
set eco_keep_marker_nets 1
