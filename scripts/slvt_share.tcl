# SLVT share of cells per level

source scripts/own_levels.tcl

set limit 35.0

set misses {}
set figures {}
puts [format "%-10s %8s %8s %7s %10s" level cells SLVT share "area share"]
foreach level $own_levels {
  set path [own_odb $level]
  puts "slvt_share: $level database $path"
  set block [own_block $path]
  set dbu [$block getDbUnitsPerMicron]
  set cells 0
  set slvt 0
  set area 0.0
  set slvt_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![own_standard_cell $master]} continue
    set name [$master getName]
    if {![regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavor]} {
      error "$level: cell $name has no threshold flavour in its name"
    }
    incr cells
    set cell_area [own_area $master $dbu]
    set area [expr {$area + $cell_area}]
    if {$flavor eq "SL"} {
      incr slvt
      set slvt_area [expr {$slvt_area + $cell_area}]
    }
  }
  if {$cells == 0} {
    error "$level has no standard cells"
  }
  set share [expr {100.0 * $slvt / $cells}]
  puts [format "%-10s %8d %8d %6.2f%% %9.2f%%" $level $cells $slvt $share [expr {100.0 * $slvt_area / $area}]]
  lappend figures [format "%s %.1f%%" $level $share]
  if {$share > $limit} {
    lappend misses [format "%s %.1f%%" $level $share]
  }
}

if {[llength $misses]} {
  puts "SLVT_SHARE FAIL: [join $figures {, }] of cells, over $limit%: [join $misses {, }]"
  exit 1
}
puts "SLVT_SHARE PASS: [join $figures {, }] of cells, limit $limit%"
exit 0
