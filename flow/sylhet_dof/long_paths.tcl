# Slack of the floorplan's long paths at a stage (STAGE, default 3_place)

source flow/lib/common.tcl
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "3_place"}]
load_stage $stage
estimate_parasitics -placement

proc cells_matching {patterns} {
  set found {}
  foreach pattern $patterns {
    lappend found {*}[get_cells -quiet $pattern]
  }
  return $found
}

proc tile_outputs {tiles} {
  set found {}
  foreach tile $tiles {
    lappend found {*}[get_pins -quiet $tile/sum_data*]
  }
  return $found
}

# name, start and end of each path, as in the floorplan document
set capture [cells_matching {u_ingest.data_e0* u_ingest.valid_e0* u_ingest.last_e0* u_ingest.user_e0*}]
set groups [list \
  read_to_rows_pm4 [cells_matching {u_line_store.data_e3*}] \
    [cells_matching {u_window.gen_row[0].position_e4* u_window.gen_row[8].position_e4*}] \
  west_tiles_to_reduce [tile_outputs {u_tile0 u_tile3}] [cells_matching {u_reduce.*}] \
  east_tiles_to_reduce [tile_outputs {u_tile2 u_tile5}] [cells_matching {u_reduce.*}] \
  pins_to_capture [get_ports {s_axis_t*}] $capture \
  capture_to_ingest $capture [cells_matching {u_ingest.*}]]

set out [open $report_dir/$stage.long_paths.rpt w]
puts $out [format "%-22s %8s  %s" path slack "worst start and end"]
foreach {name from to} $groups {
  set paths [find_timing_paths -path_delay max -from $from -to $to -group_path_count 1]
  if {![llength $paths]} {
    puts $out [format "%-22s %8s" $name "-"]
    continue
  }
  set path [lindex $paths 0]
  puts $out [format "%-22s %8.3f  %s -> %s" $name [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
puts $out [format "%-22s %8.3f" "worst of all" [worst_slack -max]]

# In mode func the scan inputs keep the stream's budget, so the worst path
# from anywhere else is given as well.
foreach path [find_timing_paths -path_delay max -group_path_count 500 -sort_by_slack] {
  if {![string match {scan_in*} [get_full_name [get_property $path startpoint]]]} {
    puts $out [format "%-22s %8.3f  %s -> %s" "worst not from scan_in" [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    break
  }
}
close $out

foreach {name from to} $groups {
  report_checks -path_delay max -from $from -to $to -fields {slew cap fanout} -digits 3 \
    >> $report_dir/$stage.long_paths.rpt
}
