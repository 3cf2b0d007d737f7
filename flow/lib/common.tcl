# Settings and procedures of every layout stage

set block_name $::env(BLOCK)
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
set build_dir build/$block_name
set synth_netlist build/synth/$block_name.v
set report_dir $build_dir/reports
file mkdir $report_dir

source flow/lib/platform.tcl
source flow/$block_name/setup.tcl
foreach name {macro_cells block_views} {
  if {![info exists $name]} { set $name {} }
}

set_thread_count $thread_count

# Views of one corner or of several. Kit macros come from the kit, hardened
# blocks from their own build folders.
proc read_libraries {corners} {
  global tech_lef cell_lef cell_libs sram_dir sram_lib_dir sram_corner macro_cells block_views

  read_lef $tech_lef
  read_lef $cell_lef
  foreach cell $macro_cells {
    read_lef $sram_dir/lef/$cell.lef
  }
  foreach view $block_views {
    read_lef build/$view/$view.lef
  }

  set several [expr {[llength $corners] > 1}]
  if {$several} { define_corners {*}$corners }
  foreach corner $corners {
    set option [expr {$several ? [list -corner $corner] : {}}]
    set files [list $cell_libs($corner)]
    foreach cell $macro_cells {
      lappend files $sram_lib_dir/${cell}_$sram_corner($corner).lib
    }
    foreach view $block_views {
      lappend files build/$view/${view}_$corner.lib
    }
    foreach file $files {
      read_liberty {*}$option $file
    }
    set ::corner_lib_files($corner) $files
  }
}

# A copy of an SDC without the lines that match a pattern
proc write_sdc_without {source target pattern} {
  set in [open $source]
  set out [open $target w]
  foreach line [split [read $in] \n] {
    if {![regexp -- $pattern $line]} {
      puts $out $line
    }
  }
  close $in
  close $out
  return $target
}

