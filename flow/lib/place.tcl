# Placement stage: global placement, scan stitch, repair and legal placement

source flow/lib/common.tcl
source flow/lib/report.tcl
load_stage 2_floorplan

# A first placement gives the flops the places that the chains follow.
global_placement -density $place_density
source flow/lib/scan_stitch.tcl

global_placement -timing_driven -density $place_density
estimate_parasitics -placement

buffer_ports
repair_design

# The core reset's tree replaces what repair_design made of that net, ahead
# of the spares, so that one legalizing pass serves both.
if {[info exists reset_sync_flop]} {
  source flow/lib/reset_tree.tcl
}
source flow/lib/spares.tcl

detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_stage 3_place
if {[info exists reset_sync_flop]} {
  reset_tree_check 3_place
}
save_stage 3_place
