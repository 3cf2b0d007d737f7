# Global route stage: routes on gcells, repair on their wires, antenna diodes

source flow/lib/common.tcl
source flow/lib/report.tcl
source flow/$block_name/eco.tcl
set ::clock_tree_built 1
load_stage 4_cts
set_propagated_clock [all_clocks]

# A block for the level above puts a diode beside each data input, so that
# the wires of the level above can't charge its gates. Its abstract states
# the diode's area on the pin, with the gate area behind it, and the level
# above repairs its own nets from those. The clock pin gets none, to keep
# its load.
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster $antenna_diode]
set diodes 0
if {[info exists port_diodes] && $port_diodes} {
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || [$net getSigType] ne "SIGNAL"} continue
    set diode [odb::dbInst_create $block $diode_master port_antenna_$diodes]
    [$diode findITerm A] connect $net
    lassign [$bterm getFirstPinLocation] found x y
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    incr diodes
  }
}
if {$diodes} {
  puts "grt: $diodes diodes at the block's data inputs"
  global_connect
  detailed_placement
}

foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion -congestion_report_file [clear_congestion 5_1_grt_first]
estimate_parasitics -global_routing
report_stage 5_1_grt_first
report_overflow 5_1_grt_first

# Mode shift beside the others, for a block whose scan inputs count from
# the mean clock arrival of shift, which lies below that of func, so that
# hold repair sees them as the sign-off does.
if {[info exists eco_shift_hold] && $eco_shift_hold} {
  read_sdc -mode shift $sdc_shift
  foreach name $stage_corners {
    define_scene shift_$name -mode shift -liberty $::corner_lib_files($name)
  }
  set_wire_values [concat $stage_scenes [lmap name $stage_corners { string cat shift_ $name }]]
  set_mode shift
  set_propagated_clock [all_clocks]
  set_mode func
}

# repair on the global routes
global_route -start_incremental
unset_dont_use $hold_cells
repair_timing -setup -setup_margin $eco_setup_margin
# A block may keep its setup margin through hold repair too, so that no
# delay cell lands on a path that the sign-off reads slower.
if {[info exists eco_hold_keeps_setup] && $eco_hold_keeps_setup} {
  repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $eco_setup_margin
} else {
  repair_timing -hold -hold_margin $eco_hold_margin
}
set_dont_use $dont_use_cells
detailed_placement
global_route -end_incremental -allow_congestion

repair_antennas $antenna_diode -ratio_margin $antenna_ratio_margin
check_placement -verbose

# A whole route again, because an incremental one leaves the last full
# route's congestion markers in its report.
global_route -allow_congestion -congestion_report_file [clear_congestion 5_1_grt]
report_overflow 5_1_grt

estimate_parasitics -global_routing
report_stage 5_1_grt
save_stage 5_1_grt
