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

# Reach in um within which the far flops of a wide leaf net join another leaf of their gate
set leaf_reach 30.0

# A late clock group is hung one buffer higher only where that buffer stands within this reach in
# um. Hung higher without a limit, leaves drew long wires onto their gate's upper nets, which made
# the whole gate 50 to 200 ps later on the global routes.
set clock_raise_reach 10.0

# Port registers clocked ahead of the flops' mean
# The hdr_* outputs have 200 ps inside the slice and missed setup by 40.5 ps at sign-off (run S5).
# The part_* registers are left at the mean, since their gates clock whole stages: led as well, they
# took the hold of the slice's internal paths to -108.6 ps at FF on S7's global routes. The crossing
# inputs are left at the mean too: a lead costs them setup, and their hold rests on the 30 ps minimum
# input delay of the budget. Sign-off allows port registers 50 ps from the mean.
set port_clock_patterns {hdr_*}
set port_clock_lead 25.0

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

# A second ECO round swaps cells in place on the routed result of the first, and routes nothing
# The full repair's new wires left setup 5.0 ps short on five outputs and one port register 0.6 ps
# over the port skew (run S14e). A second round that also routed again made the markers fewer but
# detoured a clock leaf around an SRAM (run S17).
set eco_rounds 6
set eco_swap_rounds {2 4 6}

# The third and fifth rounds repair only the nets over the slew limit and route the nets under the
# markers again, with the clock nets among them left in place, and the rounds after them swap cells
# for setup again
# After S14f's swap round, 24 of the 26 slew misses lay on two wide nets (a 78 um net of a BUFx16f
# and a fanout of 23 over 70 um), and 38 of the 48 markers on one clock root that passes the corner
# of lane 2's SRAM with twice the spacing. A stripped clock leaf across an SRAM column was routed
# around the column's corner in S17, so the clock nets keep their wires and the signal nets move.
# The nets routed again in the third round ran up to 200 um around the SRAM columns and missed the
# slew limit in their turn (S19d), which the fifth round repairs.
set eco_design_rounds {3 5}
set eco_keep_clock_rounds {3 5}

# Slew and capacitance margin in percent of these rounds' repair, and the longest wire in um that
# they leave without a repeater on the nets that miss
set eco_design_slew_margin 30
set eco_design_wire_length 40.0

# Layers on which these rounds block each SRAM's edge without pins, and the margin in um outside
# the SRAM by round
# With 0.1 um outside the SRAM, two stacked vias of a read data net beside lane 1 met the blockage
# (S19d), so the fifth round blocks the strip inside the SRAM only.
set eco_sealed_macro_layers {M4}
set eco_sealed_macro_margins {3 0.1 5 0.0}

# Flops clocked this many ps after the flops' mean have their leaf buffers swapped to SLVT in a swap
# round. On S14e, 117 flops on 8 leaves of the rewrite table were 30 to 58 ps late, among them the
# port register 50.6 ps past the port registers' mean.
set late_leaf_margin 30.0

# Buffer on an input port that meets logic directly, put by the tree stage on the ports that
# buffer_ports skips under case analysis, and by the ECO on any other
set port_buffer_cell BUFx4_ASAP7_75t_L
set held_input_ports {scan_en}

# Global routing capacity held back on every layer
# The platform's 0.25 left overflow at the east pin wall of the slice that the router worked on for
# over 20 minutes, while 0.05 routed in under a minute with 56% use of M2 and no overflow.
set layer_adjustment 0.10

# Hold back more of M2 and M3, so that global routing moves wires from M2, where the detailed
# router met its pin access and end-of-line rules, to M4. At 0.30 on M2 the routing after the tree
# still had overflow after 50 iterations, and 0.25 cleared it. M4 stays at 0.10 for the east pin wall.
set layer_adjustments {M2 0.25 M3 0.15 M4 0.10 M5 0.05}

# Delay cells of hold repair legalized with one free site on each side
# S4's 32 router markers lay in two spots (x = 49 um, y = 19 to 27 um, and x = 127 to 134 um, y = 0
# to 9 um), among 59 and 148 HB4xp67 of hold repair around the RX and fix_chain port registers.
set hold_cell_masters {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set hold_cell_padding 1

# Delay cells of hold repair, after the tree and on the global routes
# On the global routes the repair took HB4xp67 (35.6 ps at FF where 19 ps were needed) and refused
# it on the crossing inputs, whose setup then fell short. With the two smaller ones it closed them
# on S7's global routes (cfg_data[22]: hold +8.4 ps, setup +28.3 ps). After the tree, on placement
# estimates, the two smaller ones strung up to nine cells on RX paths and left -76.6 ps of setup.
set tree_delay_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set hold_delay_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L}

