# Partition ECO on the routed database

source flow/common/session.tcl
source flow/common/checks.tcl
source flow/common/reports.tcl
source flow/common/repair.tcl
source flow/common/scan.tcl
source flow/common/clock.tcl
source $::env(SETTINGS)
source $::env(BACKEND_SETTINGS)
set eco_script [info script]

# Levels without ECO settings of their own take the routing stage's margin and the platform's buffer
if {![info exists eco_setup_margin]} {
  set eco_setup_margin $setup_margin
}
if {![info exists port_buffer_cell]} {
  set port_buffer_cell $buffer_cell
}

# Read the views and a database for timing
proc open_database {file} {
  global min_routing_layer max_routing_layer clock_min_layer
  read_views {slow fast}
  read_db $file
  set ::clock_tree_built 1
  read_constraints $::env(SDC_FUNC)
  set_propagated_clock [all_clocks]
  set_flow_rc
  set_flow_dont_use
  set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_layer-$max_routing_layer
}

# Read an extraction for both corners, then the constraints, so that the port delays' reference
# register is chosen on extracted wires, then the extraction again, under which the SDC's loads
# are timed right
proc read_extraction {file} {
  global build_dir
  foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/$file
  }
  read_constraints $::env(SDC_FUNC)
  set_propagated_clock [all_clocks]
  foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/$file
  }
}

# Load the constraints of one mode over those in force
# read_sdc adds to the constraints, so scan_en is freed from functional mode's case analysis first.
proc load_mode {sdc} {
  unset_case_analysis [get_ports scan_en]
  read_constraints $sdc
  set_propagated_clock [all_clocks]
}

# Find what is left: setup or hold below zero in either corner, or a slew or capacitance miss
# Fanout is left to sign-off, because the timer's fanout count crashed here (signal 11 in
# CheckFanouts::check) on the routed slice.
proc eco_misses {} {
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  puts [format "eco: setup %.1f ps, hold %.1f ps, %d electrical misses" $setup $hold $electrical]
  return [expr {$setup < 0 || $hold < 0 || $electrical > 0}]
}

# Nets that drive a pin over the slew limit or that are over the capacitance limit, by name
proc electrical_miss_nets {} {
  with_output_to_variable report {
    report_check_types -max_slew -max_capacitance -violators
  }
  set nets {}
  foreach line [split $report "\n"] {
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line -> pin_name]} continue
    set pin [get_pins $pin_name]
    set net [get_nets -of_objects $pin]
    if {$net ne ""} {
      dict set nets [get_full_name $net] 1
    }
  }
  return [dict keys $nets]
}

# Nets under the markers that detailed routing left, by its report
proc marker_nets {report} {
  set names {}
  if {![file exists $report]} {
    return $names
  }
  set channel [open $report]
  foreach line [split [read $channel] "\n"] {
    if {![regexp {^\s*srcs:} $line]} continue
    foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
      if {$name ni $names} {
        lappend names $name
      }
    }
  }
  close $channel
  return $names
}

# Input ports that meet logic without a buffer first
# buffer_ports skips inputs under case analysis, which holds scan_en in functional mode.
proc unbuffered_inputs {} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set ports {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"} continue
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getName] in $clock_ports} continue
    set loads [$net getITerms]
    if {[llength $loads] == 0} continue
    if {[llength $loads] == 1 && [regexp {^(BUF|HB)} [[[[lindex $loads 0] getInst] getMaster] getName]]} continue
    lappend ports [$bterm getName]
  }
  return $ports
}

# A cell's master, place and connections
proc cell_state {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    lappend pins [[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "" : [$net getName]}]
  }
  return [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $pins]
}

