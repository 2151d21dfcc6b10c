# Partition floorplan and scan check

set level $::env(LEVEL)
set settings $::env(SETTINGS)
set database $::env(CHECK_DB)
set chain_file $::env(CHAIN_FILE)

# Targets of the specification
set utilization_targets {jam_slice 52.0 jam_match 54.0}
set required_max_layer M5
set required_supply_layer M5
set required_halo 2.0
set required_chains 8
set macro_masters {jam_slice fakeregfile_64x64 jam_match fakeram7_256x32}

set misses 0
proc result {ok item detail} {
  global misses
  if {$ok} {
    puts "PASS $item: $detail"
  } else {
    puts "FAIL $item: $detail"
    incr misses
  }
}

puts "check_floorplan: $level, settings $settings, database $database"
source $settings
read_db $database
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# Settings against the targets
result [expr {$utilization_target == [dict get $utilization_targets $level]}] "settings utilization" \
  "target $utilization_target%, required [dict get $utilization_targets $level]%"
result [expr {$max_routing_layer eq $required_max_layer}] "settings routing layers" \
  "$min_routing_layer to $max_routing_layer, required up to $required_max_layer"
result [expr {$supply_pin_layer eq $required_supply_layer}] "settings supply pins" \
  "$supply_pin_layer, required $required_supply_layer"
result [expr {$macro_halo >= $required_halo}] "settings halo" "$macro_halo um, required $required_halo um"
result [expr {$scan_chain_count == $required_chains}] "settings scan chains" "$scan_chain_count, required $required_chains"
result [expr {$macro_master eq [dict get $macro_masters $level]}] "settings macro" "$macro_master"

# Utilization: standard cells (taps and fill aside) and macros over the core
set cells 0.0
set macros {}
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + $area}]
  } elseif {![regexp {^(TAPCELL|FILL|DECAP)} [$master getName]]} {
    set cells [expr {$cells + $area}]
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set utilization [expr {100.0 * ($cells + $macro_area) / $core_area}]
result [expr {abs($utilization - $utilization_target) <= $utilization_tolerance}] "utilization" \
  [format "%.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2), target %.1f%% within %.1f" \
    $utilization $cells $macro_area $core_area $utilization_target $utilization_tolerance]

# Macros: count, orientation and keep-out
result [expr {[llength $macros] == 4}] "macro count" "[llength $macros] of $macro_master"
set halo [expr {round($macro_halo * $dbu)}]
foreach macro $macros {
  set name [$macro getName]
  set orient [$macro getOrient]
  result [expr {[[$macro getMaster] getName] eq $macro_master && $orient in $macro_orientations}] "macro $name" \
    "[[$macro getMaster] getName] $orient, allowed $macro_orientations"
  set box [$macro getBBox]
  set x0 [expr {[$box xMin] - $halo}]
  set y0 [expr {[$box yMin] - $halo}]
  set x1 [expr {[$box xMax] + $halo}]
  set y1 [expr {[$box yMax] + $halo}]
  set intruders 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set ibox [$inst getBBox]
    if {[$ibox xMin] < $x1 && [$ibox xMax] > $x0 && [$ibox yMin] < $y1 && [$ibox yMax] > $y0} {
      incr intruders
    }
  }
  result [expr {$intruders == 0}] "keep-out $name" "$intruders cells within $macro_halo um"
}

# Pin sides and layers
set die [$block getDieArea]
set max_level [[$tech findLayer $max_routing_layer] getRoutingLevel]
set wrong_side {}
set wrong_layer {}
set signal_pins 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  incr signal_pins
  set bpins [$bterm getBPins]
  if {![llength $bpins]} {
    lappend wrong_side "$name unplaced"
    continue
  }
  set box [lindex [[lindex $bpins 0] getBoxes] 0]
  set distances [list \
    south [expr {[$box yMin] - [$die yMin]}] north [expr {[$die yMax] - [$box yMax]}] \
    west [expr {[$box xMin] - [$die xMin]}] east [expr {[$die xMax] - [$box xMax]}]]
  set side ""
  set nearest ""
  foreach {edge distance} $distances {
    if {$nearest eq "" || $distance < $nearest} {
      set side $edge
      set nearest $distance
    }
  }
  set wanted ""
  foreach {pattern edge} $pin_sides {
    if {[string match $pattern $name]} {
      set wanted $edge
      break
    }
  }
  if {$side ne $wanted} {
    lappend wrong_side "$name on $side, wanted [expr {$wanted eq {} ? {none} : $wanted}]"
  }
  if {[[$box getTechLayer] getRoutingLevel] > $max_level} {
    lappend wrong_layer "$name on [[$box getTechLayer] getName]"
  }
}
result [expr {![llength $wrong_side]}] "pin sides" "$signal_pins pins, [llength $wrong_side] misplaced [lrange $wrong_side 0 4]"
result [expr {![llength $wrong_layer]}] "pin layers" "[llength $wrong_layer] above $max_routing_layer [lrange $wrong_layer 0 4]"

