# Damaged copy of a level's database, for the own checks' bad-input runs

source scripts/own_levels.tcl

set damage $::env(DAMAGE)
set level $::env(DAMAGE_LEVEL)
set out $::env(DAMAGE_OUT)
set path [own_odb $level]
puts "damage_copy: $damage on $level from $path"
set block [own_block $path]
set db [[$block getChip] getDb]
set dbu [$block getDbUnitsPerMicron]

switch $damage {
  hold {
    # Rename standard cells to hold<N> until they reach 9% of the cell area
    set cells 0.0
    foreach inst [$block getInsts] {
      if {[own_standard_cell [$inst getMaster]]} {
        set cells [expr {$cells + [own_area [$inst getMaster] $dbu]}]
      }
    }
    set renamed 0.0
    set count 0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {![own_standard_cell $master] || [string match hold* [$inst getName]]} continue
      if {$renamed >= 0.09 * $cells} break
      $inst rename hold[expr {900000 + $count}]
      set renamed [expr {$renamed + [own_area $master $dbu]}]
      incr count
    }
    puts [format "damage_copy: %d cells renamed, %.1f um2" $count $renamed]
  }
  slvt {
    # Swap two cells in five to their SLVT twins
    set count 0
    set index 0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {![own_standard_cell $master]} continue
      incr index
      if {$index % 5 >= 2} continue
      if {![regexp {^(.*_ASAP7_75t_)(L|R)$} [$master getName] -> stem]} continue
      set twin [$db findMaster ${stem}SL]
      if {$twin ne "NULL" && [$inst swapMaster $twin]} {
        incr count
      }
    }
    puts "damage_copy: $count cells swapped to SLVT"
  }
  channel {
    # Move the east slice 6 um further east, which widens its channel
    set inst [$block findInst u_slice3]
    if {$inst eq "NULL"} {
      error "no u_slice3 in $path"
    }
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x + 6 * $dbu}] $y
    puts "damage_copy: u_slice3 moved 6 um east"
  }
  port {
    # Move the first logic load behind the buffers of the first RX port onto the port itself
    set bterm [$block findBTerm {rx_data[0]}]
    if {$bterm eq "NULL"} {
      error "no rx_data\[0\] in $path"
    }
    set port_net [$bterm getNet]
    set net $port_net
    set moved ""
    while {$moved eq ""} {
      set next ""
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
          set next [[[$iterm getInst] findITerm Y] getNet]
        } else {
          set moved $iterm
          break
        }
      }
      if {$moved eq "" && $next eq ""} {
        error "no logic behind rx_data\[0\] in $path"
      }
      set net $next
    }
    $moved connect $port_net
    puts "damage_copy: [[$moved getInst] getName] moved onto rx_data\[0\]"
  }
  orient {
    # Turn the first SRAM to R0, which faces its pins away from the lane logic
    set macro ""
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} {
        set macro $inst
        break
      }
    }
    if {$macro eq ""} {
      error "no SRAM in $path"
    }
    set before [$macro getOrient]
    if {$before eq "R0"} {
      error "[$macro getName] is already R0 in $path"
    }

    # Unlock the SRAM, since OpenDB turns no locked instance, and put its outline back where it was.
    # The turn alone moves the outline about its origin onto cells, which would add a keep-out miss.
    set status [$macro getPlacementStatus]
    set box [$macro getBBox]
    set x [$box xMin]
    set y [$box yMin]
    $macro setPlacementStatus PLACED
    $macro setOrient R0
    $macro setLocation $x $y
    $macro setPlacementStatus $status
    set box [$macro getBBox]
    if {[$box xMin] != $x || [$box yMin] != $y} {
      error "[$macro getName] left its place when turned"
    }
    puts "damage_copy: [$macro getName] turned from $before to [$macro getOrient]"
  }
  default {
    error "unknown damage $damage"
  }
}

file mkdir [file dirname $out]
odb::write_db $db $out
puts "damage_copy: wrote $out"
exit 0
