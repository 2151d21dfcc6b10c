# Scan flop swap and chain stitching

# Replace every flop by its scan twin, keeping its name and connections, with SE on the enable.
# OpenROAD's scan_replace crashes on ASAP7, so the swap works on the database directly.
proc scan_swap {enable_port} {
  global scan_twins
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable_net [[$block findBTerm $enable_port] getNet]
  if {$enable_net eq "NULL"} {
    error "scan enable $enable_port has no net"
  }
  set flops {}
  foreach inst [$block getInsts] {
    if {[regexp {^(DFF\w+)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> kind suffix]} {
      lappend flops [list $inst $kind $suffix]
    }
  }
  set swapped 0
  foreach flop $flops {
    lassign $flop inst kind suffix
    if {![dict exists $scan_twins $kind]} {
      error "[$inst getName] is a $kind, which has no scan twin"
    }
    set twin [$db findMaster [dict get $scan_twins $kind]_ASAP7_75t_$suffix]
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan_flop findITerm $pin] connect $net
      }
    }
    [$scan_flop findITerm SE] connect $enable_net
    incr swapped
  }
  puts "scan: $swapped flops swapped to scan twins"
  return $swapped
}

# Stitch the scan flops into chains by location. Chains are bands across the given edge
# of nearly equal count, each running away from the edge on its first half and back on its
# second, from scan_in[i] to scan_out[i] on that edge. Every SDFH stage inverts.
proc scan_stitch {count edge report} {
  set block [ord::get_db_block]

  # Collect scan flops with their centres
  set flops {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      set box [$inst getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {$edge in {south north}} {
        lappend flops [list $inst $x $y]
      } else {
        lappend flops [list $inst $y $x]
      }
    }
  }
  set total [llength $flops]
  if {$total < $count} {
    error "only $total scan flops for $count chains"
  }
  set away [expr {$edge in {south west} ? "-increasing" : "-decreasing"}]
  set back [expr {$edge in {south west} ? "-decreasing" : "-increasing"}]

  # Cut bands of nearly equal count across the edge
  set flops [lsort -integer -index 1 $flops]
  set channel [open $report w]
  puts $channel "# $count chains by location from the $edge edge, $total scan flops; every stage inverts"
  set start 0
  for {set chain 0} {$chain < $count} {incr chain} {
    set length [expr {($total - $start) / ($count - $chain)}]
    set band [lrange $flops $start [expr {$start + $length - 1}]]
    incr start $length

    # Run out on the lower half of the band and back on the upper half
    set half [expr {$length / 2}]
    set out [lsort -integer $away -index 2 [lrange $band 0 [expr {$half - 1}]]]
    set return [lsort -integer $back -index 2 [lrange $band $half end]]
    set order {}
    foreach flop [concat $out $return] {
      lappend order [lindex $flop 0]
    }

    # Connect scan_in, each QN to the next SI, and the last QN to scan_out
    set in_net [port_net $block "scan_in\[$chain\]"]
    set previous $in_net
    foreach inst $order {
      [$inst findITerm SI] connect $previous
      set previous [flop_output_net $block $inst]
    }
    attach_output_port $block "scan_out\[$chain\]" $previous

    puts $channel "chain $chain scan_in\[$chain\] scan_out\[$chain\] $length"
    foreach inst $order {
      puts $channel [$inst getName]
    }
    puts "scan: chain $chain has $length flops"
  }
  close $channel
}

# The net on an input port, made if the port has none
proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "port $name is missing from the netlist"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# The net on a flop's QN, made if the flop drives nothing yet
proc flop_output_net {block inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan"]
    $iterm connect $net
  }
  return $net
}

# Move an output port onto a net, and remove the logic that drove it before (a tie or buffer)
proc attach_output_port {block name net} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "port $name is missing from the netlist"
  }
  set old [$bterm getNet]
  if {$old ne "NULL"} {
    $bterm disconnect
    sweep_unloaded $old
  }
  $bterm connect $net
}

# Remove a net that nothing reads, and its driver if that drives nothing else
proc sweep_unloaded {net} {
  if {[llength [$net getBTerms]]} return
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} return
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  odb::dbNet_destroy $net
  if {$driver eq "" || [[$driver getMaster] isBlock]} return
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} return
  }
  set inputs {}
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $driver
  foreach input $inputs {
    sweep_unloaded $input
  }
}