# Supply pins and grid on the partition's layers
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set top_level 0
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      set layer [$sbox getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
        set top_level [$layer getRoutingLevel]
      }
    }
  }
  set pin_layers {}
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend pin_layers [[$box getTechLayer] getName]
      }
    }
  }
  set pin_layers [lsort -unique $pin_layers]
  result [expr {$top_level <= $max_level && $pin_layers eq $supply_pin_layer}] "grid $net_name" \
    "top grid level $top_level, pins on [expr {$pin_layers eq {} ? {none} : $pin_layers}]"
}

# Signal wires, if any, stay on the partition's layers
set high_wires 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  foreach {layer_name} [lsort -unique [odb::dbWire_getLayers $wire]] {
    if {[[$tech findLayer $layer_name] getRoutingLevel] > $max_level} {
      incr high_wires
    }
  }
}
result [expr {$high_wires == 0}] "signal wires" "$high_wires nets above $max_routing_layer"

# A net and every net behind the buffers and inverters that repair added on it
proc buffered_nets {net} {
  set nets [list $net]
  for {set i 0} {$i < [llength $nets] && $i < 200} {incr i} {
    foreach iterm [[lindex $nets $i] getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} continue
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $nets
}

# The scan flop whose SI one of the nets reaches
proc next_scan_flop {nets} {
  foreach net $nets {
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SI"} {
        return [$iterm getInst]
      }
    }
  }
  return ""
}

# Scan chains traced through the netlist, from scan_in[i] to scan_out[i]
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
set other_flops 0
foreach inst [$block getInsts] {
  if {[string match DFF* [[$inst getMaster] getName]]} {
    incr other_flops
  }
}
result [expr {$other_flops == 0}] "scan flops" "$scan_flops scan flops, $other_flops flops without scan"
set lengths {}
set traced 0
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set in_port [$block findBTerm "scan_in\[$chain\]"]
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  if {$in_port eq "NULL" || $out_port eq "NULL" || [$in_port getNet] eq "NULL"} {
    result 0 "chain $chain" "scan ports missing"
    continue
  }
  set net [$in_port getNet]
  set length 0
  set ended 0
  while {$length <= $scan_flops} {
    set nets [buffered_nets $net]
    if {[$out_port getNet] in $nets} {
      set ended 1
      break
    }
    set next [next_scan_flop $nets]
    if {$next eq ""} break
    incr length
    set net [[$next findITerm QN] getNet]
    if {$net eq "NULL"} break
  }
  lappend lengths $length
  incr traced $length
  result $ended "chain $chain" "$length flops from scan_in\[$chain\] to scan_out\[$chain\]"
}
set spread [expr {[llength $lengths] ? [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] : 0}]
result [expr {[llength $lengths] == $required_chains && $traced == $scan_flops && $spread <= 1}] "chain balance" \
  "$traced of $scan_flops flops in [llength $lengths] chains, lengths differ by $spread"

# The chain order on file matches the netlist
set listed 0
set channel [open $chain_file]
foreach line [split [read $channel] "\n"] {
  if {$line ne "" && ![string match "#*" $line] && ![string match "chain *" $line]} {
    incr listed
  }
}
close $channel
result [expr {$listed == $traced}] "chain order file" "$listed flops listed in $chain_file"

if {$misses} {
  puts "check_floorplan: $misses misses"
  exit 1
}
puts "check_floorplan: all items met"
exit 0