# Hold repair after the tree, on placement estimates, or only on the global routes
# Repaired on placement estimates, before the leaves had their global routes, S13 took 4,316 delay
# cells at the tree and ended with 6.35% of the cell area in them, hold -2.0 ps at FF on the global
# routes. Repaired there only, S14 took 5,196 smaller ones, 4.86% of the area, and met hold at
# both corners. In S7, 466 of the 715 register pins fed straight by a delay cell held more than
# 20 ps of hold slack at the end.
set tree_hold_repair 0

# Rounds of hold repair, and the worst endpoints left out after each
set hold_rounds 6
set hold_round_endpoints 10

# Clock trim passes on the global routes
set groute_trim_passes 4

# Repair margins on the global routes, slew and capacitance in percent, setup in ps
# The hdr_* outputs missed setup by 40.5 ps at sign-off (run S5) after repair at 0 ps here.
set groute_slew_margin 20
set groute_cap_margin 10
set groute_setup_margin 10.0

# Clock procedures of the slice

# Flops that take an input port matching the patterns through buffers, or drive an output port
# matching them through buffers and inverters, by name without escapes
proc port_flops {patterns} {
  set flops {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set match 0
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        set match 1
      }
    }
    set net [$bterm getNet]
    if {!$match || $net eq "NULL"} continue
    if {[$bterm getIoType] eq "INPUT"} {
      foreach flop [lindex [port_register_path $net 0] 0] {
        dict set flops [string map {\\ {}} [$flop getName]] 1
      }
      continue
    }
    for {set depth 0} {$depth < 6} {incr depth} {
      set driver [clock_driver $net]
      if {$driver eq ""} break
      set master [[$driver getMaster] getName]
      if {[string match SDFH* $master]} {
        dict set flops [string map {\\ {}} [$driver getName]] 1
        break
      }
      if {![regexp {^(BUF|INV|HB)} $master]} break
      set net [[$driver findITerm A] getNet]
      if {$net eq "NULL"} break
    }
  }
  return $flops
}

# Clock groups (clock gates, clusters, SRAM buffers) that hold any of the flops
proc groups_holding {flops} {
  set names {}
  foreach group [clock_groups] {
    lassign $group inst input output pins
    foreach pin $pins {
      set name [string map {\\ {}} [get_full_name $pin]]
      if {[dict exists $flops [string range $name 0 [expr {[string last / $name] - 1}]]]} {
        lappend names [$inst getName]
        break
      }
    }
  }
  return $names
}

# Net at the root of a leaf net, up through buffers and inverters
proc clock_root {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    set driver [clock_driver $net]
    if {$driver eq "" || ![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
      return $net
    }
    set input [[$driver findITerm A] getNet]
    if {$input eq "NULL"} {
      return $net
    }
    set net $input
  }
  return $net
}

# Leaf nets of the built tree: clock nets driven by a buffer and loaded by flops, as
# {net driver sinks} by root net
proc leaf_nets {} {
  set leaves {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
        lappend sinks $iterm
      }
    }
    if {[llength $sinks]} {
      dict lappend leaves [[clock_root $net] getName] [list $net $driver $sinks]
    }
  }
  return $leaves
}

