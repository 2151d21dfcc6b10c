# Level views for the project's own checks

# Each level's final views: a folder named by OWN_DIR_<level>, else the sign-off run's, else the
# flow's. A file named by its own variable (NETLIST_, SPEF_, ODB_, CHAINS_) wins over all of them.
set own_levels {jam_slice jam_match jam_top}
set own_instances {u_slice0 jam_slice u_slice1 jam_slice u_slice2 jam_slice u_slice3 jam_slice u_match jam_match}

proc own_file {variable candidates} {
  if {[info exists ::env($variable)]} {
    set candidates [list $::env($variable)]
  }
  foreach candidate $candidates {
    if {[file exists $candidate] && [file size $candidate] > 0} {
      return $candidate
    }
  }
  error "no file for $variable, tried: [join $candidates {, }]"
}

proc own_netlist {level} {
  if {[info exists ::env(OWN_DIR_$level)]} {
    return [own_file NETLIST_$level [list $::env(OWN_DIR_$level)/layout/final.v]]
  }
  return [own_file NETLIST_$level [list build/signoff/$level.full/layout/final.v build/$level/final.v]]
}

# The kit's corners may also be named WC and BC
proc own_spef {level corner} {
  set dir build/signoff/$level.full
  if {[info exists ::env(OWN_DIR_$level)]} {
    set dir $::env(OWN_DIR_$level)
  }
  set other [dict get {SS WC FF BC} $corner]
  return [own_file SPEF_${level}_$corner [list $dir/parasitics/$corner.spef $dir/parasitics/$other.spef]]
}

proc own_odb {level} {
  if {[info exists ::env(OWN_DIR_$level)]} {
    return [own_file ODB_$level [list $::env(OWN_DIR_$level)/final.odb]]
  }
  # The top is signed off on its ECO's database
  if {$level eq "jam_top"} {
    return [own_file ODB_$level [list build/jam_top/eco/final.odb]]
  }
  return [own_file ODB_$level [list build/$level/final.odb]]
}

# Read one corner's cells, link the top with the partitions' final netlists and read every
# level's parasitics, each partition copy's below its instance. OpenSTA 3.1 counted most of the
# partitions' parasitics as missing with two corners defined, so each corner gets its own session.
proc own_read_flat {corner} {
  global all_flavors macro_libs own_levels own_instances
  # The kit's Liberty has timing groups on output ports, which OpenSTA ignores
  suppress_msg 1212
  foreach lib [concat [cell_libs $corner $all_flavors] $macro_libs] {
    read_liberty $lib
  }
  foreach level $own_levels {
    set netlist [own_netlist $level]
    puts "own_levels: $level netlist $netlist"
    read_verilog $netlist
  }
  link_design jam_top
  puts "own_levels: [llength [get_cells -hierarchical *]] instances in the hierarchy"
  set spef [own_spef jam_top $corner]
  puts "own_levels: jam_top parasitics $spef"
  read_spef $spef
  foreach {instance level} $own_instances {
    set spef [own_spef $level $corner]
    puts "own_levels: $instance parasitics $spef"
    read_spef -path $instance $spef
  }
}

# The block of a level's database, read into a database of its own
proc own_block {path} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set chip [$db getChip]
  if {$chip eq "NULL"} {
    error "$path holds no design"
  }
  return [$chip getBlock]
}

# Standard cells: no SRAM, partition, tap, filler or decap
proc own_standard_cell {master} {
  expr {![$master isBlock] && ![regexp {^(TAPCELL|FILL|DECAP)} [$master getName]]}
}

proc own_area {master dbu} {
  expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}
