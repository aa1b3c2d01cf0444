proc view_clock_paths {master_name} {
  # Shortest and longest clock paths behind a partition's clock pin, from its slow view
  global partition_names
  set lib_file [lindex [partition_libs SS] [lsearch $partition_names $master_name]]
  set channel [open $lib_file]
  set text [read $channel]
  close $channel
  set paths {}
  foreach kind {min_clock_tree_path max_clock_tree_path} {
    set pattern [string cat "timing_type : " $kind {;\s*cell_rise\(scalar\)\s*.\s*values\("([0-9.eE+-]+)"\)}]
    if {![regexp $pattern $text -> value]} {
      error "partition views: no $kind in $lib_file"
    }
    lappend paths $value
  }
  return $paths
}