# Move the far groups of each leaf net that spans more than twice extent microns onto the nearest
# other leaf of the same clock gate, within reach. Every leaf below one gate carries the same clock,
# and no buffer is added, so the nets above the leaves keep their length. A group without such a
# neighbour gets a copy of the leaf buffer, fed from the leaf buffer's own input net.
proc rehome_wide_leaves {extent reach} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set limit [expr {2.0 * $extent * $dbu}]
  set reach_dbu [expr {$reach * $dbu}]
  set wide 0
  set moved 0
  set copies 0
  dict for {root leaves} [leaf_nets] {
    set drivers {}
    foreach leaf $leaves {
      lassign $leaf net driver sinks
      lassign [$driver getAvgXY] found x y
      lappend drivers [list $net $x $y]
    }
    foreach leaf $leaves {
      lassign $leaf net driver sinks
      set xs {}
      set ys {}
      foreach iterm $sinks {
        lassign [$iterm getAvgXY] found x y
        lappend xs $x
        lappend ys $y
      }
      if {[llength $sinks] < 2} continue
      set span [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs], \
        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
      if {$span <= $limit} continue
      incr wide
      lassign [$driver getAvgXY] found driver_x driver_y
      set buffer [$driver getInst]
      set feed [[$buffer findITerm A] getNet]

      # Keep the group nearest the leaf buffer, and send every other group to its nearest neighbour
      set groups {}
      foreach group [split_by_location $sinks [llength $sinks] [expr {round($extent * $dbu)}]] {
        set sum_x 0.0
        set sum_y 0.0
        foreach iterm $group {
          lassign [$iterm getAvgXY] found x y
          set sum_x [expr {$sum_x + $x}]
          set sum_y [expr {$sum_y + $y}]
        }
        set x [expr {$sum_x / [llength $group]}]
        set y [expr {$sum_y / [llength $group]}]
        lappend groups [list [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $x $y $group]
      }
      set groups [lsort -real -index 0 $groups]
      foreach entry [lrange $groups 1 end] {
        lassign $entry distance x y group
        set nearest ""
        set nearest_distance $reach_dbu
        foreach candidate $drivers {
          lassign $candidate other other_x other_y
          if {$other eq $net} continue
          set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
          if {$distance <= $nearest_distance} {
            set nearest $other
            set nearest_distance $distance
          }
        }
        if {$nearest eq ""} {
          set copy [make_clock_buffer [$buffer getName]_part_[incr copies] [[$buffer getMaster] getName] \
            [expr {$x / $dbu}] [expr {$y / $dbu}]]
          [$copy findITerm A] connect $feed
          set nearest [[$copy findITerm Y] getNet]
        }
        foreach iterm $group {
          $iterm disconnect
          $iterm connect $nearest
          incr moved
        }
      }
    }
  }
  puts "clock: $wide leaf nets wider than [expr {2.0 * $extent}] um, $moved flops moved to a neighbouring leaf of their gate, $copies leaf buffers copied"
}

# Clock groups as {inst input pins kind}: the clock gates, clusters and SRAM buffers, each with the
# flops or SRAM pins below it
proc trim_groups {} {
  set found {}
  foreach group [clock_groups] {
    lassign $group inst input output pins
    set name [$inst getName]
    if {[string match clkcluster_* $name]} {
      set kind clusters
    } elseif {[string match clksram_* $name]} {
      set kind srams
    } elseif {[string match ICG* [[$inst getMaster] getName]]} {
      set kind gates
    } else {
      continue
    }
    lappend found [list $inst $input $pins $kind]
  }
  return $found
}

# Clock groups as {inst input pins kind} down to the leaves: every buffer or clock gate that drives
# flops or SRAM clock pins directly, with those pins
proc leaf_groups {} {
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [clock_driver $net]
    if {$driver eq ""} continue
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set input [$driver findITerm CLK]
      set kind gates
    } elseif {[string match BUF* $master]} {
      set input [$driver findITerm A]
      set kind [expr {[string match clksram_* [$driver getName]] ? "srams" : "leaves"}]
    } else {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[string match SDFH* [[$inst getMaster] getName]] || [[$inst getMaster] isBlock]} {
        lappend pins [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
      }
    }
    if {[llength $pins]} {
      lappend found [list $driver $input $pins $kind]
    }
  }
  return $found
}

