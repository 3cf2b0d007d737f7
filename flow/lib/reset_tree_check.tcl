# Core reset tree: tracing and the check of a built tree, for the place stage
# and for any later database (RESET_TREE_STAGE)

# The root driver is the cell of reset_root_cell that the synchronizer's last
# flop reaches through timing buffers, and its output net is the reset.
proc reset_tree_root {} {
  global reset_sync_flop reset_root_cell
  set block [ord::get_db_block]
  set flops {}
  foreach inst [$block getInsts] {
    if {[string match $reset_sync_flop [$inst getName]]} { lappend flops $inst }
  }
  if {[llength $flops] != 1} {
    error "reset tree: [llength $flops] instances match $reset_sync_flop, not one"
  }
  set todo [list [[[lindex $flops 0] findITerm Q] getNet]]
  while {[llength $todo]} {
    set todo [lassign $todo net]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match $reset_root_cell $master]} {
        return [reset_output $inst]
      }
      if {[reset_is_buffer $inst]} { lappend todo [[reset_output $inst] getNet] }
    }
  }
  error "reset tree: no $reset_root_cell behind [[lindex $flops 0] getName]"
}

proc reset_is_buffer {inst} {
  string match sg13g2_buf_* [[$inst getMaster] getName]
}

proc reset_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  error "reset tree: [$inst getName] has no output"
}

proc reset_load_iterms {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  return $loads
}

proc reset_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]
}

# Every buffer and load behind the root, with the depth of each buffer and
# the net that drives each load
proc reset_tree_trace {root} {
  set buffers {}
  set sinks {}
  set todo [list [list [$root getNet] 1]]
  while {[llength $todo]} {
    set todo [lassign $todo item]
    lassign $item net depth
    foreach iterm [reset_load_iterms $net] {
      set inst [$iterm getInst]
      if {[reset_is_buffer $inst]} {
        lappend buffers [list $inst $depth]
        lappend todo [list [[reset_output $inst] getNet] [expr {$depth + 1}]]
      } else {
        lappend sinks [list $iterm $net]
      }
    }
  }
  list $buffers $sinks
}

# Late arrival at a pin in the slow scene, from the timer's report
proc reset_arrival {pin} {
  with_output_to_variable text { report_arrival {*}$::slow_scene -digits 3 $pin }
  set late {}
  foreach {match value} [regexp -all -inline {[rf] \S+:(\S+)} $text] {
    if {[string is double -strict $value] && abs($value) < 1e6} { lappend late $value }
  }
  if {![llength $late]} { return "" }
  tcl::mathfunc::max {*}$late
}

proc reset_worst {pins property} {
  set found ""
  foreach pin $pins {
    set value [get_property [get_pins $pin] $property]
    if {[string is double -strict $value] && abs($value) < 1e6 && ($found eq "" || $value < $found)} {
      set found $value
    }
  }
  return $found
}

