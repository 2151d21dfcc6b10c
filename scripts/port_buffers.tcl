# Port buffers of the slice ports that the top wires to its own ports

source scripts/own_levels.tcl

set misses {}

# Check each slice RX and TX port for exactly one buffer or delay cell at the pin
set path [own_odb jam_slice]
puts "port_buffers: jam_slice database $path"
set block [own_block $path]
set checked 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![regexp {^(rx|tx)_} $name]} continue
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    lappend misses "jam_slice $name has no net"
    continue
  }
  set iterms [$net getITerms]
  set kinds {}
  foreach iterm $iterms {
    lappend kinds "[[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]"
  }
  set ok [expr {[llength $iterms] == 1}]
  if {$ok} {
    set iterm [lindex $iterms 0]
    set master [[[$iterm getInst] getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[$bterm getIoType] eq "INPUT"} {
      set ok [expr {[regexp {^(BUF|HB)} $master] && $pin eq "A"}]
    } else {
      set ok [expr {[regexp {^(BUF|HB)} $master] && $pin eq "Y"}]
    }
  }
  if {!$ok} {
    lappend misses "jam_slice $name meets [join $kinds {, }]"
  }
  incr checked
}
puts "port_buffers: $checked slice RX and TX ports checked"
if {$checked == 0} {
  lappend misses "jam_slice has no RX or TX port"
}

# Check that each top RX and TX port meets one slice pin, and otherwise only buffers or delay cells
set path [own_odb jam_top]
puts "port_buffers: jam_top database $path"
set block [own_block $path]
set top_checked 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![regexp {^(rx|tx)[0-3]_} $name]} continue
  set net [$bterm getNet]
  set iterms [expr {$net eq "NULL" ? {} : [$net getITerms]}]
  set slice_pins 0
  set others 0
  set kinds {}
  foreach iterm $iterms {
    set master [[[$iterm getInst] getMaster] getName]
    lappend kinds "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    if {$master eq "jam_slice"} {
      incr slice_pins
    } elseif {![regexp {^(BUF|HB)} $master]} {
      incr others
    }
  }
  if {$slice_pins != 1 || $others} {
    lappend misses "jam_top $name meets [join $kinds {, }]"
  }
  incr top_checked
}
puts "port_buffers: $top_checked top RX and TX ports checked"
if {$top_checked == 0} {
  lappend misses "jam_top has no RX or TX port"
}

foreach miss [lrange $misses 0 9] {
  puts "port_buffers: $miss"
}
if {[llength $misses]} {
  puts "PORT_BUFFERS FAIL: [llength $misses] ports without a single buffer at the slice pin"
  exit 1
}
puts "PORT_BUFFERS PASS: $top_checked top RX and TX ports each meet one slice pin and otherwise only buffers, and all $checked slice RX and TX ports have one buffer or delay cell at the pin"
exit 0
