# SRAM clock arrivals, hold into the SRAMs and the ready flop's place on the
# tree, at a stage (STAGE, default final) and corner (CORNER)

source flow/lib/common.tcl
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "final"}]
set ::clock_tree_built 1
load_stage $stage
set_propagated_clock [all_clocks]
if {[file exists $build_dir/$stage.spef]} {
  read_stage_parasitics $stage
} else {
  estimate_parasitics -placement
}

proc late_arrival {pin} {
  with_output_to_variable text {report_arrival -digits 4 $pin}
  if {[regexp {\(clk \^\) r (\S+):(\S+)} $text -> early late]} {
    return $late
  }
  return ""
}

set flops {}
foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
  if {[get_property [get_cells -of_objects $pin] ref_name] in [concat $::macro_cells $::block_views]} continue
  set at [late_arrival $pin]
  if {$at ne ""} {
    lappend flops $at
  }
}
set mean [expr {[tcl::mathop::+ {*}$flops] / [llength $flops]}]

set out [open $report_dir/$stage.clock_$corner.rpt w]
puts $out [format "corner %s: clk reaches %d flops at %.3f ns on average (%.3f to %.3f)" $corner \
  [llength $flops] $mean [tcl::mathfunc::min {*}$flops] [tcl::mathfunc::max {*}$flops]]
puts $out [format "%-30s %9s %9s %10s" SRAM "clock ns" "ahead ns" "hold ns"]
foreach sram [get_cells -filter "ref_name == [lindex $macro_cells 0]"] {
  set name [get_full_name $sram]
  set at [late_arrival $name/A_CLK]
  set inputs [get_pins -of_objects $sram -filter "direction == input"]
  set paths [find_timing_paths -path_delay min -to $inputs -group_path_count 1]
  set hold [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : "none"}]
  puts $out [format "%-30s %9.3f %9.3f %10s" $name $at [expr {$mean - $at}] \
    [expr {$hold eq "none" ? $hold : [format %.3f $hold]}]]
}

foreach tile [get_cells -filter "ref_name == [lindex $block_views 0]"] {
  puts $out [format "%-30s clock pin at %.3f ns" [get_full_name $tile] [late_arrival [get_full_name $tile]/clk]]
}

# The ready flop drives s_axis_tready, whose budget counts from the mean arrival.
foreach cell [get_fanin -to [get_ports s_axis_tready] -flat -only_cells -startpoints_only] {
  foreach pin [get_pins -quiet -of_objects $cell -filter "is_clock"] {
    set at [late_arrival [get_full_name $pin]]
    if {$at eq ""} continue
    puts $out [format "ready flop %s: clock at %.3f ns, %.3f ns from the mean" [get_full_name $cell] $at [expr {$at - $mean}]]
  }
}
set paths [find_timing_paths -path_delay max -to [get_ports s_axis_tready] -group_path_count 1]
if {[llength $paths]} {
  puts $out [format "s_axis_tready setup slack %.3f ns" [get_property [lindex $paths 0] slack]]
}
close $out
