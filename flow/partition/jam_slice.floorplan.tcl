# Slice pins and SRAMs

set half_width [expr {$die_width / 2}]
set column [expr {$die_width / 4}]
set lane_span [expr {0.4 * $column}]

# RX lanes on the south edge and TX lanes on the north edge, each under its lane column
set rx_data [ports_of rx_data*]
set tx_data [ports_of tx_data*]
for {set lane 0} {$lane < 4} {incr lane} {
  set centre [expr {($lane + 0.5) * $column}]
  set bits [expr {64 * $lane}]
  place_pin_row [lrange $rx_data $bits [expr {$bits + 63}]] south M5 [expr {$centre - $lane_span}] [expr {$centre + $lane_span}]
  place_pin_row [lrange $tx_data $bits [expr {$bits + 63}]] north M5 [expr {$centre - $lane_span}] [expr {$centre + $lane_span}]
}

# Clock at mid-south, flit markers just west of it
place_pin_row clk south M5 $half_width $half_width
place_pin_row [ports_of {rx_valid rx_start rx_pos* rx_sds}] south M5 [expr {$half_width - 2.4}] [expr {$half_width - 0.7}]
place_pin_row [ports_of {tx_valid tx_start tx_pos* tx_sds}] north M5 [expr {$half_width - 2.4}] [expr {$half_width - 0.7}]

# Interface to the top and the match on the east edge, south to north in pipeline order
set east [ports_of {
  part_rx_valid part_rx_syn* fix_valid* fix_pos* fix_mag* part_chk_valid part_chk_crc*
  hdr_valid hdr_half hdr_sds hdr_data* act_valid act_half act_rewrite act_op* act_rule*
  cfg_valid cfg_version cfg_rule* cfg_field cfg_data* part_tx_valid part_tx_syn* part_tx_crc* ins_data*
}]
place_pin_row $east east M4 [expr {$core_margin_y + 0.3}] [expr {$die_height - $core_margin_y - 0.3}]

# Static and test controls on the west edge, below the first SRAM
place_pin_row [ports_of {rst_n scan_en test_mode slice_id*}] west M4 18.0 20.0

# Scan ports at the ends of each chain's band
set band [expr {$die_width / $scan_chain_count}]
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set in_x [expr {($chain + 0.25) * $band}]
  set out_x [expr {($chain + 0.75) * $band}]
  place_pin_row "scan_in\[$chain\]" south M5 $in_x $in_x
  place_pin_row "scan_out\[$chain\]" south M5 $out_x $out_x
}

# One SRAM at mid-height on the west side of each lane column, pins facing east into the lane.
# The rows are cut 2.16 um apart, so that the SRAM's M4 pins fall on tracks.
set srams {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq $macro_master} {
    lappend srams [$inst getName]
  }
}
set srams [lsort -dictionary $srams]
if {[llength $srams] != 4} {
  error "expected 4 $macro_master, found [llength $srams]"
}
set sram_y [expr {floor(($die_height / 2 - 14.0) / 2.16) * 2.16}]
set lane 0
foreach sram $srams {
  set sram_x [expr {round(($lane * $column + $core_margin_x + $macro_halo) / 0.054) * 0.054}]
  place_macro -macro_name $sram -location [list $sram_x $sram_y] -orientation MY
  incr lane
}

# Thin out the cells between x = 66 and 100 um, where every east-west net between the west lanes
# and the east pins crosses the slice and the third SRAM takes 28 of the 96 um of M2 and M4.
# Global placement fills the region to 70% of its target density. The blockage is made soft
# afterwards, because detailed placement takes any other blockage as a hard keep-out and would
# empty the region.
set thinned [create_blockage -region [list 66.0 $core_margin_y 100.0 [expr {$die_height - $core_margin_y}]] \
  -max_density 70]
$thinned setSoft
