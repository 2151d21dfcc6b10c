# Top-level floorplan

source flow/common/session.tcl
source flow/common/checks.tcl
source flow/common/reports.tcl
source flow/top/session.tcl

# Read the netlist and its constraints
read_views {slow fast}
read_partition_views {slow fast} 1
read_verilog $build_dir/synth.v
link_design jam_top
read_constraints $::env(TOP_SDC_FUNC)
set_flow_rc

# Find the row site
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach lib [$db getLibs] {
  set row_site [$lib findSite $site]
  if {$row_site ne "NULL"} break
}
set site_width [expr {[$row_site getWidth] / double($dbu)}]
set row_height [expr {[$row_site getHeight] / double($dbu)}]

# Measure the partitions
foreach partition {jam_slice jam_match} {
  set master [$db findMaster $partition]
  set width($partition) [expr {[$master getWidth] / double($dbu)}]
  set height($partition) [expr {[$master getHeight] / double($dbu)}]
  puts [format "floorplan: %s is %.3f by %.3f um" $partition $width($partition) $height($partition)]
}

# Order the strip from west to east
# The outer channels hold the port registers of slices 0 and 3 and the logic that only those feed,
# so they take the narrow end of their 10 to 12 um range, with room for the track snap below. The
# channels beside the match take the combine logic at the full 12 um.
set scan_margin 5.0
set outer_channel 10.5
set match_channel 12.0
set trigger_margin 13.0
set strip [list \
  gap $scan_margin u_slice0 R0 gap $outer_channel u_slice1 R0 gap $match_channel \
  u_match R0 gap $match_channel u_slice2 MY gap $outer_channel u_slice3 MY gap $trigger_margin]

# Size the die from the partitions, in whole sites and rows
set strip_height [expr {max($height(jam_slice), $height(jam_match))}]
set die_height [expr {ceil($strip_height / $row_height - 1e-6) * $row_height}]
set die_width 0.0
foreach {item value} $strip {
  if {$item eq "gap"} {
    set die_width [expr {$die_width + $value}]
  } else {
    set die_width [expr {$die_width + $width([[[$block findInst $item] getMaster] getName])}]
  }
}
set die_width [expr {ceil($die_width / $site_width - 1e-6) * $site_width}]
puts [format "floorplan: strip %.3f by %.3f um" $die_width $die_height]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 0 $die_width $die_height]
source $platform_dir/openRoad/make_tracks.tcl

# Remove the first and last row, so that the channels' outer rails and their vias stay inside the die
set die_top [expr {round($die_height * $dbu)}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] == 0 || [$box yMax] == $die_top} {
    odb::dbRow_destroy $row
  }
}

# Place the partitions from west to east, slices 2 and 3 mirrored
# place_macro moves each one onto the routing tracks, up to a track either way. Step a partition
# back while its channel is wider than planned, so that no channel exceeds the specification's 12 um.
set east 0.0
set partitions {}
foreach {item value} $strip {
  if {$item eq "gap"} {
    set gap $value
    continue
  }
  set x [expr {$east + $gap}]
  set inst [$block findInst $item]
  for {set step 0} {$step < 10} {incr step} {
    $inst setPlacementStatus UNPLACED
    place_macro -macro_name $item -location [list $x 0] -orientation $value
    set west [expr {[[$inst getBBox] xMin] / double($dbu)}]
    if {$west - $east <= $gap + 1e-6} break
    set x [expr {$x - 0.012}]
  }
  lappend partitions $item
  set east [expr {[[$inst getBBox] xMax] / double($dbu)}]
}

# Report the margins and channels as placed
set halo [partition_halo]
set report [open $report_dir/floorplan_channels.txt w]
foreach gap [strip_gaps $halo] {
  lassign $gap name row_west row_east west east
  set line [format "%-16s %8.3f %8.3f %7.3f um" $name $west $east [expr {$east - $west}]]
  puts "floorplan: $line"
  puts $report $line
  set gap_of($name) $gap
}
close $report

# Cut the rows at the partitions, with taps at every row end
# With no rows over the partitions no cell can be placed there, so they need no placement blockage.
# The halo keeps a few sites between the top's rows and each partition's own edge cells. The
# vertical halo spans the die, so that no row is left over a partition shorter than the strip.
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell -halo_width_x $halo \
  -halo_width_y $die_height

# Swap the top's flops for their scan twins, with the enable on scan_en
# The reset synchronizer's two flops clear asynchronously, have no scan twin and stay out of the chains.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  if {![regexp {^(DFF\w+)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> kind suffix]} continue
  if {[string match DFFASR* $kind]} {
    incr kept
    continue
  }
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block [$db findMaster [dict get $scan_twins $kind]_ASAP7_75t_$suffix] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}
puts "floorplan: $swapped flops swapped to scan twins, $kept synchronizer flops kept"