# Two masters have the same footprint when their outlines and every pin's shapes agree, as between
# threshold flavors of one cell
proc same_footprint {old new} {
  set old [[ord::get_db] findMaster $old]
  if {$old eq "NULL" || [$old getWidth] != [$new getWidth] || [$old getHeight] != [$new getHeight]} {
    return 0
  }
  foreach mterm [$old getMTerms] {
    set twin [$new findMTerm [$mterm getName]]
    if {$twin eq "NULL"} {
      return 0
    }
    set shapes {}
    foreach pin [$mterm getMPins] {
      foreach box [$pin getGeometry] {
        lappend shapes [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
    set twin_shapes {}
    foreach pin [$twin getMPins] {
      foreach box [$pin getGeometry] {
        lappend twin_shapes [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
    if {$shapes ne $twin_shapes} {
      return 0
    }
  }
  return 1
}

# Repair hold in the mode that the constraints loaded give, with the delay cells allowed
# This copies repair_hold without freeing the test controls, because at 1 GHz the scan_en tree
# missed setup by 852 ps in functional mode and blocked every hold fix that shared a path with it.
proc repair_mode_hold {margin buffer_percent} {
  set delay_cells [get_lib_cells HB*xp67_ASAP7_75t_L]
  unset_dont_use $delay_cells
  repair_timing -hold -hold_margin $margin -max_buffer_percent $buffer_percent
  set_dont_use $delay_cells
}

# Cells on the worst path to each endpoint whose slack is below a limit, as a dictionary of names
# The names come from the database: the timer's names of cells in bused registers carry escapes
# that findInst does not match, and such cells were left out of the swaps until run S7.
proc path_cells {delay limit} {
  set names {}
  foreach path_end [find_timing_paths -path_delay $delay -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max $limit] {
    foreach point [get_property $path_end points] {
      set instance [[get_property $point pin] instance]
      if {$instance eq "NULL" || $instance eq ""} continue
      set inst [sta::sta_to_db_inst $instance]
      if {$inst ne "NULL"} {
        dict set names [$inst getName] 1
      }
    }
  }
  return $names
}

# Swap the LVT cells on the paths that miss setup by less than the margin for their SLVT twins,
# which have the same footprint, until no path misses or no cell is left to swap
# repair_timing stopped with a segmentation fault when it was given threshold swaps alone. Hold
# buffers, delay cells and the cells on paths with less hold slack than the guard keep their
# threshold: swapped in run S5, they added 22 hold misses at SS and 15 at FF.
proc swap_critical_cells {margin hold_guard} {
  set block [ord::get_db_block]
  set swapped 0
  for {set pass 1} {$pass <= 20} {incr pass} {
    set names [path_cells max $margin]
    set protected [path_cells min $hold_guard]
    set count 0
    foreach name [dict keys $names] {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} continue
      set master [[$inst getMaster] getName]
      if {[string match hold* $name] || [string match HB* $master]} continue
      if {![regsub {_ASAP7_75t_L$} $master _ASAP7_75t_SL twin]} continue
      if {[dict exists $protected $name]} continue
      set twin [[ord::get_db] findMaster $twin]
      if {$twin eq "NULL"} continue
      $inst swapMaster $twin
      incr count
    }
    incr swapped $count
    puts [format "eco: swap pass %d, %d cells to SLVT, setup %.1f ps" $pass $count \
      [sta::time_sta_ui [sta::worst_slack_cmd max]]]
    if {!$count} break
  }

  # Try the cells that the hold guard kept, one at a time, and keep a swap only where every hold
  # path through the cell keeps half the guard
  # The guard kept the only LVT cell on S20's worst output path, the launching flop, for its own
  # scan input's 13.7 ps of hold, which the swap took to 12.0 ps while the output gained 18 ps.
  set names [path_cells max $margin]
  set kept 0
  foreach name [dict keys $names] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    set master [[$inst getMaster] getName]
    if {[string match hold* $name] || [string match HB* $master]} continue
    if {![regsub {_ASAP7_75t_L$} $master _ASAP7_75t_SL twin]} continue
    set twin [[ord::get_db] findMaster $twin]
    if {$twin eq "NULL"} continue
    $inst swapMaster $twin
    set worst 1e9
    foreach pin [get_pins -of_objects [get_cells $name]] {
      set slack [get_property $pin slack_min]
      if {[string is double -strict $slack]} {
        set worst [expr {min($worst, $slack)}]
      }
    }
    if {$worst < $hold_guard / 2.0} {
      $inst swapMaster [[ord::get_db] findMaster $master]
      continue
    }
    incr kept
  }
  incr swapped $kept
  puts [format "eco: %d cells kept by the hold guard swapped after a check of their own, setup %.1f ps" $kept \
    [sta::time_sta_ui [sta::worst_slack_cmd max]]]
  return $swapped
}

# Swap the leaf buffers of the flops clocked more than a margin after the flops' mean for their SLVT
# twins, which have the same footprint, so that no wire changes
# A leaf whose net detours around an SRAM took one port register 50.6 ps past the port registers'
# mean, and the flops of the slice to 81.5 ps of skew (run S14e).
proc speed_late_leaves {margin} {
  set arrivals {}
  foreach clock_pin [get_pins */CLK] {
    set inst [sta::sta_to_db_inst [$clock_pin instance]]
    if {$inst eq "NULL" || ![string match SDFH* [[$inst getMaster] getName]]} continue
    lappend arrivals [list $inst [get_property $clock_pin arrival_max_rise]]
  }
  if {![llength $arrivals]} {
    error "eco: no flop clock arrivals found"
  }
  set total 0.0
  foreach item $arrivals {
    set total [expr {$total + [lindex $item 1]}]
  }
  set mean [expr {$total / [llength $arrivals]}]
  set swapped {}
  foreach item $arrivals {
    lassign $item inst arrival
    if {$arrival <= $mean + $margin} continue
    set leaf [clock_driver [[$inst findITerm CLK] getNet]]
    if {$leaf eq "" || [dict exists $swapped [$leaf getName]]} continue
    set master [[$leaf getMaster] getName]
    if {![regsub {_ASAP7_75t_L$} $master _ASAP7_75t_SL twin_name]} continue
    set twin [[ord::get_db] findMaster $twin_name]
    if {$twin eq "NULL" || ![same_footprint $master $twin]} continue
    $leaf swapMaster $twin
    dict set swapped [$leaf getName] $arrival
  }
  puts [format "eco: flops' clock mean %.1f ps, %d late leaves swapped to SLVT" $mean [dict size $swapped]]
  dict for {name arrival} $swapped {
    puts [format "eco:   %s (flop at %.1f ps)" $name $arrival]
  }
  return [dict size $swapped]
}

# Block the narrow strip between a macro's edge and its obstruction on the given layers, on each
# side without pins, and the given margin outside it
# The fakeregfile's M4 obstruction stops 0.1 um short of the edge opposite its pins. The router
# ended wires in that strip and left spacing and short markers on them (S18, lanes 1 and 3).
proc seal_macro_edges {layers margin} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set margin_dbu [expr {round($margin * $dbu)}]
  set sealed 0

  # Take out the strips of an earlier round, which may have had another margin
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] ni $layers} continue
    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isBlock]} continue
      set macro [$inst getBBox]
      if {[$box yMin] == [$macro yMin] && [$box yMax] == [$macro yMax] \
        && [$box xMax] > [$macro xMin] - $margin_dbu - $dbu && [$box xMin] < [$macro xMax] + $margin_dbu + $dbu} {
        odb::dbObstruction_destroy $obstruction
        break
      }
    }
  }

  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set box [$inst getBBox]
    set width [$master getWidth]
    set mirrored [expr {[$inst getOrient] in {MY R180}}]
    foreach layer_name $layers {
      set layer [[ord::get_db_tech] findLayer $layer_name]
      set obstruction_min $width
      set obstruction_max 0
      foreach obstruction [$master getObstructions] {
        if {[$obstruction getTechLayer] ne $layer} continue
        set obstruction_min [expr {min($obstruction_min, [$obstruction xMin])}]
        set obstruction_max [expr {max($obstruction_max, [$obstruction xMax])}]
      }
      if {$obstruction_min >= $obstruction_max} continue
      set pins_low 0
      set pins_high 0
      foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
          foreach shape [$mpin getGeometry] {
            if {[$shape getTechLayer] ne $layer} continue
            if {[$shape xMax] <= $obstruction_min} {
              set pins_low 1
            }
            if {[$shape xMin] >= $obstruction_max} {
              set pins_high 1
            }
          }
        }
      }

      # Strips in the master's x, taken to the die through the orientation
      set strips {}
      if {!$pins_low && $obstruction_min > 0} {
        lappend strips [list [expr {-$margin_dbu}] $obstruction_min]
      }
      if {!$pins_high && $obstruction_max < $width} {
        lappend strips [list $obstruction_max [expr {$width + $margin_dbu}]]
      }
      foreach strip $strips {
        lassign $strip low high
        if {$mirrored} {
          set x0 [expr {[$box xMax] - $high}]
          set x1 [expr {[$box xMax] - $low}]
        } else {
          set x0 [expr {[$box xMin] + $low}]
          set x1 [expr {[$box xMin] + $high}]
        }
        odb::dbObstruction_create $block $layer $x0 [$box yMin] $x1 [$box yMax]
        incr sealed
      }
    }
  }
  puts "eco: $sealed macro edge strips blocked on [join $layers {, }]"
  return $sealed
}

