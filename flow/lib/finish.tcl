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

# GDS: the layouts of the cells, kit macros and hardened blocks under the
# routed DEF
set lefs [list $tech_lef $cell_lef]
set layouts [glob $kit_dir/sg13g2_stdcell/gds/*.gds]
foreach cell $macro_cells {
  lappend lefs $sram_dir/lef/$cell.lef
  lappend layouts $sram_dir/gds/$cell.gds
}

# The DEF reader takes relative LEF paths from the DEF's folder.
foreach view $block_views {
  lappend lefs [file normalize build/$view/$view.lef]
  lappend layouts [file normalize build/$view/final.gds]
}
exec $::env(PYTHON_EXE) flow/lib/merge_gds.py $build_dir/final.def $build_dir/final.gds $design \
  $gds_layer_map [join $lefs ,] {*}$layouts >@ stdout 2>@ stderr
