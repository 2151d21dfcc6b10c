# Top-level nets and pin shapes for the wiring trace

source scripts/own_levels.tcl

set out $::env(TRACE_EXPORT)
set path [own_odb jam_top]
puts "top_trace_export: database $path"
set block [own_block $path]
set handle [open $out w]
puts $handle "design\t[$block getName]\t[$block getDbUnitsPerMicron]"

# Write the placement of every instance, with its origin and orientation
set masters [dict create]
set instances 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  dict set masters [$master getName] $master
  lassign [$inst getOrigin] x y
  set role [expr {[$master isBlock] ? "block" : "cell"}]
  puts $handle "instance\t[$inst getName]\t[$master getName]\t$role\t$x\t$y\t[$inst getOrient]"
  incr instances
}

# Write the pin shapes of every master, in the master's own coordinates
set shapes 0
dict for {name master} $masters {
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        if {$layer eq "NULL"} {
          error "pin [$mterm getName] of $name has a shape without a layer"
        }
        set corners "[$box xMin]\t[$box yMin]\t[$box xMax]\t[$box yMax]"
        puts $handle "pin\t$name\t[$mterm getName]\t[$mterm getSigType]\t[$layer getName]\t$corners"
        incr shapes
      }
    }
  }
}

# Write every instance terminal with its net, or "-" when it has none
set terminals 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    set name [expr {$net eq "NULL" ? "-" : [$net getName]}]
    puts $handle "terminal\t[$inst getName]\t[[$iterm getMTerm] getName]\t$name"
    incr terminals
  }
}

# Write the nets and the top's ports, one line for each port shape
set ports 0
foreach net [$block getNets] {
  puts $handle "net\t[$net getName]\t[$net getSigType]"
}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  set name [expr {$net eq "NULL" ? "-" : [$net getName]}]
  set index 0
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set corners "[$box xMin]\t[$box yMin]\t[$box xMax]\t[$box yMax]"
      puts $handle "port\t[$bterm getName]\t$index\t$name\t[[$box getTechLayer] getName]\t$corners"
      incr ports
    }
    incr index
  }
}

puts $handle "end\t$instances\t$shapes\t$terminals\t$ports"
close $handle
puts "top_trace_export: $instances instances, $shapes master pin shapes, $terminals terminals,\
  $ports port shapes in $out"