# Guides of a net, as lists of layers, box and flags
proc net_guides {net} {
  set guides {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
      [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
  }
  return $guides
}

# Run one step of the ECO as an OpenROAD process of its own, on the same cores
# Each step reads and writes databases, so that the detailed router never shares memory with the
# timer, and no session extracts a database that it writes: extraction rewrites every net's wire
# in its session and drops the router's patches.
proc run_step {step args} {
  global eco_script
  puts "eco: step $step"
  set ::env(ECO_STEP) $step
  foreach {name value} $args {
    set ::env($name) $value
  }
  set failed [catch {exec openroad -no_init -no_splash -exit $eco_script |& tee $::report_dir/eco_$step$::eco_log_tag.log \
    >@ stdout} message]
  unset ::env(ECO_STEP)
  foreach {name value} $args {
    unset ::env($name)
  }
  if {$failed} {
    error "eco: step $step failed: $message"
  }
}

# Markers in a detailed router's report, none where it wrote no report
proc marker_count {report} {
  if {![file exists $report]} {
    return 0
  }
  set channel [open $report]
  set count [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
  return $count
}

# Pins that the detailed router found without an access point (DRT-1231), in a step's log
proc pins_without_access {log} {
  set channel [open $log]
  set pins [regexp -all -inline -line {DRT-1231\] Pin (\S+) does not have access point} [read $channel]]
  close $channel
  set found {}
  foreach {line pin} $pins {
    lappend found $pin
  }
  return [lsort -unique $found]
}

set step [expr {[info exists ::env(ECO_STEP)] ? $::env(ECO_STEP) : ""}]

# Extract a database
if {$step eq "extract"} {
  read_db $::env(ECO_EXTRACT_DB)
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $::env(ECO_EXTRACT_SPEF)
  puts "eco: [file tail $::env(ECO_EXTRACT_DB)] extracted to [file tail $::env(ECO_EXTRACT_SPEF)]"
  exit
}

# Repair the routed database and strip the wires of the nets that change
# The step writes eco_stripped.odb, or eco.odb when no net needs routing again.
if {$step eq "repair"} {
  open_database $build_dir/$::env(ECO_INPUT)
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  # Time the routed wires as sign-off does
  # Placement estimates are made first, so that the repairs below estimate only the nets that
  # they change, while every other net keeps its extracted parasitics.
  estimate_parasitics -placement
  read_extraction eco_input.spef
  report_corner_slack eco_before

  set marked {}
  # The report escapes the brackets of bus names as the database does. Until S19 the escapes were
  # taken out here, and every bus net under a marker was missed.
  foreach name [marker_nets $report_dir/$::env(ECO_MARKERS)] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [$block findNet [string map {\\ {}} $name]]
    }
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend marked $net
    }
  }
  puts "eco: [llength $marked] signal nets under the markers of detailed routing"

  # Leave the nets under the markers to the router's own repair where the level's settings ask for
  # it (eco_keep_marker_nets), so that they keep their wires and guides
  if {[info exists eco_keep_marker_nets] && $eco_keep_marker_nets} {
    puts "eco: the [llength $marked] nets under the markers keep their wires"
    set marked {}
  }

  # ECO_SWAP_ONLY = 1 repairs setup by swapping cells for masters of the same footprint alone, so
  # that every wire stays and no net is routed again. The detailed router routes every net of the
  # slice again in its first pass even when all but a few keep their wires (run S5), which takes
  # as long as routing the slice.
  set swap_only [env_flag ECO_SWAP_ONLY]
  if {$swap_only} {
    set marked {}
  }

  # Leave the clock nets under the markers to the router's repair (ECO_KEEP_CLOCK_WIRES = 1)
  # Stripped, a leaf across an SRAM column was routed again around the column's congested corner
  # (run S17: 43.1 fF against 14.7 fF, and its flops clocked 93 ps later at FF).
  if {[env_flag ECO_KEEP_CLOCK_WIRES]} {
    set kept {}
    foreach net $marked {
      if {[$net getSigType] ne "CLOCK"} {
        lappend kept $net
      }
    }
    puts "eco: [expr {[llength $marked] - [llength $kept]}] clock nets under the markers keep their wires"
    set marked $kept
  }

  # Leave the nets under the markers routed where no detailed route follows (ECO_SKIP_DROUTE = 1)
  # Stripped, they would keep global routes only: 14,951 nets of the match's run E3.
  if {[env_flag ECO_SKIP_DROUTE]} {
    set marked {}
  }

  # Take the double spacing of the tree builder's rule off the clock nets under the markers, where
  # the level's settings ask for it (eco_release_clock_rules)
  # The root net of a gated tree kept twice the spacing where it passes the corner of an SRAM, among
  # the signal wires there, and the router left 38 markers on it through 21 passes (run S14e).
  set release_rules [expr {([info exists eco_release_clock_rules] && $eco_release_clock_rules) \
    || [env_flag ECO_RELEASE_CLOCK_RULES]}]
  foreach net [expr {$release_rules ? $marked : {}}] {
    if {[$net getSigType] eq "CLOCK" && [$net getNonDefaultRule] ne "NULL"} {
      $net setNonDefaultRule NULL
      puts "eco: [$net getName] routed again without its non-default rule"
    }
  }

  # Seal the macros' edges without pins before the nets under the markers are routed again
  if {[env_flag ECO_DESIGN_ONLY] && [info exists eco_sealed_macro_layers] && [info exists ::env(ECO_SEAL_MARGIN)]} {
    seal_macro_edges $eco_sealed_macro_layers $::env(ECO_SEAL_MARGIN)
  }

  # Record every cell, so that the nets of changed cells can be found afterwards
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [cell_state $inst]
  }

  # Put the scan_out ports back behind their port buffers where the chains were stitched again by
  # moving the ports
  set scan_changed [repair_scan_out_ports $scan_chain_count]

  # Buffer the input ports that meet logic directly, at their pins
  # A port buffer is a repair, and its nets need routing: ECO_SKIP_REPAIR = 1 and ECO_SKIP_DROUTE = 1
  # leave the ports as they are. Run E4 of the match added buffers on scan_en and test_mode with
  # both set, and their nets went unrouted into the finish and sign-off.
  set port_buffers 0
  set buffer_ports [expr {!$swap_only && ![env_flag ECO_SKIP_REPAIR] && ![env_flag ECO_SKIP_DROUTE]}]
  foreach name [expr {$buffer_ports ? [unbuffered_inputs] : {}}] {
    set bterm [$block findBTerm $name]
    set box [$bterm getBBox]
    set core [$block getCoreArea]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - 2 * $dbu)}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - $dbu)}]
    insert_buffer -buffer_cell $port_buffer_cell -net [get_nets [[$bterm getNet] getName]] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name input_$name
    incr port_buffers
    puts "eco: port buffer on $name"
  }

  set design_only [env_flag ECO_DESIGN_ONLY]
  set repair [expr {![env_flag ECO_SKIP_REPAIR] && [eco_misses]}]

  # Let a swap round take setup below the ECO's margin as well, since swaps move no wire
  # Sign-off timed S20's outputs 3.5 ps worse than the ECO did (part_rx_syn[2]: -1.5 ps against
  # +2.0 ps), after a swap round that found nothing below zero.
  if {$swap_only && !$repair && ![env_flag ECO_SKIP_REPAIR] \
    && [sta::time_sta_ui [sta::worst_slack_cmd max]] < $eco_setup_margin} {
    set repair 1
  }
  if {!$repair && !$port_buffers && ![llength $scan_changed] && ![llength $marked]} {
    file copy -force $build_dir/$::env(ECO_INPUT) $build_dir/eco.odb
    puts "eco: nothing to repair, the routed database passes unchanged"
    exit
  }

  # Repair slew, setup and hold in functional mode, then the hold of the shift paths
  # ECO_SKIP_REPAIR = 1 leaves timing as it is, so that only the connection changes and markers
  # above are routed again.
  if {$repair && $swap_only} {

    # Speed up the latest leaves of the tree first, so that the swaps below see the new arrivals
    # The swaps leave the estimator's parasitics inconsistent (EST-0104 in a later repair), so the
    # estimates and the extraction are read again after them.
    if {[info exists late_leaf_margin] && [speed_late_leaves $late_leaf_margin]} {
      estimate_parasitics -placement
      read_extraction eco_input.spef
    }
    swap_critical_cells $eco_setup_margin [expr {2 * $eco_hold_margin}]
    report_corner_slack eco_repaired
  } elseif {$repair && $design_only} {

    # Repair slew and capacitance, and hold only where the new buffers break it, but not setup
    # A design round fixes the few long nets that the first round's route left over the slew limit,
    # and a swap round after it takes setup, so that few nets are routed again. With the ECO's hold
    # margin the repair added 54 delay cells to a slice that met hold (S14f, +2.0 ps at FF), and
    # their nets made up most of the 677 routed again.
    # Repair only the nets over the limits, the others held as they are
    # Their routed wires run two to three times their placement estimate around the SRAM columns
    # (S18: 260 um for an 80 um net of a BUFx16f), so the estimate sees no miss on them, and a
    # repeater every eco_design_wire_length um is put in instead. A slew margin over every net took
    # 270 buffers and 39 delay cells, and 822 nets into the route (S19b).
    set misses [electrical_miss_nets]
    puts "eco: [llength $misses] nets over the slew or capacitance limit repaired, the rest held"
    if {[llength $misses]} {
      set_dont_touch [get_nets *]
      unset_dont_touch [get_nets $misses]
      repair_design -max_wire_length $eco_design_wire_length -slew_margin $eco_design_slew_margin \
        -cap_margin $eco_design_slew_margin
      unset_dont_touch [get_nets *]
    }
    # A level may repair hold only below a margin under zero (eco_design_hold_margin)
    set design_hold_margin [expr {[info exists eco_design_hold_margin] ? $eco_design_hold_margin : 0.0}]
    if {[sta::time_sta_ui [sta::worst_slack_cmd min]] < $design_hold_margin} {
      repair_mode_hold $design_hold_margin $hold_buffer_percent
    }
    report_corner_slack eco_repaired
  } elseif {$repair} {

    # Pull the crossings' port registers to their pins, where placement left them far away
    pull_port_registers $port_register_patterns $port_register_reach


    repair_design
    allow_slvt
    repair_timing -setup -repair_tns 100 -setup_margin $eco_setup_margin
    set_dont_use [get_lib_cells *_ASAP7_75t_SL]
    repair_mode_hold $eco_hold_margin $hold_buffer_percent
    report_corner_slack eco_func

    # Repair the hold of the shift paths in functional mode, with scan_en timed from its pin and
    # its setup taken off, so that every fix keeps functional setup
    # In shift mode the timer passes no clock through a clock gate whose test enable is held at 1,
    # and the 10 ns period hides functional setup. Repaired there, the hold buffers cost 110 ps of
    # functional setup, and still 76 ps with the data pins left out (run S5).
    unset_case_analysis [get_ports scan_en]
    set_input_delay {*}[at_mean_arrival core_clk] 0 [get_ports scan_en]
    set_false_path -setup -from [get_ports scan_en]
    report_corner_slack eco_shift_before
    repair_mode_hold $eco_hold_margin $hold_buffer_percent
    report_corner_slack eco_shift
    unset_path_exceptions -setup -from [get_ports scan_en]
    load_mode $::env(SDC_FUNC)
    report_corner_slack eco_repaired
  }

  # Legalize the new and resized cells around the unchanged ones, which are locked in place
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [$inst getPlacementStatus] ne "PLACED"} continue
    lassign [dict get $before $name] old_master old_location
    if {$old_location ne [$inst getLocation]} continue
    if {$old_master eq [[$inst getMaster] getName] || [same_footprint $old_master [$inst getMaster]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  global_connect
  detailed_placement
  set shifted 0
  foreach inst $locked {
    $inst setPlacementStatus PLACED
    if {[lindex [dict get $before [$inst getName]] 1] ne [$inst getLocation]} {
      incr shifted
    }
  }
  if {$shifted} {
    error "detailed placement moved $shifted locked cells"
  }
  check_placement -verbose

  # Find the nets to route again: those on new, moved or resized cells, those whose pins changed,
  # those under the markers, and the scan and clock nets changed above
  # A cell swapped for a master of the same footprint keeps its wires.
  set touched {}
  if {![info exists released_clock_nets]} {
    set released_clock_nets {}
  }
  foreach net [concat $scan_changed $released_clock_nets $marked] {
    if {$net ne "NULL"} {
      dict set touched [$net getName] 1
    }
  }
  set changed 0
  set swapped 0
  set rewired 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [cell_state $inst]
    if {[dict exists $before $name]} {
      set was [dict get $before $name]
      if {$was eq $now} continue
      lassign $was old_master old_location old_orient old_pins
      set in_place [expr {$old_location eq [$inst getLocation] && $old_orient eq [$inst getOrient] \
        && ($old_master eq [[$inst getMaster] getName] || [same_footprint $old_master [$inst getMaster]])}]
      if {$in_place && $old_pins eq [lindex $now 3]} {
        incr swapped
        continue
      }

      # Route again only the changed connections of a cell that stays in place
      # A sink moved onto a new buffer keeps its other nets, which would otherwise be stripped with
      # it: ten buffers of slew repair took 506 nets into the route in place of about 100.
      if {$in_place} {
        foreach {pin net} $old_pins {pin now_net} [lindex $now 3] {
          if {$net eq $now_net} continue
          foreach name [list $net $now_net] {
            if {$name ne ""} {
              dict set touched $name 1
            }
          }
        }
        incr rewired
        continue
      }
      foreach {pin net} $old_pins {
        if {$net ne ""} {
          dict set touched $net 1
        }
      }
    }
    incr changed
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] 1
      }
    }
  }

  # Strip the wires and guides of the nets to route again
  set stripped 0
  dict for {name flag} $touched {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} {
      dict unset touched $name
      continue
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr stripped
    }
    $net clearGuides
  }
  puts "eco: $changed cells new, moved or resized, $rewired connected again in place, $swapped swapped in place, [dict size $touched] nets to route again ($stripped wires stripped)"
  report_hold_buffers eco_repaired
  if {$swap_only && [dict size $touched]} {
    error "swaps of the same footprint changed [dict size $touched] nets"
  }
  if {![dict size $touched]} {
    write_db $build_dir/eco.odb
    puts "eco: no net to route again, the repaired database is written as it is"
    exit
  }
  write_db $build_dir/eco_stripped.odb
  exit
}

