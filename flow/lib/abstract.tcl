# Abstract of a hardened block for the level above: LEF and a timing view of
# one corner (CORNER), one session each
#
# The view is written from a copy of the flow's SDC without drivers, derates
# and uncertainty. A driving cell on the clock port would count into every
# arc, and the top applies its own derates and uncertainty to the block.

source flow/lib/common.tcl

read_libraries $corner
read_db $build_dir/$abstract_source.odb

# A routed block is timed with its tree and its extracted wires.
set routed [expr {$abstract_source eq "final"}]
set ::clock_tree_built $routed
read_sdc [write_sdc_without [flow_sdc] $build_dir/abstract.sdc \
  {^\s*(set_driving_cell|set_timing_derate|set_clock_uncertainty)}]
source $rc_script
if {$routed} {
  set_propagated_clock [all_clocks]
  read_spef $build_dir/final.spef
} else {
  estimate_parasitics -placement
}

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/$design.lef
}
write_timing_model -library_name ${design}_$corner $build_dir/${design}_$corner.lib
