# Partition floorplan

source flow/common/session.tcl
source flow/common/pins.tcl
source flow/common/scan.tcl
source flow/common/checks.tcl
source flow/common/reports.tcl
source $::env(SETTINGS)

# Read the netlist and its constraints
read_views slow
read_verilog $build_dir/synth.v
link_design $level
read_constraints $::env(SDC_FUNC)

# Take out the synthesis buffers, which ABC strings in series on wide fanouts, so that repair
# buffers the placed nets instead
remove_buffers

# Outline and rows
set core_area [list $core_margin_x $core_margin_y [expr {$die_width - $core_margin_x}] [expr {$die_height - $core_margin_y}]]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] -core_area $core_area -site $site
source $platform_dir/openRoad/make_tracks.tcl

# Pins and SRAMs of the level
source flow/partition/$level.floorplan.tcl

# Taps, with the rows cut by the SRAM halos
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Swap in scan flops ahead of the grid, so that global_connect reaches them
scan_swap scan_en

source flow/partition/pdn.tcl

check_macros
check_supplies
report_stage floorplan

write_db $build_dir/floorplan.odb