# The driver of a net, or NULL for a port or a partition pin
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && ![[[$iterm getInst] getMaster] isBlock]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# Whether a net reaches a partition other than the named one
proc reaches_other {net partition} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock] && [$inst getName] ne $partition} {
      return 1
    }
  }
  return 0
}

# Collect a slice's port registers: flops that capture its outputs, flops that drive its inputs
# directly or through one buffer or inverter, and the clock gates that serve only these. The pins
# may be limited to those that match a pattern, or to those that don't.
proc port_registers {partition {pattern *} {matching 1}} {
  set block [ord::get_db_block]
  set members {}
  foreach iterm [[$block findInst $partition] getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    if {[string match $pattern [[$iterm getMTerm] getName]] != $matching} continue
    if {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        if {[string match SDFH* [[[$load getInst] getMaster] getName]] && [[$load getMTerm] getName] eq "D"} {
          lappend members [$load getInst]
        }
      }
      continue
    }
    if {[reaches_other $net $partition]} continue
    set driver [net_driver $net]
    if {$driver eq "NULL"} continue
    if {[regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
      set input [[$driver findITerm A] getNet]
      if {[reaches_other $input $partition]} continue
      lappend members $driver
      set driver [net_driver $input]
      if {$driver eq "NULL"} continue
    }
    if {[string match SDFH* [[$driver getMaster] getName]]} {
      lappend members $driver
    }
  }
  set members [lsort -unique $members]
  set gates {}
  foreach flop $members {
    if {[string match SDFH* [[$flop getMaster] getName]]} {
      lappend gates [net_driver [[$flop findITerm CLK] getNet]]
    }
  }
  foreach gate [lsort -unique $gates] {
    if {$gate eq "NULL" || ![string match ICG* [[$gate getMaster] getName]]} continue
    set only 1
    foreach load [[[$gate findITerm GCLK] getNet] getITerms] {
      if {[$load isInputSignal] && [lsearch -exact $members [$load getInst]] < 0} {
        set only 0
      }
    }
    if {$only} {
      lappend members $gate
    }
  }
  return $members
}

# Collect the logic that only a slice's capturing port registers feed
# Such logic (slice 0's first Horner product, for example) stands beside those registers, so only
# its result crosses the next slice.
proc capture_cone {registers} {
  set inside {}
  set frontier {}
  foreach inst $registers {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set d_net [[$inst findITerm D] getNet]
    if {$d_net eq "NULL" || [net_driver $d_net] ne "NULL"} continue
    dict set inside $inst 1
    lappend frontier [[$inst findITerm QN] getNet]
  }
  set cone {}
  while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
      if {$net eq "NULL"} continue
      foreach load [$net getITerms] {
        set inst [$load getInst]
        set name [[$inst getMaster] getName]
        if {![$load isInputSignal] || [dict exists $inside $inst] || [[$inst getMaster] isBlock]} continue
        if {[regexp {^(SDFH|DFF|ICG|TIE)} $name]} continue
        set fed 1
        foreach iterm [$inst getITerms] {
          if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
          set driver [net_driver [$iterm getNet]]
          if {$driver eq "NULL" || (![dict exists $inside $driver] && ![string match TIE* [[$driver getMaster] getName]])} {
            set fed 0
            break
          }
        }
        if {!$fed} continue
        dict set inside $inst 1
        lappend cone $inst
        foreach iterm [$inst getITerms] {
          if {[$iterm isOutputSignal]} {
            lappend next [$iterm getNet]
          }
        }
      }
    }
    set frontier $next
  }
  return $cone
}