# Route the stripped nets, around the wires that stay
if {$step eq "route"} {
  read_db $build_dir/eco_stripped.odb
  set block [ord::get_db_block]
  set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_layer-$max_routing_layer

  # Route globally the nets without wires
  # On a database with detailed routes the global router routes only the nets that have no
  # wires, and every other net keeps the guides of routing. Should any of them change, they are
  # put back, because new guides for nets that keep their wires send the detailed router over the
  # whole slice.
  # Strip the nets of pins that an earlier try found without an access point as well
  # The router stopped with DRT-1231 on a pin of an untouched net whose wires stayed (run S14e).
  if {[info exists ::env(ECO_STRIP_PINS)]} {
    foreach pin $::env(ECO_STRIP_PINS) {
      set cut [string last / $pin]
      set inst [$block findInst [string range $pin 0 [expr {$cut - 1}]]]
      if {$inst eq "NULL"} {
        error "eco: no instance for pin $pin"
      }
      set net [[$inst findITerm [string range $pin [expr {$cut + 1}] end]] getNet]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      puts "eco: [$net getName] stripped for $pin"
    }
  }

  set guides_before {}
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      dict set guides_before [$net getName] [net_guides $net]
    }
  }
  set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $layer_adjustment
  if {[info exists layer_adjustments]} {
    foreach {layer adjustment} $layer_adjustments {
      set_global_routing_layer_adjustment $layer $adjustment
    }
  }
  global_route -allow_congestion -congestion_iterations 50 -congestion_report_file $report_dir/eco_congestion.rpt -verbose
  set restored 0
  dict for {name guides} $guides_before {
    set net [$block findNet $name]
    if {[net_guides $net] eq $guides} continue
    $net clearGuides
    foreach guide $guides {
      lassign $guide layer via_layer x0 y0 x1 y1 congested jumper terminal
      set copy [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x0 $y0 $x1 $y1] $congested]
      $copy setIsJumper $jumper
      $copy setIsConnectedToTerm $terminal
    }
    incr restored
  }
  puts "eco: [dict size $guides_before] nets keep their wires, $restored of them had their guides put back"

  # Route in detail
  # ECO_DROUTE_END_ITER caps the router's passes, as DROUTE_END_ITER does in routing.
  # ECO_SKIP_DROUTE = 1 leaves the stripped nets with global routes only, for a trial of the repairs.
  set iteration_option {}
  if {[info exists ::env(ECO_DROUTE_END_ITER)]} {
    set iteration_option [list -droute_end_iter $::env(ECO_DROUTE_END_ITER)]
  }
  file delete -force $report_dir/eco_drc.rpt
  set drc_count 0
  if {[env_flag ECO_SKIP_DROUTE]} {
    # The trial database is kept, but no later stage may take nets without detailed routes
    set unrouted 0
    foreach net [$block getNets] {
      if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        incr unrouted
      }
    }
    write_db $build_dir/eco_unrouted.odb
    error "ECO_SKIP_DROUTE=1 left $unrouted nets with global routes only, database kept as eco_unrouted.odb"
  } else {
    set start [clock seconds]
    detailed_route -output_drc $report_dir/eco_drc.rpt -verbose 1 {*}$iteration_option
    puts "eco: detailed routing took [expr {[clock seconds] - $start}] s"
    if {[file exists $report_dir/eco_drc.rpt]} {
      set channel [open $report_dir/eco_drc.rpt]
      set drc_count [regexp -all -line {^\s*violation type:} [read $channel]]
      close $channel
    }
    puts "eco: $drc_count DRC markers after routing"
  }

  check_placement -verbose
  write_db $build_dir/eco_routed.odb
  exit
}

