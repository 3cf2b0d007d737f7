# Finish stage: fill, final database and netlist, GDS

source flow/lib/common.tcl
source flow/lib/report.tcl
set ::clock_tree_built 1
load_stage 5_route
set_propagated_clock [all_clocks]

# Fill cells alone: the kit's decaps break rule M1.b.
filler_placement $fill_cells
global_connect
check_placement -verbose

extract_stage final
report_stage final
save_stage final

write_merged_gds $build_dir