# The clock gate above a clock pin, through buffers, or nothing
proc clock_gate_above {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    set driver [clock_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      return $driver
    }
    if {![string match BUF* $master]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# Plan the trim of clock groups against a target, as {instance steps kind} with steps above zero
# to add delay buffers and below zero to take them out. Groups named in leads, or below a clock gate
# named there, aim that many ps ahead of the target, and SRAMs macro_lead ahead.
proc plan_clock_trim {groups target leads macro_lead tolerance step} {
  set plan {}
  foreach group $groups {
    lassign $group inst input pins kind
    set aim $target
    if {$kind eq "srams"} {
      set aim [expr {$target - $macro_lead}]
    }
    set owner [$inst getName]
    if {$kind eq "leaves" && ![dict exists $leads $owner]} {
      set gate [clock_gate_above $input]
      if {$gate ne ""} {
        set owner [$gate getName]
      }
    }
    if {[dict exists $leads $owner]} {
      set aim [expr {$target - [dict get $leads $owner]}]
    }
    set miss [expr {[mean_arrival $pins] - $aim}]
    if {abs($miss) <= $tolerance} continue
    set steps [expr {max(1, round(abs($miss) / $step))}]
    lappend plan [list [$inst getName] [expr {$miss < 0 ? $steps : -$steps}] $kind]
  }
  return $plan
}

# Hang a clock pin one buffer further up the tree, where the buffer above stands within reach um
# of the one that drives the pin now, so that no net gains a long wire. Never past a clock gate,
# and never onto a net that a clock gate drives, whose single-drive cell is too weak for more load.
# Returns 1 when hung.
proc raise_clock_pin {input reach} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set driver [clock_driver [$input getNet]]
  if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]] \
    || [string match clkdelay_* [$driver getName]]} {
    return 0
  }
  set earlier [[$driver findITerm A] getNet]
  if {$earlier eq "NULL"} {
    return 0
  }
  set above [clock_driver $earlier]
  if {$above eq "" || [string match ICG* [[$above getMaster] getName]]} {
    return 0
  }
  lassign [$driver getLocation] x y
  lassign [$above getLocation] above_x above_y
  if {abs($x - $above_x) + abs($y - $above_y) > $reach * $dbu} {
    return 0
  }
  $input disconnect
  $input connect $earlier
  return 1
}

# Carry out a trim plan. A late group first loses the delay buffers in front of it. One with none
# left is hung one buffer further up the tree, or where that would reach its clock gate's own net,
# the clock gate is, and a later pass delays it again to its target. Returns the number of changes.
proc apply_clock_trim {plan delay_master raise_reach} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set added 0
  set removed 0
  set raised 0
  set released {}
  set raised_gates {}

  # Number new delay buffers after those of earlier stages
  if {![info exists ::clock_delay_count]} {
    set ::clock_delay_count 0
    foreach inst [$block getInsts] {
      if {[regexp {^clkdelay_(\d+)$} [$inst getName] -> index]} {
        set ::clock_delay_count [expr {max($::clock_delay_count, $index)}]
      }
    }
  }

  foreach entry $plan {
    lassign $entry name steps kind
    set inst [$block findInst $name]
    if {$kind eq "gates"} {
      set input [$inst findITerm CLK]
    } else {
      set input [$inst findITerm A]
    }
    set net [$input getNet]
    if {$steps > 0} {
      lassign [$input getAvgXY] found pin_x pin_y
      $input disconnect
      set feed $net
      for {set stage 0} {$stage < $steps} {incr stage} {
        set delay [make_clock_buffer clkdelay_[incr ::clock_delay_count] $delay_master \
          [expr {$pin_x / double($dbu)}] [expr {$pin_y / double($dbu)}]]
        [$delay findITerm A] connect $feed
        set feed [[$delay findITerm Y] getNet]
        incr added
      }
      $input connect $feed
      continue
    }
    set left [expr {-$steps}]
    while {$left > 0} {
      set driver [clock_driver $net]
      if {$driver eq "" || ![string match clkdelay_* [$driver getName]] || [llength [$net getITerms]] > 2} break
      set earlier [[$driver findITerm A] getNet]
      $input disconnect
      $input connect $earlier
      lappend released $net
      set net $earlier
      incr removed
      incr left -1
    }
    if {!$left} continue
    if {$kind eq "gates"} {
      set gate $inst
    } elseif {$kind ne "leaves"} {
      continue
    } elseif {[set left_net [$input getNet]] ne "NULL" && [raise_clock_pin $input $raise_reach]} {
      lappend released $left_net
      incr raised
      continue
    } else {
      set gate [clock_gate_above $input]
    }
    if {$gate eq "" || [dict exists $raised_gates [$gate getName]]} continue
    dict set raised_gates [$gate getName] 1
    set left_net [[$gate findITerm CLK] getNet]
    if {[raise_clock_pin [$gate findITerm CLK] $raise_reach]} {
      lappend released $left_net
      incr raised
    }
  }

  # Take out the buffers and delay cells left with no load, down the nets that they were fed by.
  # A buffer whose loads were all hung further up kept a net of its own pin alone, which global
  # routing gives no guide, and detailed routing stopped on its pin with DRT-0222 (S24).
  set swept 0
  foreach name [lsort -unique [lmap net $released {$net getName}]] {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![has_loads $net]} {
      set before [llength [$block getInsts]]
      sweep_unloaded $net
      incr swept [expr {$before - [llength [$block getInsts]]}]
    }
  }
  if {$swept} {
    puts "clock: trim took out $swept cells left with no load"
  }
  puts "clock: trim added $added delay buffers, took out $removed and raised $raised clock pins"
  return [expr {$added + $removed + $raised}]
}

