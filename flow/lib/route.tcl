# Detailed route stage

source flow/lib/common.tcl
source flow/lib/report.tcl
source flow/$block_name/eco.tcl
set ::clock_tree_built 1
load_stage 5_1_grt
set_propagated_clock [all_clocks]

set summary [open $report_dir/5_1_grt.overflow.rpt]
if {![regexp {^overflow (\d+) tracks} [read $summary] -> overflow] || $overflow > $route_overflow_limit} {
  error "route: the global route overflows by more than $route_overflow_limit tracks"
}
close $summary

# Decaps in the free rows, where the block needs their Activ for the kit's
# density rule. They go in ahead of the router, which then keeps its Metal1
# clear of theirs (rule M1.b).
if {[info exists route_decap_cells]} {
  filler_placement $route_decap_cells
  global_connect
}

detailed_route -output_drc $report_dir/5_route.drc.rpt -verbose 1
check_antennas -report_file $report_dir/5_route.antenna.rpt

extract_stage 5_route
report_stage 5_route
report_clock_tree 5_route
save_stage 5_route
