# Flow gates

# Stop on an unconstrained endpoint, a missing clock or delay, or a loop
proc check_constraints {} {
  puts "check: constraints"
  if {![check_setup -verbose]} {
    error "check_setup found faults in the constraints"
  }
  puts "check: constraints clean"
}

# Stop on a macro that is unplaced, off the grid, outside the core or overlapping another
proc check_macros {} {
  puts "check: macros"
  set block [ord::get_db_block]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set core [$block getCoreArea]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  set faults 0
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      puts "  $name is [$inst getPlacementStatus], not fixed"
      incr faults
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
      puts "  $name lies off the manufacturing grid"
      incr faults
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      puts "  $name lies outside the core"
      incr faults
    }
    foreach other $macros {
      if {$other eq $inst || [$other getName] < $name} continue
      set obox [$other getBBox]
      if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
        puts "  $name overlaps [$other getName]"
        incr faults
      }
    }
  }
  if {$faults} {
    error "$faults macro placement faults"
  }
  puts "check: [llength $macros] macros legal"
}

# Stop on a supply pin of any instance that is not on a supply net of its kind, or a grid that
# does not reach every pin. Before legalization only the macros can touch the grid.
proc check_supplies {{legal 1}} {
  puts "check: supply pins"
  set faults 0
  set pins 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set kind [[$iterm getMTerm] getSigType]
      if {$kind ni {POWER GROUND}} continue
      incr pins
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $kind} {
        if {$faults < 20} {
          puts "  [$inst getName]/[[$iterm getMTerm] getName] is not on a $kind net"
        }
        incr faults
      }
    }
  }
  set options [expr {$legal ? {} : {-floorplanning}}]
  foreach net {VDD VSS} {
    check_power_grid -net $net {*}$options
  }
  if {$faults} {
    error "$faults supply faults"
  }
  puts "check: $pins supply pins connected"
}
