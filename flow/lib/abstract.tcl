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
set_wire_values [list $corner]
if {$routed} {
  set_propagated_clock [all_clocks]
  read_spef $build_dir/final.$corner.spef
} else {
  estimate_parasitics -placement
}

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/$design.lef
}

# Layers that the level above runs its straps over carry no obstruction.
# The block's fill leaves lanes for those straps, and the grid generator
# would cut a strap over the whole block at any obstruction on its layer.
source flow/$block_name/fill.tcl
if {$corner eq "slow" && [info exists abstract_open_layers]} {
  set in [open $build_dir/$design.lef]
  set lines [split [read $in] \n]
  close $in
  set out [open $build_dir/$design.lef w]
  set section ""
  set layer ""
  foreach line $lines {
    if {[regexp {^  OBS\s*$} $line]} { set section obs }
    if {$section eq "obs" && [regexp {^  END\s*$} $line]} { set section "" }
    if {$section eq "obs" && [regexp {^    LAYER (\S+) ;} $line -> layer] && $layer in $abstract_open_layers} continue
    if {$section eq "obs" && [regexp {^     RECT} $line] && $layer in $abstract_open_layers} continue
    puts $out $line
  }
  close $out
}
write_timing_model -library_name ${design}_$corner $build_dir/${design}_$corner.lib