# Collect the trigger's output registers, with any buffer before the port
set trigger_cells {}
foreach bterm [$block getBTerms] {
  if {![string match trig* [$bterm getName]]} continue
  set driver [net_driver [$bterm getNet]]
  while {$driver ne "NULL"} {
    lappend trigger_cells $driver
    if {![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} break
    set driver [net_driver [[$driver findITerm A] getNet]]
  }
}

# Add the trigger registers' own reset register
set trigger_resets 0
foreach inst [$block getInsts] {
  if {[string match u_trigger.trig_rst_n* [$inst getName]]} {
    lappend trigger_cells $inst
    incr trigger_resets
  }
}
if {$trigger_resets != 1} {
  error "floorplan: found $trigger_resets reset registers of the trigger registers, expected one"
}

# Fence each slice's port registers and the logic that only they feed into the channel at its pins,
# and the trigger registers into their margin
# Placement splits the rest of the combine logic between the channels and adds it to these groups.
# The outer slices' partial syndromes are captured in the inner channels instead. Captured at their
# own pins, slice 0's syndrome crossed slice 1 and the match on its way into the syndrome sum and its
# logarithm, a setup miss of 181 ps at sign-off (run P11), while its capture path has no logic.
set inward_pins part_rx_*
foreach {group slice channel} {
  outer_west u_slice0 channel_0_1
  combine_west u_slice1 channel_1_match
  combine_east u_slice2 channel_match_2
  outer_east u_slice3 channel_2_3
} {
  if {$group in {outer_west outer_east}} {
    set registers [port_registers $slice $inward_pins 0]
  } else {
    set registers [port_registers $slice]
  }
  set members($group) [concat $registers [capture_cone $registers]]
}
foreach {group slice} {combine_west u_slice0 combine_east u_slice3} {
  set registers [port_registers $slice $inward_pins 1]
  lappend members($group) {*}$registers {*}[capture_cone $registers]
}
foreach {group channel} {outer_west channel_0_1 combine_west channel_1_match combine_east channel_match_2 outer_east channel_2_3} {
  fence $group $gap_of($channel) [lsort -unique $members($group)]
}
fence trigger $gap_of(trigger_margin) $trigger_cells

# Place RX and TX ports under and over their slice pins
# Each port stands at the position and length of the partition pin that its net reaches, so the
# south and north buses keep the PCS lane order through the mirrored slices, but two layers up, in
# the same direction, and at least that layer's width. A port drawn inside the partition pin, on
# its layer, stopped the extractor (ODB-0420, "tilepin inside iterm") in runs P8 and P9, which
# passed with the same ports moved up to M7. The router joins each port to its pin by a via stack.
set edge_ports 0
set port_layers {}
set tech [[ord::get_db] getTech]
foreach bterm [$block getBTerms] {
  set port [$bterm getName]
  if {![regexp {^(rx|tx)[0-3]_} $port]} continue
  foreach iterm [[$bterm getNet] getITerms] {
    if {![[[$iterm getInst] getMaster] isBlock]} continue
    set box [$iterm getBBox]
    set pin_layer [[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
    set layer [$tech findRoutingLayer [expr {[$pin_layer getRoutingLevel] + 2}]]
    set layer_width [expr {[$layer getWidth] / double($dbu)}]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set pin_y [expr {[string match rx* $port] ? 0.0 : $die_height}]
    if {[$layer getDirection] eq "VERTICAL"} {
      set size [list [expr {max([$box dx] / double($dbu), $layer_width)}] [expr {[$box dy] / double($dbu)}]]
    } else {
      set size [list [expr {[$box dx] / double($dbu)}] [expr {max([$box dy] / double($dbu), $layer_width)}]]
    }
    place_pin -pin_name $port -layer [$layer getName] -location [list $pin_x $pin_y] -pin_size $size \
      -force_to_die_boundary
    dict incr port_layers [$layer getName]
    incr edge_ports
    break
  }
}
puts "floorplan: $edge_ports RX and TX ports placed over the slice pins, on [join $port_layers {, }]"

# Place the clock at the middle of the south edge, on M7 over the match
# On M5 the port lay on u_match's evt_trig[13] pin, a short that the router did not mark and the
# top's wiring trace found (run P10). M7 is two levels above the partitions' pins, as for RX and TX.
set clock_layer [$tech findLayer M7]
set clock_width [expr {max(0.024, [$clock_layer getWidth] / double($dbu))}]
place_pin -pin_name clk -layer M7 -location [list [expr {$die_width / 2}] 0] -pin_size [list $clock_width 0.24] \
  -force_to_die_boundary

# Spread a list of ports evenly along the west or east edge
proc place_side {ports x} {
  global die_height
  set pitch [expr {($die_height - 4.0) / [llength $ports]}]
  set y [expr {2.0 + $pitch / 2}]
  foreach port $ports {
    place_pin -pin_name $port -layer M4 -location [list $x $y] -pin_size {0.24 0.024} -force_to_die_boundary
    set y [expr {$y + $pitch}]
  }
}

# Place the trigger on the east edge
set trigger_ports {}
for {set bit 0} {$bit < 16} {incr bit} {
  lappend trigger_ports "trig\[$bit\]"
}
place_side $trigger_ports $die_width

# Place reset, scan and test ports on the west edge
set west_ports {rst_n test_mode scan_en}
for {set chain 0} {$chain < 44} {incr chain} {
  lappend west_ports "scan_in\[$chain\]" "scan_out\[$chain\]"
}
place_side $west_ports 0.0

# Check that every port is placed
set unplaced 0
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    puts "floorplan: port [$bterm getName] has no place"
    incr unplaced
  }
}
if {$unplaced > 0} {
  error "floorplan: $unplaced ports have no place"
}

check_macros
report_stage floorplan
write_db $build_dir/floorplan.odb
puts "floorplan: wrote $build_dir/floorplan.odb"