# The flow times mode func with the scan enable left free, so that the shift
# paths get hold repair too. False paths on the scan ports keep only their
# setup side here, because shift checks hold on those ports against the same
# budget as func.
proc flow_sdc {} {
  global sdc_func build_dir scan_enable_port
  set in [open $sdc_func]
  set out [open $build_dir/flow.sdc w]
  foreach line [split [read $in] \n] {
    if {[regexp "^\\s*set_case_analysis.*\\m$scan_enable_port\\M" $line]} continue
    regsub {^(\s*set_false_path) (-(?:from|to) \[get_ports \{?scan_)} $line {\1 -setup \2} line
    puts $out $line
  }
  close $in
  close $out
  return $build_dir/flow.sdc
}

# Layout stages time setup and hold at the slow and the fast corner together,
# so that repair sees the fast corner's hold, where hold is worst. A script
# run for one CORNER loads that corner alone.
set stage_corners [expr {[info exists ::env(CORNER)] ? [list $corner] : {slow fast}}]

# Reports of single pins must then name the corner, and take the slow one.
set slow_scene [expr {[llength $stage_corners] > 1 ? {-scene slow} : {}}]

# Mode capture is timed beside func at the same corners, so that repair sees
# its hold and recovery too (scenes capture_slow and capture_fast). A script
# run for one CORNER times func alone.
set stage_scenes $stage_corners
if {[llength $stage_corners] > 1 && [info exists sdc_capture]} {
  foreach name $stage_corners {
    lappend stage_scenes capture_$name
  }
}

# Constraints of every mode that the stage times. Read again once the tree
# exists, since port budgets then count from its mean arrival.
proc read_stage_sdc {} {
  global stage_corners stage_scenes sdc_capture corner_lib_files

  set_mode func
  read_sdc [flow_sdc]
  read_tile_budgets
  if {[llength $stage_scenes] == [llength $stage_corners]} return

  read_sdc -mode capture $sdc_capture
  if {![info exists ::capture_scenes]} {
    foreach name $stage_corners {
      define_scene capture_$name -mode capture -liberty $corner_lib_files($name)
    }
    set ::capture_scenes 1
  }
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_mode capture
    set_propagated_clock [all_clocks]
  }
  set_mode func
}

# The top times its tiles by their views, whose arcs hold only what a tile
# needs inside, so repair left paths at the tiles that took more than their
# budgets (flat timing, release 1.3's first layouts). The flow alone holds
# each data path into a tile pin, from its launching register, and out of
# one, from the pin, to the budget less a margin, since the tree balances
# the tiles' registers with the top's.
proc read_tile_budgets {} {
  global tile_budgets tile_budget_margin
  if {![info exists tile_budgets]} return
  foreach {pattern budget} $tile_budgets {
    set pins [get_pins -quiet $pattern]
    if {![llength $pins]} { error "tile budgets: no pin matches $pattern" }
    set side [expr {[get_property [lindex $pins 0] direction] eq "output" ? "-from" : "-to"}]
    set_max_delay [expr {$budget - $tile_budget_margin}] -ignore_clock_latency $side $pins
  }
}

proc load_stage {name} {
  global build_dir stage_corners stage_scenes signal_layers clock_layers dont_use_cells

  read_libraries $stage_corners
  read_db $build_dir/$name.odb
  read_stage_sdc
  set_wire_values $stage_scenes
  set_routing_layers -signal $signal_layers -clock $clock_layers
  set_dont_use $dont_use_cells
}

# Wire values of the estimates before extraction, for every scene by its
# corner (capture_slow takes slow's), fitted to the sign-off's
# extraction of a routed top (flow/lib/wire_rc.tcl). The kit platform's own
# script is not sourced, because it sets every via to a tenth of the kit's
# resistance in the database, which the extraction then reads and every
# saved stage keeps. The cuts get the kit's values again here.
#
# A block that keeps an earlier layout sets estimate_wire_values to
# platform, which sources that script again, so that its stages repeat the
# layout exactly. Extraction still takes the kit's cuts (extract_stage).
proc set_wire_values {corners} {
  global via_resistance platform_rc_script estimate_wire_values
  if {[info exists estimate_wire_values] && $estimate_wire_values eq "platform"} {
    source $platform_rc_script
    return
  }
  source flow/lib/wire_rc.tcl
  set_kit_vias
  set several [expr {[llength $corners] > 1}]
  foreach scene $corners {
    set option [expr {$several ? [list -corner $scene] : {}}]
    regsub {^\w+_(slow|fast)$} $scene {\1} corner
    dict for {layer values} [dict get $wire_rc $corner] {
      lassign $values resistance capacitance
      if {$layer in {signal clock}} {
        set_wire_rc {*}$option -$layer -resistance $resistance -capacitance $capacitance
      } else {
        set_layer_rc {*}$option -layer $layer -resistance $resistance -capacitance $capacitance
      }
    }
    dict for {via ohms} $via_resistance {
      set_layer_rc {*}$option -via $via -resistance [expr {$ohms / 1000.0}]
    }
  }
}

proc save_stage {name} {
  global build_dir
  write_db $build_dir/$name.odb
  write_def $build_dir/$name.def
  write_verilog $build_dir/$name.v
}

# Extracted wires of a routed stage, which the timer reads back from SPEF.
# The rules are nominal, and the sign-off scales every capacitance by 1.12
# at slow and by 0.88 at fast. Each corner reads a copy of the SPEF whose
# capacitance unit carries that scale, as the sign-off's files do.
set extraction_scale {slow 1.12 typ 1.0 fast 0.88}

proc set_kit_vias {} {
  global via_resistance
  dict for {via ohms} $via_resistance {
    [[ord::get_db_tech] findLayer $via] setResistance $ohms
  }
}

proc extract_stage {name} {
  global build_dir rcx_rules extraction_scale
  set_kit_vias
  extract_parasitics -ext_model_file $rcx_rules
  write_spef $build_dir/$name.spef
  foreach {corner scale} $extraction_scale {
    scale_spef $build_dir/$name.spef $build_dir/$name.$corner.spef $scale
  }
  read_stage_parasitics $name
}

proc scale_spef {source target scale} {
  set in [open $source]
  set out [open $target w]
  set found 0
  while {[gets $in line] >= 0} {
    if {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> value unit]} {
      puts $out "*C_UNIT [expr {$value * $scale}] $unit"
      set found 1
      break
    }
    puts $out $line
  }
  if {!$found} { error "extraction: no capacitance unit in $source" }
  fcopy $in $out
  close $in
  close $out
}

# Each scene reads the file of its corner; capture_slow that of slow.
proc read_stage_parasitics {name} {
  global build_dir stage_corners stage_scenes
  if {[llength $stage_corners] == 1} {
    read_spef $build_dir/$name.[lindex $stage_corners 0].spef
    return
  }
  foreach scene $stage_scenes {
    regsub {^\w+_(slow|fast)$} $scene {\1} corner
    read_spef -corner $scene $build_dir/$name.$corner.spef
  }
}

# GDS: the layouts of the cells, kit macros and hardened blocks under the
# routed DEF of a folder
proc write_merged_gds {dir} {
  global tech_lef cell_lef kit_dir macro_cells sram_dir block_views design gds_layer_map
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
  exec $::env(PYTHON_EXE) flow/lib/merge_gds.py $dir/final.def $dir/final.gds $design \
    $gds_layer_map [join $lefs ,] {*}$layouts >@ stdout 2>@ stderr
}
