# Global route stage: routes on gcells, repair on their wires, antenna diodes

source flow/lib/common.tcl
source flow/lib/report.tcl
source flow/$block_name/eco.tcl
set ::clock_tree_built 1
load_stage 4_cts
set_propagated_clock [all_clocks]

# The LEF abstract of a hardened block has no gate area on its pins, so the
# antenna checks here can't see the gates behind them. Each data input of a
# block gets a diode beside it, and the clock pin none, to keep its load.
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster $antenna_diode]
set diodes 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $block_views} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
    set diode [odb::dbInst_create $block $diode_master block_antenna_$diodes]
    [$diode findITerm A] connect $net
    lassign [$iterm getAvgXY] found x y
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    incr diodes
  }
}
if {$diodes} {
  puts "grt: $diodes diodes at the inputs of hardened blocks"
  global_connect
  detailed_placement
}

foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion -congestion_report_file $report_dir/5_1_grt_first.congestion.rpt
estimate_parasitics -global_routing
report_stage 5_1_grt_first
report_overflow 5_1_grt_first

# repair on the global routes
global_route -start_incremental
unset_dont_use $hold_cells
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $eco_hold_margin
set_dont_use $dont_use_cells
detailed_placement
global_route -end_incremental -allow_congestion

repair_antennas $antenna_diode -ratio_margin $antenna_ratio_margin
check_placement -verbose

# A whole route again, because an incremental one leaves the last full
# route's congestion markers in its report.
global_route -allow_congestion -congestion_report_file $report_dir/5_1_grt.congestion.rpt
report_overflow 5_1_grt

estimate_parasitics -global_routing
report_stage 5_1_grt
save_stage 5_1_grt
