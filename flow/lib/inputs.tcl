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
set layout [concat $setup flow/lib/common.tcl $sdc_func $sdc_capture $rc_script $platform_rc_script]
foreach view $block_views {
  lappend layout build/$view/$view.lef build/$view/${view}_slow.lib build/$view/${view}_fast.lib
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
    if {[file exists flow/$block/pin_places.tcl]} {
      lappend files flow/$block/pin_places.tcl
    }
  }
  place {
    set files [concat $layout $build/2_floorplan.odb \
      flow/lib/place.tcl flow/lib/scan_stitch.tcl flow/lib/spares.tcl flow/lib/report.tcl \
      flow/lib/reset_tree.tcl flow/lib/reset_tree_check.tcl]
  }
  cts {
    source flow/$block/clock.tcl
    set files [concat $layout $build/3_place.odb flow/$block/clock.tcl \
      flow/lib/cts.tcl flow/lib/report.tcl tools/cts_options.tcl]
    if {[info exists cts_tree_script]} {
      lappend files $cts_tree_script
    }
  }
  grt {
    set files [concat $layout $build/4_cts.odb flow/$block/eco.tcl \
      flow/lib/grt.tcl flow/lib/report.tcl]
  }
  route {
    set files [concat $layout $build/5_1_grt.odb flow/$block/eco.tcl flow/lib/route.tcl flow/lib/report.tcl]
  }
  finish {
    set files [concat $layout $build/5_route.odb flow/lib/finish.tcl flow/lib/report.tcl \
      flow/lib/merge_gds.py flow/lib/fill.py flow/lib/add_fill.py flow/$block/fill.tcl \
      flow/lib/critical_wires.tcl]
    foreach view $block_views {
      lappend files build/$view/final.gds
    }
  }
  abstract {
    set files [concat $layout $build/$abstract_source.odb flow/lib/abstract.tcl flow/$block/fill.tcl]
    if {$abstract_source eq "final"} {
      lappend files $build/final.spef
    }
  }
  default {
    error "unknown stage $stage"
  }
}

puts [join $files \n]
