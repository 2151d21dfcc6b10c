# Top-level timing ECO on the routed database

source flow/common/session.tcl
source flow/common/checks.tcl
source flow/common/reports.tcl
source flow/top/session.tcl

read_views {slow fast}
read_partition_views {slow fast} 0
read_db $build_dir/final.odb
set ::clock_tree_built 1
read_constraints $::env(TOP_SDC_FUNC)
set_propagated_clock [all_clocks]
set_flow_rc
set_flow_dont_use
set_routing_layers -signal M2-M7 -clock M2-M7
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set eco_dir $build_dir/eco
file mkdir $eco_dir

# Time the routed wires on the finish's parasitics
# An extraction in this session would drop the router's patches from every net that the ECO does not
# route again, and the database is written from this session.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/final.spef
}
report_top_slack eco_before

# A cell's master, place, orientation and connections
proc cell_state {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    lappend pins [[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "" : [$net getName]}]
  }
  return [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $pins]
}

# Whether two masters have the same outline and the same shapes on every pin
proc same_footprint {old new} {
  if {[$old getWidth] != [$new getWidth] || [$old getHeight] != [$new getHeight]} {
    return 0
  }
  foreach mterm [$old getMTerms] {
    set twin [$new findMTerm [$mterm getName]]
    if {$twin eq "NULL"} {
      return 0
    }
    foreach master_term [list $mterm $twin] {
      set shapes($master_term) {}
      foreach pin [$master_term getMPins] {
        foreach box [$pin getGeometry] {
          lappend shapes($master_term) [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        }
      }
    }
    if {$shapes($mterm) ne $shapes($twin)} {
      return 0
    }
  }
  return 1
}

# Cells of the top on the worst path to each endpoint whose slack of one kind (max or min) is below
# a limit in ps, at either corner, as a dictionary of name to instance
proc slack_path_cells {delay limit} {
  set cells {}
  foreach path_end [find_timing_paths -path_delay $delay -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max $limit] {
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      if {[string first / [get_full_name $pin]] < 0} continue
      set inst [sta::sta_to_db_inst [$pin instance]]
      dict set cells [$inst getName] $inst
    }
  }
  return $cells
}

# Swap the LVT cells on the paths of one kind whose slack is below a limit for their twins of
# another flavor, pass after pass, leaving out the cells on paths of the other kind whose slack is
# below the guard
# A swap that leaves a path of the other kind below zero is undone at the end of its pass, and that
# cell is not tried again. The guard sees only the worst path to each endpoint as the pass begins,
# and several swaps on one path add up.
proc swap_on_paths {delay limit guard suffix} {
  set other [expr {$delay eq "max" ? "min" : "max"}]
  set swapped {}
  set barred {}
  for {set pass 1} {$pass <= 20} {incr pass} {
    set protected [slack_path_cells $other $guard]
    set changed {}
    dict for {name inst} [slack_path_cells $delay $limit] {
      if {[dict exists $protected $name] || [dict exists $barred $name]} continue
      set master [$inst getMaster]
      set master_name [$master getName]

      # Keep hold buffers and delay cells out of SLVT
      # Swapped in run S5 of the slice, they added 22 hold misses at SS and 15 at FF.
      if {$suffix eq "SL" && ([string match hold* $name] || [string match HB* $master_name])} continue

      # Keep RVT XOR, XNOR and half adders out
      # The kit's RVT Liberty at FF is a later release whose arcs for these cells do not match
      # those at SS (STA-1111), so a session with both corners times them wrong at FF.
      if {$suffix eq "R" && [regexp {^(XOR|XNOR|HA)} $master_name]} continue

      if {![regsub {_ASAP7_75t_L$} $master_name _ASAP7_75t_$suffix twin_name]} continue
      set twin [[ord::get_db] findMaster $twin_name]
      if {$twin eq "NULL" || ![same_footprint $master $twin]} continue
      $inst swapMaster $twin
      dict set changed $name [list $inst $master]
    }

    # Undo the swaps on paths of the other kind that now miss
    set undone 0
    foreach name [dict keys [slack_path_cells $other 0.0]] {
      if {![dict exists $changed $name]} continue
      lassign [dict get $changed $name] inst master
      $inst swapMaster $master
      dict unset changed $name
      dict set barred $name 1
      incr undone
    }
    set swapped [dict merge $swapped $changed]
    set kind [expr {$delay eq "max" ? "setup" : "hold"}]
    puts [format "eco: %s pass %d, %d cells to %s, %d undone, setup %.1f ps, hold %.1f ps (SS) and %.1f ps (FF)" \
      $kind $pass [expr {[dict size $changed] + $undone}] $suffix $undone [sta::worst_slack -corner slow -max] \
      [sta::worst_slack -corner slow -min] [sta::worst_slack -corner fast -min]]
    if {![dict size $changed] && !$undone} break
  }
  return [dict keys $swapped]
}

