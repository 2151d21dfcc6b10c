# Bad input for the abstract's stretch: write_abstract_lef with its OBS sections taken out
rename write_abstract_lef probe_write_abstract_lef
proc write_abstract_lef {args} {
  probe_write_abstract_lef {*}$args
  set file [lindex $args end]
  set channel [open $file]
  set text [read $channel]
  close $channel
  regsub -all {\n\s*OBS\s*\n.*?\n\s*END\s*\n} $text "\n" text
  set channel [open $file w]
  puts -nonewline $channel $text
  close $channel
  puts "probe: OBS taken out of $file"
}
source flow/top/abstract.tcl
