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
source flow/lib/spares.tcl

detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_stage 3_place
save_stage 3_place
