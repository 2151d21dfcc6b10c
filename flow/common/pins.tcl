# Pin placement on the die edges

# Tracks taken on each edge, so that later groups leave a free track beside every pin
set taken_tracks {}

# Place the named ports in order along one edge, evenly between two coordinates in microns,
# each on the nearest free track of the layer
proc place_pin_row {names edge layer from to} {
  global taken_tracks
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  if {$edge in {south north}} {
    set tracks [$grid getGridX]
  } else {
    set tracks [$grid getGridY]
  }
  set count [llength $names]
  if {$count == 0} {
    error "no ports for the $edge edge between $from and $to"
  }
  set step [expr {$count > 1 ? ($to - $from) / ($count - 1.0) : 0.0}]
  set depth 0.24
  set width 0.024
  set index 0
  foreach name $names {
    set wanted [expr {round(($from + $index * $step) * $dbu)}]
    set track [nearest_free_track $edge $tracks $wanted]
    dict set taken_tracks $edge $track 1
    set along [expr {double($track) / $dbu}]
    set inner [expr {$depth / 2}]
    switch $edge {
      south { set location [list $along $inner]; set size [list $width $depth] }
      north { set location [list $along [expr {double([$die yMax]) / $dbu - $inner}]]; set size [list $width $depth] }
      west { set location [list $inner $along]; set size [list $depth $width] }
      east { set location [list [expr {double([$die xMax]) / $dbu - $inner}] $along]; set size [list $depth $width] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary -placed_status
    incr index
  }
}

# The track nearest a coordinate whose neighbours on both sides are free
proc nearest_free_track {edge tracks wanted} {
  global taken_tracks
  set best ""
  set best_distance ""
  for {set i 1} {$i < [llength $tracks] - 1} {incr i} {
    set track [lindex $tracks $i]
    set distance [expr {abs($track - $wanted)}]
    if {$best ne "" && $distance >= $best_distance} continue
    set clear 1
    foreach neighbour [list [lindex $tracks [expr {$i - 1}]] $track [lindex $tracks [expr {$i + 1}]]] {
      if {[dict exists $taken_tracks $edge $neighbour]} {
        set clear 0
      }
    }
    if {$clear} {
      set best $track
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no free track left on the $edge edge"
  }
  return $best
}

# Bits of a bus port from low to high
proc bus_bits {name width} {
  set bits {}
  for {set i 0} {$i < $width} {incr i} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

# Bits of one or more ports in the given order, by query of the netlist
proc ports_of {patterns} {
  set names {}
  foreach pattern $patterns {
    set found {}
    foreach port [get_ports $pattern] {
      lappend found [get_full_name $port]
    }
    if {![llength $found]} {
      error "no port matches $pattern"
    }
    foreach name [lsort -command compare_bits $found] {
      lappend names $name
    }
  }
  return $names
}

# Order port names by base name, then by bit index
proc compare_bits {a b} {
  regexp {^(.*?)(?:\[(\d+)\])?$} $a -> base_a bit_a
  regexp {^(.*?)(?:\[(\d+)\])?$} $b -> base_b bit_b
  if {$base_a ne $base_b} {
    return [string compare $base_a $base_b]
  }
  if {$bit_a eq ""} { set bit_a -1 }
  if {$bit_b eq ""} { set bit_b -1 }
  return [expr {$bit_a - $bit_b}]
}
