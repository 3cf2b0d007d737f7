# Floorplan stage: outline, tracks, pins, scan swap and power grid

source flow/lib/common.tcl

read_libraries $corner
read_verilog $synth_netlist
link_design $design
read_sdc [flow_sdc]
set_wire_values [list $corner]

# outline, tracks and pins of the block
source flow/$block_name/floorplan.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# Every flop becomes its scan twin before the grid is built.
source flow/lib/scan_swap.tcl

source flow/lib/pdn.tcl

report_design_area
save_stage 2_floorplan
