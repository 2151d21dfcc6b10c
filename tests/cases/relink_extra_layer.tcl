# Bad input for the top's relink: the match's hand-off abstract with an obstruction on M7, a layer
# that the abstract the top was routed on leaves open, so that the relink must stop before it reads
# the layout
set source [file join $::env(VIEWS_jam_match) jam_match.lef]
set copy_dir [file join $::env(BUILD_DIR) probe_relink_views]
file mkdir $copy_dir
foreach file [glob [file join $::env(VIEWS_jam_match) *]] {
  file copy -force $file $copy_dir
}
set channel [open $source]
set text [read $channel]
close $channel
if {![regsub {(\n\s*OBS\s*\n)} $text "\\1    LAYER M7 ;\n      RECT 0 0 1 1 ;\n" text]} {
  error "probe: no OBS in $source"
}
set channel [open [file join $copy_dir jam_match.lef] w]
puts -nonewline $channel $text
close $channel
set ::env(VIEWS_jam_match) $copy_dir
puts "probe: jam_match.lef with an M7 obstruction in $copy_dir"
source flow/top/relink.tcl