# The tree as planned: every buffer one of its own and left as built, every
# planned load on it, no net over the fanout limit, each tile pin at the end
# of a branch that drives nothing else, and no slew or load violation on its
# nets. A report line is written for each level.
proc reset_tree_check {stage} {
  global report_dir max_fanout
  set block [ord::get_db_block]
  set faults {}
  set root [reset_tree_root]
  lassign [reset_tree_trace $root] buffers sinks

  set planned [odb::dbIntProperty_find $block reset_tree_loads]
  if {$planned eq "NULL" || $planned eq ""} {
    error "reset tree: FAIL no planned load count in the database"
  }
  set planned [$planned getValue]
  if {[llength $sinks] != $planned} {
    lappend faults "[llength $sinks] loads on the tree, $planned planned"
  }

  # the root driver's own input from the synchronizer, and no other
  set straight 0
  set sync_nets {}
  foreach inst [$block getInsts] {
    if {[string match $::reset_sync_flop [$inst getName]]} { lappend sync_nets [[$inst findITerm Q] getNet] }
  }
  foreach iterm [[$root getInst] getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] in $sync_nets} { incr straight }
  }
  if {$straight != 1} {
    lappend faults "the root driver takes $straight inputs straight from the synchronizer, not one"
  }

  set nets [list [$root getNet]]
  foreach item $buffers {
    lassign $item inst depth
    lappend nets [[reset_output $inst] getNet]
    if {![string match reset_* [$inst getName]]} {
      lappend faults "buffer [$inst getName] at depth $depth is not one of the tree's"
    } elseif {![$inst isDoNotTouch]} {
      lappend faults "buffer [$inst getName] is not dont_touch"
    }
    lappend level($depth) $inst
  }
  foreach net $nets {
    set count [llength [reset_load_iterms $net]]
    if {$count > $max_fanout} {
      lappend faults "net [$net getName] has $count loads, over $max_fanout"
    }
    if {$net ne [$root getNet] && ![$net isDoNotTouch]} {
      lappend faults "net [$net getName] is not dont_touch"
    }
  }

  # tile pins on branches of their own, up to the net of the root buffer
  set root_loads [reset_load_iterms [$root getNet]]
  if {[llength $root_loads] != 1 || ![reset_is_buffer [[lindex $root_loads 0] getInst]]} {
    lappend faults "the root drives [llength $root_loads] loads, not one root buffer"
    set trunk [$root getNet]
  } else {
    set trunk [[reset_output [[lindex $root_loads 0] getInst]] getNet]
  }
  set tile_pins {}
  foreach item $sinks {
    lassign $item iterm net
    set inst [$iterm getInst]
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst getName]/[[$iterm getMTerm] getName]
    lappend tile_pins $pin
    while {$net ne $trunk && $net ne [$root getNet]} {
      if {[llength [reset_load_iterms $net]] != 1} {
        lappend faults "the branch to $pin shares net [$net getName]"
        break
      }
      set net [[[[$net getFirstOutput] getInst] findITerm A] getNet]
    }
  }
  if {![llength $tile_pins]} {
    lappend faults "no tile pin on the tree"
  }

  # slew, load and fanout limits on the tree's nets
  with_output_to_variable text { report_check_types -max_slew -max_capacitance -max_fanout -violators }
  foreach net $nets {
    set driver [reset_output [[$net getFirstOutput] getInst]]
    set name [[$driver getInst] getName]/[[$driver getMTerm] getName]
    if {[string first $name $text] >= 0 || [string first [$net getName] $text] >= 0} {
      lappend faults "a design rule is broken on net [$net getName]"
    }
  }

  set out [open $report_dir/$stage.reset_tree.rpt w]
  puts $out [format "%-6s %7s  %-40s %7s %9s" level buffers cells fanout "wire um"]
  foreach depth [lsort -integer [array names level]] {
    set cells [dict create]
    set fanout 0
    set wire 0.0
    foreach inst $level($depth) {
      dict incr cells [[$inst getMaster] getName]
      set output [reset_output $inst]
      set loads [reset_load_iterms [$output getNet]]
      set fanout [expr {max($fanout, [llength $loads])}]
      lassign [reset_xy $output] x0 y0
      foreach load $loads {
        lassign [reset_xy $load] x1 y1
        set wire [expr {max($wire, abs($x1 - $x0) + abs($y1 - $y0))}]
      }
    }
    set mix {}
    foreach cell [lsort -dictionary [dict keys $cells]] {
      lappend mix "[dict get $cells $cell] [string map {sg13g2_ {}} $cell]"
    }
    puts $out [format "%-6d %7d  %-40s %7d %9.1f" $depth [llength $level($depth)] [join $mix {, }] $fanout $wire]
  }
  puts $out ""
  foreach pin [lsort $tile_pins] {
    puts $out [format "%-14s arrival %s ns, slack %s ns" $pin [reset_arrival $pin] \
      [format %.3f [get_property [get_pins $pin] slack_max]]]
  }
  set flop_pins {}
  foreach item $sinks {
    lassign $item iterm
    set inst [$iterm getInst]
    if {![[$inst getMaster] isBlock]} {
      lappend flop_pins [$inst getName]/[[$iterm getMTerm] getName]
    }
  }
  puts $out [format "%d flops: worst recovery %.3f ns, worst removal %.3f ns" [llength $flop_pins] \
    [reset_worst $flop_pins slack_max] [reset_worst $flop_pins slack_min]]
  puts $out "[llength $buffers] buffers in [llength [array names level]] levels, [llength $sinks] loads"
  close $out

  foreach fault $faults {
    puts "reset tree: FAIL $fault"
  }
  if {[llength $faults]} {
    error "reset tree: [llength $faults] faults, see $report_dir/$stage.reset_tree.rpt"
  }
  puts "reset tree: [llength $buffers] buffers, [llength $sinks] loads, as planned"
}

# A later stage's database, optionally damaged by a case script first
if {[info exists ::env(RESET_TREE_STAGE)]} {
  source flow/lib/common.tcl
  source flow/lib/report.tcl
  set stage $::env(RESET_TREE_STAGE)
  if {![info exists reset_sync_flop]} {
    error "reset tree: FAIL flow/$block_name/setup.tcl sets no reset_sync_flop"
  }
  if {$stage ne "3_place"} { set ::clock_tree_built 1 }
  load_stage $stage
  if {$stage ne "3_place"} { set_propagated_clock [all_clocks] }
  if {[file exists $build_dir/$stage.spef]} {
    read_stage_parasitics $stage
  } else {
    estimate_parasitics -placement
  }
  set check_name $stage
  if {[info exists ::env(RESET_TREE_DIR)]} {
    set report_dir $::env(RESET_TREE_DIR)
  }
  if {[info exists ::env(RESET_TREE_CASE)]} {
    source $::env(RESET_TREE_CASE)
    set check_name [file rootname [file tail $::env(RESET_TREE_CASE)]]
  }
  reset_tree_check $check_name
}
