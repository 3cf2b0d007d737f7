# The files that a stage reads, one a line: tclsh flow/lib/inputs.tcl BLOCK STAGE

lassign $argv block stage
set ::env(BLOCK) $block
source flow/lib/platform.tcl
source flow/$block/setup.tcl
foreach name {macro_cells block_views} {
  if {![info exists $name]} { set $name {} }
}

set build build/$block
set setup [list flow/lib/platform.tcl flow/$block/setup.tcl]
set layout [concat $setup flow/lib/common.tcl $sdc_func $rc_script]
foreach view $block_views {
  lappend layout build/$view/$view.lef build/$view/${view}_slow.lib
}

switch $stage {
  synth {
    set files [concat $setup tools/synth.tcl $sdc_func $rtl_files]
  }
  floorplan {
    set files [concat $layout build/synth/$block.v flow/$block/floorplan.tcl \
      flow/lib/floorplan.tcl flow/lib/tracks.tcl flow/lib/scan_swap.tcl flow/lib/pdn.tcl]
    if {[info exists pdn_extra_script]} {
      lappend files $pdn_extra_script
    }
  }
  place {
    set files [concat $layout $build/2_floorplan.odb \
      flow/lib/place.tcl flow/lib/scan_stitch.tcl flow/lib/report.tcl]
  }
  abstract {
    set files [concat $layout $build/$abstract_source.odb flow/lib/abstract.tcl]
  }
  default {
    error "unknown stage $stage"
  }
}

puts [join $files \n]
