# Top-level power grid

source flow/common/session.tcl
source flow/common/checks.tcl

read_db $build_dir/floorplan.odb

# Connect every supply pin
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Grid of the channels and margins, with the mesh over the whole die
# The mesh on M8 and M9 carries the whole block's current from bumps 50 um apart on M9. M8 straps
# cover only a fifth of the height, since every stacked via under them also blocks the M6 tracks
# on which the top's buses cross the partitions. M9 blocks nothing below it and is made wide.
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.96 -pitch 2.16 -offset 0.6
add_pdn_stripe -grid top -layer M8 -width 0.8 -spacing 3.2 -pitch 8.0 -offset 1.6
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 1.0 -pitch 5.2 -offset 1.3

# Join the layers by stacked vias
# Cut pitches keep the stacked V5 to V7 and the V8 arrays at the rule deck's spacing, which
# pdngen's default arrays break.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M8} -cut_pitch {0.08 0.08}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# Join each partition's M5 supply pins to the M8 straps above it
set partitions {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend partitions [[$inst getMaster] getName]
  }
}
# The halo equals the rows' keep-out, so that no channel strap runs along a partition's edge.
set block [ord::get_db_block]
set site_width [expr {[[[lindex [$block getRows] 0] getSite] getWidth] / double([$block getDbUnitsPerMicron])}]
set halo [expr {10 * $site_width}]
define_pdn_grid -macro -cells [lsort -unique $partitions] -name partitions -voltage_domains CORE \
  -halo [list $halo 0 $halo 0]
# Give each stack three rows of cuts instead of the ten that fit under a strap. Its M6 and M7
# landings then cover about 0.2 um instead of 0.8 um of the strap's width, which frees eight of the
# thirteen M6 tracks that a full stack blocks across the whole partition. Three cuts a layer keep
# a slice's 372 stacks near 25 mOhm.
add_pdn_connect -grid partitions -layers {M5 M8} -cut_pitch {0.08 0.08} -max_rows 3

pdngen
check_supplies 0

# Count the stacked vias into the partitions
foreach net {VDD VSS} {
  set vias 0
  foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} {
        incr vias
      }
    }
  }
  puts "pdn: $net has $vias via arrays"
}

write_db $build_dir/pdn.odb
puts "pdn: wrote $build_dir/pdn.odb"
