# Finish stage: fill cells, metal and device fill, final database and netlist, GDS

source flow/lib/common.tcl
source flow/lib/report.tcl
source flow/$block_name/fill.tcl
set ::clock_tree_built 1

load_stage 5_route
set_propagated_clock [all_clocks]

# Fill cells alone: the kit's decaps break rule M1.b once the wires are in.
filler_placement $fill_cells
global_connect
check_placement -verbose

# wires that the block's fill keeps clear of (fill_clear_slack)
source flow/lib/critical_wires.tcl

# Fill shapes are drawn on the layout with its rows full. The metal fill
# joins the database, so that extraction, timing and the views see it. The
# database has no Activ layer, so the device fill goes into the GDS alone.
file mkdir $build_dir/unfilled
write_def $build_dir/unfilled/final.def
write_merged_gds $build_dir/unfilled
exec $::env(PYTHON_EXE) flow/lib/fill.py $build_dir/unfilled/final.gds $design $build_dir/fill.txt \
  $report_dir/density.rpt {*}$fill_options --processes $thread_count >@ stdout 2>@ stderr

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set count 0
set in [open $build_dir/fill.txt]
while {[gets $in line] >= 0} {
  lassign $line name x1 y1 x2 y2
  set layer [$tech findLayer $name]
  if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} continue
  odb::dbFill_create $block 0 0 $layer $x1 $y1 $x2 $y2
  incr count
}
close $in
puts "finish: $count metal fill shapes"

extract_stage final
report_stage final
save_stage final

write_merged_gds $build_dir
exec $::env(PYTHON_EXE) flow/lib/add_fill.py $build_dir/final.gds $design $build_dir/fill.txt \
  >@ stdout 2>@ stderr
file delete -force $build_dir/unfilled
