# Top-level hand-off views of one corner

source flow/common/session.tcl
source flow/top/session.tcl

set corner $::env(HANDOFF_CORNER)
set handoff_dir $::env(TOP_HANDOFF)
set source_db $::env(HANDOFF_DB)
set spef $::env(HANDOFF_SPEF)
file mkdir $handoff_dir

# Load one corner only
# With several corners loaded, every view gets the slow clock-to-output, which hides hold at the chip.
read_views $corner
read_partition_views $corner 0
read_db $source_db
read_spef $spef
puts "handoff: jam_top from $source_db at the $corner corner"

# Read the functional constraints without their port drivers
# write_timing_model counts a driver's delay into every arc, which would hide hold at the chip.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {
  puts "handoff: left out a set_driving_cell of the SDC"
}
set ::clock_tree_built 1
read_constraints $::env(TOP_SDC_FUNC)
set_propagated_clock [all_clocks]

# Read the parasitics again, because the SDC's loads are timed wrongly until then
read_spef $spef

# Write the timing model without source latency, so that the chip adds its own
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name jam_top_$corner $handoff_dir/jam_top.$corner.lib
puts "handoff: wrote $handoff_dir/jam_top.$corner.lib"

# Write the abstract once, with the slow view
# The supply pins take every M9 strap of their net, where the chip's bumps land, besides the rail
# ends at the edges that the database holds.
if {$corner eq "slow"} {
  set block [ord::get_db_block]
  set bump_layer [[ord::get_db_tech] findLayer M9]
  foreach name {VDD VSS} {
    set net [$block findNet $name]
    set bterm [lindex [$net getBTerms] 0]
    if {$bterm eq ""} {
      set bterm [odb::dbBTerm_create $net $name]
      $bterm setIoType INOUT
      $bterm setSigType [$net getSigType]
    }
    set straps 0
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia] || [$wire getTechLayer] ne $bump_layer} continue
        set pin [odb::dbBPin_create $bterm]
        odb::dbBox_create $pin $bump_layer [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]
        $pin setPlacementStatus FIRM
        incr straps
      }
    }
    if {!$straps} {
      error "handoff: $name has no M9 strap for its pins"
    }
    puts "handoff: $straps M9 straps are pins of $name"
  }
  write_abstract_lef -bloat_occupied_layers $handoff_dir/jam_top.lef
  puts "handoff: wrote $handoff_dir/jam_top.lef"
}
