# OpenROAD session setup

source [file join [file dirname [info script]] platform.tcl]

set level $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
set report_dir $build_dir/reports
file mkdir $report_dir
set_thread_count $::env(THREADS)

# Read the technology, cells and SRAMs, with Liberty for each named corner
proc read_views {corners} {
  global tech_lef cell_lefs macro_lefs macro_libs all_flavors corner_codes
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  # The kit's Liberty has timing groups on output ports, which OpenSTA ignores
  suppress_message STA 1212
  define_corners {*}$corners
  foreach corner $corners {
    set code [dict get $corner_codes $corner]
    foreach lib [concat [cell_libs $code $all_flavors] $macro_libs] {
      read_liberty -corner $corner $lib
    }
  }
}

# Read constraints, where a name that matches nothing stops the stage
proc read_constraints {sdc} {
  if {[info commands ::sta::sta_warn_plain] eq ""} {
    rename ::sta::sta_warn ::sta::sta_warn_plain
    proc ::sta::sta_warn {id message} {
      if {[string match "*not found*" $message]} {
        sta::sta_error $id "constraint matches nothing: $message"
      }
      ::sta::sta_warn_plain $id $message
    }
  }
  puts "constraints: $sdc"
  read_sdc $sdc
}

# Estimate wires with the platform's layer values, and clock wires on M5
proc set_flow_rc {} {
  global platform_dir
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
}

# Keep the flow off cells that scan or the platform can't use. RVT serves only the clock-gate
# wrapper, and SLVT is kept for setup repair, which frees it with unset_dont_use.
proc set_flow_dont_use {} {
  global dont_use
  set_dont_use $dont_use
  set_dont_use [get_lib_cells *_ASAP7_75t_R]
  set_dont_use [get_lib_cells *_ASAP7_75t_SL]
}

# Free SLVT for setup repair, but not its cells that the flow bars in every flavor
# Freed whole, the SLVT delay cells served setup repair as buffers: run S7 had a port buffer
# sized to HB2xp67 driving 28.7 fF (464 ps of slew, -82.0 ps of setup).
proc allow_slvt {} {
  global dont_use
  unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
  set_dont_use $dont_use
}

# Time the test controls from their pins instead of holding them by case analysis, so that
# repair_design buffers their nets, which it skips while they are constant
proc free_test_controls {clock} {
  foreach port {scan_en test_mode} {
    unset_case_analysis [get_ports $port]
    set_input_delay -clock $clock 0 [get_ports $port]
  }
}

# Hold the test controls at their functional values again
proc hold_test_controls {} {
  foreach port {scan_en test_mode} {
    set_case_analysis 0 [get_ports $port]
  }
}

# An environment switch, set when it is 1
proc env_flag {name} {
  return [expr {[info exists ::env($name)] && $::env($name) eq "1"}]
}
