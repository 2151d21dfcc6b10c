# Synthesis of one level

yosys -import

source flow/common/platform.tcl

set top $::env(DESIGN_TOP)
set out_dir $::env(OUT_DIR)
file mkdir $out_dir/reports

# Map at the slow corner
set libs [cell_libs SS $synth_flavors]
set seq_lib [lsearch -inline $libs *SEQ*]

# Read cells and SRAMs as black boxes, with the other flavors' flops and clock gates for the wrappers
set wrapper_libs [lsearch -all -inline [cell_libs SS $all_flavors] *SEQ*]
set blackbox_libs [lsort -unique [concat $libs $wrapper_libs $macro_libs]]
foreach lib $blackbox_libs {
  read_liberty -lib $lib
}

# Read the RTL
foreach file $::env(RTL_FILES) {
  read_verilog -sv $file
}
hierarchy -check -top $top

# Keep one register for each output port. Flat synthesis would otherwise share equal port registers
# between pins on opposite edges of the partition.
yosys proc
flatten
opt_clean
select -set port_registers o:* %ci1 t:$*dff* %i
setattr -set keep 1 @port_registers

# Synthesize flat
synth -top $top -flatten
opt -purge

# Name every register after its output, so that equivalence finds it
splitnets
yosys rename -wire t:*DFF*

# Map flops to cells with a scan twin
set flop_options {}
foreach cell $synth_dont_use {
  lappend flop_options -dont_use $cell
}
dfflibmap -liberty $seq_lib {*}$flop_options
opt

# Map logic for delay against a buffer driver and a fanout-of-four load
set constraints $out_dir/abc.constr
set channel [open $constraints w]
puts $channel "set_driving_cell $buffer_cell"
puts $channel "set_load 3.898"
close $channel
set abc_options {}
foreach lib $libs {
  lappend abc_options -liberty $lib
}
foreach cell $synth_dont_use {
  lappend abc_options -dont_use $cell
}
abc -D $::env(ABC_DELAY) -constr $constraints {*}$abc_options
opt_clean -purge

# Tie constants and buffer port feedthroughs
setundef -zero
hilomap -singleton -hicell $tie_high_cell H -locell $tie_low_cell L
insbuf -buf $buffer_cell A Y
opt_clean -purge
check -assert

# Count cells
set stat_options {}
foreach lib $blackbox_libs {
  lappend stat_options -liberty $lib
}
tee -q -o $out_dir/reports/synth_stat.txt stat {*}$stat_options

write_verilog -noattr -noexpr -nohex -nodec $out_dir/synth.v