# Swap threshold flavors in place and stop, with TOP_ECO_SWAP_ONLY = 1
# A twin of another flavor has the same footprint and pins, so every wire stays, and the finish's
# SPEF read above still gives every net's parasitics after the swaps. Nothing is placed or routed,
# and the database is written without an extraction.
if {[env_flag TOP_ECO_SWAP_ONLY]} {

  # Record every cell's master, place and connections
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [cell_state $inst]
  }

  # Swap the cells on setup misses for SLVT, except where hold has less than 20 ps
  set faster [swap_on_paths max 5.0 20.0 SL]
  puts "eco: [llength $faster] cells swapped to SLVT"
  report_top_slack eco_slvt

  # Swap the cells on hold misses for RVT, except where setup has less than 50 ps
  set slower [swap_on_paths min 0.0 50.0 R]
  puts "eco: [llength $slower] cells swapped to RVT"
  report_top_slack eco_swapped
  report_stage eco

  # Check that only masters changed, each for a twin of its footprint
  set moved 0
  set rewired 0
  set swapped {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
      error "eco: $name is new"
    }
    lassign [dict get $before $name] old_master old_location old_orient old_pins
    lassign [cell_state $inst] master location orient pins
    if {$location ne $old_location || $orient ne $old_orient} {
      incr moved
    }
    if {$pins ne $old_pins} {
      incr rewired
    }
    if {$master ne $old_master} {
      set old [[ord::get_db] findMaster $old_master]
      if {![same_footprint $old [$inst getMaster]]} {
        error "eco: $name went from $old_master to $master, of another footprint"
      }
      lappend swapped $inst $old [$inst getMaster]
    }
  }
  if {$moved || $rewired || [llength [$block getInsts]] != [dict size $before]} {
    error "eco: $moved cells moved and $rewired rewired by the swaps"
  }
  puts "eco: [expr {[llength $swapped] / 3}] cells swapped in place, none moved, rewired, added or removed"

  # Write the swapped database, netlist and DEF
  write_db $eco_dir/final.odb
  write_verilog $eco_dir/final.v
  write_def $eco_dir/final.def
  puts "eco: wrote $eco_dir/final.odb, final.v and final.def"

  # Time shift mode on the old masters and on the new
  # Its constraints are loaded over the functional ones only now, because loading them picks the
  # port budgets' reference register again, and read_sdc adds to what is loaded. Registers behind a
  # clock gate whose test enable is held at 1 get no clock in this timer, so sign-off times more of
  # shift mode than this report.
  unset_case_analysis [get_ports {scan_en test_mode scan_in[*]}]
  read_constraints $::env(TOP_SDC_SHIFT)
  set_propagated_clock [all_clocks]
  foreach {inst old new} $swapped {
    $inst swapMaster $old
  }
  report_top_slack eco_before_shift
  foreach {inst old new} $swapped {
    $inst swapMaster $new
  }
  report_top_slack eco_swapped_shift
  exit
}

# Hold every placed cell, so that only new and resized cells move
set held {}
set master_of {}
foreach inst [$block getInsts] {
  dict set master_of [$inst getName] [[$inst getMaster] getName]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}

# Repair what is left of setup and hold on the extracted wires
remove_fillers
open_partition_masters {slow fast}
global_route -start_incremental
set before [llength [$block getInsts]]
allow_slvt
repair_timing -setup -repair_tns 100 -skip_last_gasp
set_dont_use [get_lib_cells *_ASAP7_75t_SL]
foreach port {scan_en test_mode} {
  unset_case_analysis [get_ports $port]
  set_input_delay {*}[at_mean_arrival core_clk] 0 [get_ports $port]
}
repair_timing -hold -hold_margin 5 -max_buffer_percent 2
foreach port {scan_en test_mode} {
  set_case_analysis 0 [get_ports $port]
}
set added [expr {[llength [$block getInsts]] - $before}]
puts "eco: $added cells added"

# Legalize the new cells in their channels and release the others
global_connect
move_into_channels
detailed_placement -max_displacement [list 20 [expr {int(ceil([[$block getDieArea] dy] / double($dbu)))}]]
foreach inst $held {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}

# Take the wires off every net of a new or resized cell, so that it is routed again to the new pins
set rerouted {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $master_of $name] && [dict get $master_of $name] eq [[$inst getMaster] getName]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [dict exists $rerouted [$net getName]]} continue
    dict set rerouted [$net getName] 1
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}
puts "eco: [dict size $rerouted] nets to route again"

# Route the changed nets again
global_route -end_incremental
restore_partition_masters
detailed_route -output_drc $report_dir/eco_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
set drc_count 0
if {[file exists $report_dir/eco_drc.rpt]} {
  set channel [open $report_dir/eco_drc.rpt]
  set drc_count [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
}
set fillers {}
foreach vt $all_flavors {
  foreach size {FILLER FILLERxp5} {
    lappend fillers ${size}_ASAP7_75t_[dict get $flavor_suffix $vt]
  }
}
filler_placement $fillers
global_connect
check_placement -verbose
puts "eco: $drc_count DRC markers after rerouting"

# Write the database, netlist and DEF before extraction, which drops the router's patches
write_db $eco_dir/final.odb
write_verilog $eco_dir/final.v
write_def $eco_dir/final.def

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
report_top_slack eco
puts "eco: wrote $eco_dir/final.odb"
