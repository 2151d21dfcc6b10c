# Match pins and SRAMs

set half_width [expr {$die_width / 2}]

# Header and action buses of slices 0 and 1 on the west edge, of slices 2 and 3 on the east,
# the two slices' bits interleaved so that equal DWs meet
foreach {edge first second} {west 0 1 east 2 3} {
  set names {}
  foreach pattern {valid half sds data*} {
    foreach a [ports_of "hdr${first}_$pattern"] b [ports_of "hdr${second}_$pattern"] {
      lappend names $a $b
    }
  }
  foreach pattern {valid half rewrite op* rule*} {
    foreach a [ports_of "act${first}_$pattern"] b [ports_of "act${second}_$pattern"] {
      lappend names $a $b
    }
  }
  place_pin_row $names $edge M4 [expr {$core_margin_y + 0.3}] [expr {$die_height - $core_margin_y - 0.3}]
}

# Clock at mid-south, configuration west of it, flit status and trigger east of it
place_pin_row clk south M5 $half_width $half_width
place_pin_row [ports_of {cfg_valid cfg_version cfg_rule* cfg_field cfg_data*}] south M5 [expr {$half_width - 8.2}] [expr {$half_width - 0.7}]
place_pin_row [ports_of {crc_ok lock evt_trig*}] south M5 [expr {$half_width + 0.7}] [expr {$half_width + 4.5}]
place_pin_row [ports_of {rst_n scan_en test_mode}] south M5 [expr {$half_width + 5.0}] [expr {$half_width + 6.0}]

# Scan ports at the ends of each chain's band
set band [expr {$die_width / $scan_chain_count}]
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set in_x [expr {($chain + 0.25) * $band}]
  set out_x [expr {($chain + 0.75) * $band}]
  place_pin_row "scan_in\[$chain\]" south M5 $in_x $in_x
  place_pin_row "scan_out\[$chain\]" south M5 $out_x $out_x
}

# Jam-log banks along the north edge in two back-to-back pairs, pins facing outwards, one pair
# just inside the reach of each edge's port registers. The rows are cut 2.16 um apart, so that
# the M4 pins fall on tracks. A pair blocks M2 to M4 over 42 of the 97.2 um height, and at a
# third and two thirds of the width the pairs stood in the dense middle, where global routing
# overflowed around them.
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
set sram_height 42.0
set sram_width 8.36
set sram_y [expr {floor(($die_height - $core_margin_y - $macro_halo - $sram_height) / 2.16) * 2.16}]
set pair_inset [expr {$port_register_reach + $macro_halo + $sram_width}]
foreach {west_bank east_bank} $srams centre [list $pair_inset [expr {$die_width - $pair_inset}]] {
  set centre [expr {round($centre / 0.054) * 0.054}]
  place_macro -macro_name $west_bank -location [list [expr {$centre - $sram_width}] $sram_y] -orientation R0
  place_macro -macro_name $east_bank -location [list $centre $sram_y] -orientation MY
}
