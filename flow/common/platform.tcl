# ASAP7 views and cell choices

set platform_dir $::env(PLATFORM_DIR)
set lib_cache $::env(LIB_CACHE)

# Liberty groups and their date codes
set lib_groups {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123}

# Corners by name, as the Liberty files end
set corner_codes {slow SS typical TT fast FF}

# Threshold flavors
set flavor_suffix {LVT L RVT R SLVT SL}
set synth_flavors {LVT}
set repair_flavors {SLVT}

# The clock-gate wrapper names an RVT cell
set all_flavors {LVT SLVT RVT}

# Standard-cell Liberty of one corner code (SS, TT, FF) for the given flavors
proc cell_libs {code flavors} {
  global lib_cache lib_groups
  set files {}
  foreach vt $flavors {
    dict for {group date} $lib_groups {
      lappend files $lib_cache/asap7sc7p5t_${group}_${vt}_${code}_nldm_${date}.lib
    }
  }
  return $files
}

# Cell and macro LEF
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach vt $all_flavors {
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_[dict get $flavor_suffix $vt]_1x_220121a.lef
}

# SRAMs have one typical view, used at every corner
set macro_names {fakeregfile_64x64 fakeram7_256x32}
set macro_lefs {}
set macro_libs {}
foreach name $macro_names {
  lappend macro_lefs $platform_dir/lef/$name.lef
  lappend macro_libs $platform_dir/lib/NLDM/$name.lib
}

# Cells of the main flavor
set main_suffix [dict get $flavor_suffix [lindex $synth_flavors 0]]
set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_$main_suffix
set tie_high_cell TIEHIx1_ASAP7_75t_$main_suffix
set tie_low_cell TIELOx1_ASAP7_75t_$main_suffix
set buffer_cell BUFx2_ASAP7_75t_$main_suffix

# Flops without a scan twin, and the platform's weak and crowded cells
set no_scan_twin {DFFHQx4_* DFFLQx4_* DFFLQN* DFFASRHQN* DHL* DLL*}
set dont_use [concat {*x1p*_ASAP7* *xp*_ASAP7*} $no_scan_twin]

# Synthesis also leaves scan flops and clock gates to the wrappers and the scan step
set synth_dont_use [concat $dont_use {SDF* ICG*}]

# Scan twins of the mapped flops
set scan_twins {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