# Extract the routed database, repair it, route the changed nets, and extract the result, in rounds
# Each round after the first takes the markers that the last one left. ECO_FIRST_ROUND resumes from
# the database and markers that an earlier round kept (eco_round<N>.odb, eco_round<N>_drc.rpt). The
# rounds in eco_swap_rounds only swap cells in place, as ECO_SWAP_ONLY = 1 does for every round.
set rounds [expr {[info exists ::env(ECO_ROUNDS)] ? $::env(ECO_ROUNDS) : ([info exists eco_rounds] ? $eco_rounds : 1)}]
set first_round [expr {[info exists ::env(ECO_FIRST_ROUND)] ? $::env(ECO_FIRST_ROUND) : 1}]
set input routed.odb
set markers route_drc.rpt
if {$first_round > 1} {
  set input eco_round[expr {$first_round - 1}].odb
  set markers eco_round[expr {$first_round - 1}]_drc.rpt
  if {![file exists $build_dir/$input] || ![file exists $report_dir/$markers]} {
    error "eco: round $first_round needs $input and $markers"
  }
}
set eco_log_tag ""
for {set round $first_round} {$round <= $rounds} {incr round} {
  set eco_log_tag [expr {$round > 1 ? "_round$round" : ""}]
  puts "eco: round $round of $rounds, from $input and $markers"
  file delete -force $build_dir/eco_stripped.odb $build_dir/eco.odb $build_dir/eco_routed.odb
  run_step extract ECO_EXTRACT_DB $build_dir/$input ECO_EXTRACT_SPEF $build_dir/eco_input.spef
  set round_flags {}
  if {[info exists eco_swap_rounds] && $round in $eco_swap_rounds && ![env_flag ECO_SWAP_ONLY]} {
    lappend round_flags ECO_SWAP_ONLY 1
  }
  if {[info exists eco_design_rounds] && $round in $eco_design_rounds} {
    lappend round_flags ECO_DESIGN_ONLY 1
  }
  if {[info exists eco_release_clock_rounds] && $round in $eco_release_clock_rounds} {
    lappend round_flags ECO_RELEASE_CLOCK_RULES 1
  }
  if {[info exists eco_keep_clock_rounds] && $round in $eco_keep_clock_rounds} {
    lappend round_flags ECO_KEEP_CLOCK_WIRES 1
  }
  if {[info exists eco_sealed_macro_margins] && [dict exists $eco_sealed_macro_margins $round]} {
    lappend round_flags ECO_SEAL_MARGIN [dict get $eco_sealed_macro_margins $round]
  }
  run_step repair ECO_INPUT $input ECO_MARKERS $markers {*}$round_flags

  # A round that routes nothing passes the markers of its input on, to the next round if any
  if {![file exists $build_dir/eco_stripped.odb]} {
    set drc_count [marker_count $report_dir/$markers]
    puts "eco: round $round routed no net, $drc_count DRC markers left from $markers"
    if {$round < $rounds} {
      set next_markers eco_round${round}_drc.rpt
      if {$markers ne $next_markers} {
        file copy -force $report_dir/$markers $report_dir/$next_markers
      }
      set input eco_round$round.odb
      set markers $next_markers
      file rename -force $build_dir/eco.odb $build_dir/$input
      continue
    }
    if {$drc_count && ![env_flag ECO_KEEP_MARKERS]} {
      file rename -force $build_dir/eco.odb $build_dir/eco_with_markers.odb
      error "the ECO left $drc_count DRC markers, database kept as eco_with_markers.odb"
    }
    break
  }

  # Route again, with the nets of pins that the router found without access stripped too
  # In S25 each try that stopped found one such pin, and its
  # first round needed three tries, so a round may now take six before the stage stops.
  set strip {}
  for {set try 1} {1} {incr try} {
    if {![catch {run_step route ECO_STRIP_PINS $strip} message]} break
    set found [pins_without_access $report_dir/eco_route$eco_log_tag.log]
    if {$try >= 6 || ![llength $found]} {
      error $message
    }
    lappend strip {*}$found
    puts "eco: route try $try stopped on [llength $found] pins without access, stripping their nets too"
  }
  set drc_count [marker_count $report_dir/eco_drc.rpt]
  puts "eco: round $round left $drc_count DRC markers"
  set next_swap [expr {[info exists eco_swap_rounds] && $round + 1 in $eco_swap_rounds}]
  if {!$drc_count && !($round < $rounds && $next_swap)} {
    file rename -force $build_dir/eco_routed.odb $build_dir/eco.odb
    break
  }
  if {$round < $rounds} {
    set input eco_round$round.odb
    set markers eco_round${round}_drc.rpt
    file rename -force $build_dir/eco_routed.odb $build_dir/$input
    if {[file exists $report_dir/eco_drc.rpt]} {
      file copy -force $report_dir/eco_drc.rpt $report_dir/$markers
    } else {
      close [open $report_dir/$markers w]
    }
    continue
  }

  # ECO_KEEP_MARKERS = 1 keeps a database with markers for a trial finish and sign-off run, whose
  # drc and lvs checks then fail on them
  if {![env_flag ECO_KEEP_MARKERS]} {
    file rename -force $build_dir/eco_routed.odb $build_dir/eco_with_markers.odb
    error "the ECO's routing left $drc_count DRC markers, database kept as eco_with_markers.odb"
  }
  file rename -force $build_dir/eco_routed.odb $build_dir/eco.odb
}
run_step extract ECO_EXTRACT_DB $build_dir/eco.odb ECO_EXTRACT_SPEF $build_dir/eco_output.spef

# Time the result on its own extraction
open_database $build_dir/eco.odb
read_extraction eco_output.spef
report_corner_slack eco_after
report_hold_buffers eco
report_stage eco
eco_misses
report_check_types -max_slew -max_capacitance -violators > $report_dir/eco_electrical.txt
load_mode $::env(SDC_SHIFT)
report_corner_slack eco_after_shift