# Spread of the flops' late arrivals, printed
proc report_flop_spread {label} {
  set times {}
  foreach pin [dict get [clock_sink_pins] flops] {
    lappend times [get_property $pin arrival_max_rise]
  }
  set times [lsort -real $times]
  puts [format "clock: %s, flops from %.1f to %.1f ps, mean %.1f ps" $label [lindex $times 0] [lindex $times end] \
    [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]]
}

# Lead of each group that holds port registers of the given patterns
proc port_group_leads {patterns lead} {
  set leads {}
  foreach name [groups_holding [port_flops $patterns]] {
    dict set leads $name $lead
  }
  puts "clock: [dict size $leads] clock groups hold port registers of [join $patterns {, }]: [join [dict keys $leads] {, }]"
  return $leads
}

# Put a buffer at the pin of each input port that meets logic directly
# buffer_ports skips inputs under case analysis, which holds scan_en in functional mode.
proc buffer_held_inputs {ports master} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  foreach name $ports {
    set bterm [$block findBTerm $name]
    set box [$bterm getBBox]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - 2 * $dbu)}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - $dbu)}]
    insert_buffer -buffer_cell $master -net [get_nets [[$bterm getNet] getName]] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name input_$name
    puts "clock: port buffer on $name"
  }
}

# Repair hold with the test controls timed from their pins and their setup taken off, so that
# the shift paths are repaired without the scan enable's tree, which misses setup at 1 GHz by far,
# blocking every fix that shares a path with it
# Hold repair may size a port buffer down to a delay cell, which then drives the long wire behind
# it (run S7: rx_data[254] through an HB2xp67 into 28.7 fF, 464 ps of slew and -82.0 ps of setup on
# the global routes). Such a buffer gets its master back, and the delay cell goes in front of it.
proc repair_hold_with_shift {margin buffer_percent cells} {
  time_test_controls core_clk
  set_false_path -setup -from [get_ports {scan_en test_mode}]
  set delay_cells [get_lib_cells $cells]
  unset_dont_use $delay_cells
  set masters [port_buffer_masters]
  repair_hold_past_stuck $margin $buffer_percent
  restore_port_buffers $masters
  set_dont_use $delay_cells
  unset_path_exceptions -setup -from [get_ports {scan_en test_mode}]
  hold_test_controls
}

# Repair hold in rounds, each time leaving out the endpoints that the last round could not close
# repair_timing stops at the first endpoint that it cannot repair: on S7's global routes, an RX
# path with no setup to spare left the crossing inputs at -21.3 ps after 10 buffers.
proc repair_hold_past_stuck {margin buffer_percent} {
  set left_out {}
  for {set round 1} {$round <= $::hold_rounds} {incr round} {
    repair_timing -hold -hold_margin $margin -max_buffer_percent $buffer_percent
    set stuck {}
    foreach path_end [find_timing_paths -path_delay min -group_path_count $::hold_round_endpoints \
      -endpoint_path_count 1 -slack_max 0] {
      lappend stuck [get_property $path_end endpoint]
    }
    if {![llength $stuck]} break
    puts [format "clock: hold round %d leaves %d endpoints below 0, the worst %s, left out of the next" \
      $round [llength $stuck] [get_full_name [lindex $stuck 0]]]
    set_false_path -hold -to $stuck
    lappend left_out $stuck
  }
  foreach stuck $left_out {
    unset_path_exceptions -hold -to $stuck
  }
}

# Masters of the port buffers, by instance name
proc port_buffer_masters {} {
  set masters {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^(input|output)[_0-9]} [$inst getName]]} {
      dict set masters [$inst getName] [[$inst getMaster] getName]
    }
  }
  return $masters
}

# Put back port buffers that hold repair made delay cells, with the delay cell on their input
proc restore_port_buffers {masters} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]
  set restored 0
  dict for {name master} $masters {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    set now [[$inst getMaster] getName]
    if {$now eq $master || ![string match HB* $now]} continue
    $inst swapMaster [$db findMaster $master]
    set input [[$inst findITerm A] getNet]
    lassign [$inst getLocation] x y
    insert_buffer -buffer_cell $now -net [get_nets [$input getName]] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name ${name}_delay
    incr restored
  }
  puts "clock: $restored port buffers given their master back, each behind its delay cell"
}
