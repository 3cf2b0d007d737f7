# Clock tree stage: tree, port budgets from the tree, setup and hold repair

source flow/lib/common.tcl
source flow/lib/report.tcl
source flow/$block_name/clock.tcl
source tools/cts_options.tcl
load_stage 3_place
estimate_parasitics -placement

# A block's own steps around the tree builder, such as a placed root or
# sinks that join the tree later
if {[info exists cts_tree_script]} {
  source $cts_tree_script
  before_clock_tree
}

clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer \
  -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter \
  -distance_between_buffers $cts_buffer_distance \
  {*}[tree_builder_options]
repair_clock_nets

if {[info exists cts_tree_script]} {
  after_clock_tree
}

# A clock with few registers can be left without a tree, which breaks the
# clock's fanout and slew limits, so its net gets one buffer here.
foreach clock [all_clocks] {
  set source [lindex [get_property $clock sources] 0]
  set net [get_nets -quiet -of_objects $source]
  if {![llength $net]} continue
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  if {[llength $loads] > $cts_cluster_size} {
    puts "clock tree: [get_full_name $clock] has [llength $loads] loads on its root net, one buffer added"
    insert_buffer -buffer_cell $cts_root_buffer -net [get_full_name $net] \
      -buffer_name [get_full_name $clock]_root -net_name [get_full_name $clock]_tree
  }
}

# Port budgets count from the mean clock arrival once the tree exists.
set ::clock_tree_built 1
read_stage_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_stage 4_cts_tree

unset_dont_use $hold_cells
repair_timing -setup -setup_margin $cts_setup_margin
repair_timing -hold -hold_margin $cts_hold_margin
set_dont_use $dont_use_cells

detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_stage 4_cts
report_clock_tree 4_cts
save_stage 4_cts
