# Timing, area and design rule reports of a stage

# Start, end, slack and logic depth of the worst paths, one line each
proc report_path_table {count file} {
  set out [open $file w]
  puts $out [format "%-8s %5s  %-50s %s" slack depth startpoint endpoint]
  foreach path [find_timing_paths -path_delay max -group_path_count $count -sort_by_slack] {
    set cells {}
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set cell [get_full_name [get_cells -of_objects $pin]]
      if {$cell ni $cells} {
        lappend cells $cell
      }
    }
    puts $out [format "%-8.3f %5d  %-50s %s" [get_property $path slack] [expr {[llength $cells] - 2}] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
  close $out
}

proc report_stage {name} {
  global report_dir
  set base $report_dir/$name

  report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 3 > $base.setup.rpt
  report_checks -path_delay min -group_path_count 10 -fields {slew cap fanout} -digits 3 > $base.hold.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $base.rules.rpt
  report_path_table 20 $base.paths.rpt

  set out [open $base.summary.rpt w]
  puts $out [format "setup wns %.3f ns, tns %.3f ns" [worst_slack -max] [total_negative_slack -max]]
  puts $out [format "hold  wns %.3f ns, tns %.3f ns" [worst_slack -min] [total_negative_slack -min]]
  foreach scene $::stage_scenes {
    puts $out [format "%-13s setup wns %.3f ns, hold wns %.3f ns" $scene \
      [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
  }
  close $out
  report_design_area >> $base.summary.rpt
}

# Skew, latency and the tree's cells
proc report_clock_tree {name} {
  global report_dir
  set base $report_dir/$name
  report_cts > $base.cts.rpt
  report_clock_skew -digits 3 > $base.skew.rpt
  report_clock_skew -hold -digits 3 >> $base.skew.rpt
  report_clock_latency -digits 3 > $base.latency.rpt
}


# Overflow of a global route, summed from its congestion report
# The router writes its congestion report only when some gcell is over
# capacity, so each global route must delete the old one first
# (clear_congestion), and a missing report then means no overflow.
proc clear_congestion {name} {
  global report_dir
  file delete -force $report_dir/$name.congestion.rpt
  return $report_dir/$name.congestion.rpt
}

proc report_overflow {name} {
  global report_dir
  set edges 0
  set tracks 0
  if {[file exists $report_dir/$name.congestion.rpt]} {
    set in [open $report_dir/$name.congestion.rpt]
    foreach line [split [read $in] \n] {
      if {[regexp {congestion:(\d+)} $line -> over]} {
        incr edges
        incr tracks $over
      }
    }
    close $in
  } else {
    puts "global route: no congestion report, so no gcell is over capacity"
  }
  set out [open $report_dir/$name.overflow.rpt w]
  puts $out "overflow $tracks tracks on $edges congested areas"
  close $out
  puts "global route: overflow $tracks tracks on $edges congested areas"
  return $tracks
}
