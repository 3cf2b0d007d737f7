# Margin of a block's global route: the routed database's nets routed again
# on gcells with a further share of every layer's capacity kept back

source flow/lib/common.tcl
source flow/lib/report.tcl
source flow/$block_name/eco.tcl
set ::clock_tree_built 1
load_stage 5_1_grt

set out [open $report_dir/5_1_grt.margin.rpt w]
puts $out "capacity kept back beyond the flow's adjustments, and the overflow that remains"
foreach extra {0.00 0.05 0.10 0.15} {
  foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer [expr {min(0.95, $adjustment + $extra)}]
  }
  set name 5_1_grt_margin_$extra
  global_route -allow_congestion -congestion_report_file [clear_congestion $name]
  set tracks [report_overflow $name]
  puts $out [format "%4.0f%%  %d tracks" [expr {100 * $extra}] $tracks]
  flush $out
}
close $out
