# KIT
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set build_root [expr {[info exists ::env(BUILD_ROOT)] ? $::env(BUILD_ROOT) : "build"}]

# Liberty is unpacked into the build tree, because Yosys and ABC read it uncompressed.
set lib_dir $build_root/lib

set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set site asap7sc7p5t

# THRESHOLD VOLTAGES
# The first flavour gives the flip-flops, clock gates and clock buffers.
set vt_flavours {LVT RVT SLVT}
set vt_suffix [dict create LVT L RVT R SLVT SL]
set primary_suffix [dict get $vt_suffix [lindex $vt_flavours 0]]

# CORNERS
# Key is the corner name as the kit's Liberty files end, value the role.
set corner_roles [dict create SS slow TT typical FF fast]

proc corner_libs {corner} {
  global lib_dir vt_flavours
  set files {}
  foreach vt $vt_flavours {
    lappend files \
      $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib \
      $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib \
      $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib \
      $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib \
      $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  return $files
}

set cell_lefs {}
foreach vt $vt_flavours {
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_[dict get $vt_suffix $vt]_1x_220121a.lef
}
set cell_gds {}
foreach vt $vt_flavours {
  lappend cell_gds $platform_dir/gds/asap7sc7p5t_28_[dict get $vt_suffix $vt]_220121a.gds
}

# MACROS
# The SRAMs have one typical view, which serves every corner.
set macro_names {fakeram_256x128 fakeram7_256x32 fakeregfile_64x64}
set macro_lefs {}
set macro_libs {}
foreach name $macro_names {
  lappend macro_lefs $platform_dir/lef/$name.lef
  lappend macro_libs $platform_dir/lib/NLDM/$name.lib
}

# CELL CHOICE
# DFFHQx4 has no scan twin, and the kit's fractional drives crowd the pins.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* SDFL* DHL* DLL* ICGx*DC_*}
set icg_cell ICGx1_ASAP7_75t_$primary_suffix
set tie_high_cell TIEHIx1_ASAP7_75t_$primary_suffix
set tie_low_cell TIELOx1_ASAP7_75t_$primary_suffix
set driver_cell BUFx2_ASAP7_75t_$primary_suffix
set tap_cell TAPCELL_ASAP7_75t_$primary_suffix
set fill_cells {}
foreach vt $vt_flavours {
  set suffix [dict get $vt_suffix $vt]
  lappend fill_cells FILLERxp5_ASAP7_75t_$suffix FILLER_ASAP7_75t_$suffix \
    DECAPx1_ASAP7_75t_$suffix DECAPx2_ASAP7_75t_$suffix DECAPx4_ASAP7_75t_$suffix \
    DECAPx6_ASAP7_75t_$suffix DECAPx10_ASAP7_75t_$suffix
}

# Plain flip-flop and its scan twin, pin for pin (D, CLK, QN).
set scan_map {}
foreach vt $vt_flavours {
  set suffix [dict get $vt_suffix $vt]
  foreach drive {1 2 3} {
    dict set scan_map DFFHQNx${drive}_ASAP7_75t_$suffix SDFHx${drive}_ASAP7_75t_$suffix
  }
}

# THREADS
# Every tool runs on eight threads, so that runs repeat at a fixed count. FLOW_THREADS sets another fixed count for
# runs side by side; a run record names the count it used.
set flow_threads [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 8}]

# PARTITIONS
# A level that holds hardened partitions names them in its settings; their views come from their own builds.
set partition_names {}
proc partition_libs {corner} {
  global partition_names build_root
  set files {}
  foreach name $partition_names {
    lappend files $build_root/$name/views/${name}_$corner.lib
  }
  return $files
}
