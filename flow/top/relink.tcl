# Read the ECO's layout again with the partitions' hand-off abstracts
# The top is routed on abstracts whose obstructions cover each partition's whole die on every layer
# that they name, so its wires keep clear of every shape of the final abstracts, which name no
# other layer. The database is read again from the ECO's DEF with the abstracts that are handed
# over, so that the layout and the hand-off views hold the same partition masters.

source flow/common/session.tcl
source flow/top/session.tcl

# Layers of a LEF macro's obstructions
proc obstruction_layers {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  if {![regexp {\n\s*OBS\s*\n(.*?)\n\s*END\s*\n} $text -> body]} {
    error "relink: no obstruction in $file"
  }
  set layers {}
  foreach {match layer} [regexp -all -inline -line {^\s*LAYER\s+(\S+)} $body] {
    lappend layers $layer
  }
  return [lsort -unique $layers]
}

foreach partition {jam_slice jam_match} {
  set final [view_dir $partition]/$partition.lef
  set routed $::env(TOP_VIEWS)/$partition.lef
  if {[file normalize $final] eq [file normalize $routed]} {
    error "relink: $partition has no hand-off abstract apart from the one the top was routed on"
  }
  set routed_layers [obstruction_layers $routed]
  foreach layer [obstruction_layers $final] {
    if {$layer ni $routed_layers} {
      error "relink: $final obstructs $layer, which the abstract that the top was routed on leaves open"
    }
  }
  puts "relink: $partition's hand-off abstract obstructs only layers that the routed abstract covers"
}

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach partition {jam_slice jam_match} {
  read_lef [view_dir $partition]/$partition.lef
}
read_def $build_dir/eco/final.def
set block [ord::get_db_block]
puts "relink: [llength [$block getInsts]] instances and [llength [$block getNets]] nets read from eco/final.def"
write_db $build_dir/eco/final.odb
puts "relink: wrote $build_dir/eco/final.odb with the hand-off abstracts"
