source flow/platform.tcl
set level $::env(LEVEL)
source flow/settings/$level.tcl
set out_dir $build_root/$level
file mkdir $out_dir/reports
set_thread_count $flow_threads

# LIBRARIES
source $platform_dir/liberty_suppressions.tcl
# Stages up to placement time the slow corner alone; later stages name both corners in flow_corners.
if {![info exists flow_corners]} {
  set flow_corners {SS}
}
if {[llength $flow_corners] > 1} {
  define_corners {*}$flow_corners
  foreach corner $flow_corners {
    foreach lib [concat [corner_libs $corner] $macro_libs [partition_libs $corner]] {
      read_liberty -corner $corner $lib
    }
  }
} else {
  set corner [lindex $flow_corners 0]
  foreach lib [concat [corner_libs $corner] $macro_libs [partition_libs $corner]] {
    read_liberty $lib
  }
}

proc read_constraints {{repair 1}} {
  global level
  # The flow leaves scan_en free in the functional constraints, so that shift paths are repaired for hold too.
  set ::flow_scan_enable_free 1
  read_sdc constraints/$level.func.sdc
  # scan_en changes only between shift and capture; the shift mode times it at 10 ns, so it is no 833 ps path here.
  set_false_path -setup -from [get_ports scan_en]
  # Repair targets of a level beyond the sign-off constraints; reports read the constraints alone.
  if {$repair && [file exists flow/scripts/constraints_$level.tcl]} {
    source flow/scripts/constraints_$level.tcl
  }
}

proc set_parasitic_estimates {} {
  global platform_dir
  # The kit's layer values, then wire estimates per layer: data on M2 to M5, clock on M5.
  source $platform_dir/setRC.tcl
  set_wire_rc -signal -layers {M2 M3 M4 M5}
  set_wire_rc -clock -layer M5
}
