# ECO on a routed block: BLOCK=NAME ECO=FILE. The file changes connections
# with the commands below, and the changed nets alone are routed again.
# Results go to build/eco/ECO/ beside the block's own.
#
#   eco_net NAME                 a new net
#   eco_take SPARE               frees a spare's inputs from their ties
#   eco_connect INSTANCE/PIN NET
#   eco_disconnect INSTANCE/PIN
#   eco_add NAME CELL X Y        a new cell near X Y (um), with ECO_LAYERS=all
#
# With ECO_LAYERS=metal (the default) no cell may move, appear or go. With
# ECO_LAYERS=all new cells are placed in the fill nearest their point, and
# only fill cells may go: every other cell stays where it was.

source flow/lib/common.tcl
source flow/lib/report.tcl
source flow/$block_name/eco.tcl
set eco_file $::env(ECO)
set eco_layers [expr {[info exists ::env(ECO_LAYERS)] ? $::env(ECO_LAYERS) : "metal"}]
if {$eco_layers ni {metal all}} { error "eco: ECO_LAYERS is metal or all, not $eco_layers" }
set eco_name [file rootname [file tail $eco_file]]
set eco_dir build/eco/$eco_name
file mkdir $eco_dir $eco_dir/reports
set ::clock_tree_built 1
load_stage final
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Cells and places, to prove that the change moved, added or removed none
proc cell_places {} {
  global block eco_layers
  set places {}
  foreach inst [$block getInsts] {
    if {$eco_layers eq "all" && [is_fill $inst]} continue
    lappend places [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] \
      [$inst getOrient] [$inst getPlacementStatus]]
  }
  lsort -index 0 $places
}

proc is_fill {inst} {
  global fill_cells
  expr {[[$inst getMaster] getName] in $fill_cells}
}

# Fill of each row, as runs of abutting fill cells: row y -> {x width {cells}}
proc fill_runs {} {
  global block
  set cells {}
  foreach inst [$block getInsts] {
    if {![is_fill $inst]} continue
    lassign [$inst getLocation] x y
    dict lappend cells $y [list $x [[$inst getMaster] getWidth] $inst]
  }
  set runs {}
  dict for {y row} $cells {
    set run {}
    foreach cell [lsort -integer -index 0 $row] {
      lassign $cell x width inst
      if {[llength $run] && [lindex $run 0] + [lindex $run 1] == $x} {
        lset run 1 [expr {[lindex $run 1] + $width}]
        lset run 2 [concat [lindex $run 2] [list $inst]]
      } else {
        if {[llength $run]} { dict lappend runs $y $run }
        set run [list $x $width [list $inst]]
      }
    }
    if {[llength $run]} { dict lappend runs $y $run }
  }
  return $runs
}

# A new cell takes the start of the nearest run of fill that is wide
# enough, and only the fill cells that it covers go.
proc eco_add {name master_name x_um y_um} {
  global block dbu eco_layers runs new_cells removed_fill
  if {$eco_layers ne "all"} { error "eco: eco_add $name needs ECO_LAYERS=all" }
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} { error "eco: no cell $master_name" }
  if {[$block findInst $name] ne "NULL"} { error "eco: instance $name exists" }
  if {![info exists runs]} { set runs [fill_runs] }
  set x [expr {round($x_um * $dbu)}]
  set y [expr {round($y_um * $dbu)}]
  set width [$master getWidth]
  set best {}
  dict for {row_y row} $runs {
    foreach run $row {
      lassign $run run_x run_width cells
      if {$run_width < $width} continue
      set distance [expr {abs($run_x - $x) + abs($row_y - $y)}]
      if {$best eq {} || $distance < [lindex $best 0]} {
        set best [list $distance $row_y $run]
      }
    }
  }
  if {$best eq {}} { error "eco: no fill wide enough for $name" }
  lassign $best distance row_y run
  lassign $run run_x run_width cells
  set orient [[lindex $cells 0] getOrient]
  set cleared 0
  foreach cell $cells {
    if {$cleared >= $width} break
    incr cleared [[$cell getMaster] getWidth]
    lappend removed_fill [$cell getName]
    odb::dbInst_destroy $cell
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $run_x $row_y
  $inst setPlacementStatus FIRM
  lappend new_cells [list $name $master_name [expr {$run_x / double($dbu)}] [expr {$row_y / double($dbu)}] \
    [expr {$distance / double($dbu)}]]

  # The run's fill left of the cleared width stays, but the run is spent:
  # the gap beside the new cell is filled again after routing.
  set rest [lmap other [dict get $runs $row_y] { if {$other eq $run} continue else { set other } }]
  dict set runs $row_y $rest
}

# half the perimeter of the box round a net's pins, the least wire it needs
proc pin_span {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  if {[llength $xs] < 2} { return 0 }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}
}

proc wire_length {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} { return 0 }
  $wire getLength
}

proc eco_pin {path} {
  global block
  if {![regexp {^(.+)/([^/]+)$} $path -> inst_name pin_name]} {
    error "eco: $path is no INSTANCE/PIN"
  }
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} { error "eco: no instance $inst_name" }
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL"} { error "eco: $inst_name has no pin $pin_name" }
  return $iterm
}

proc eco_find_net {name} {
  global block
  set net [$block findNet $name]
  if {$net eq "NULL"} { error "eco: no net $name" }
  return $net
}

proc touch {net} {
  global changed length_before
  if {$net eq "NULL"} return
  set name [$net getName]
  if {![dict exists $changed $name]} {
    dict set changed $name $net
    dict set length_before $name [wire_length $net]
  }
}

proc eco_net {name} {
  global block
  if {[$block findNet $name] ne "NULL"} { error "eco: net $name exists" }
  touch [odb::dbNet_create $block $name]
}

proc eco_take {name} {
  global block taken
  set inst [$block findInst $name]
  if {$inst eq "NULL" || ![string match spare_* $name]} { error "eco: no spare $name" }
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set tie [$iterm getNet]
    touch $tie
    $tie setDoNotTouch 0
    $iterm disconnect
    $tie setDoNotTouch 1
  }
  lappend taken $inst
}

# A spare's tie net stays dont_touch, but a taken spare may tie an input
# back to it (an AND2 made from an AND-OR).
proc eco_connect {path name} {
  set iterm [eco_pin $path]
  set net [eco_find_net $name]
  touch [$iterm getNet]
  touch $net
  if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
  set held [expr {[$net isDoNotTouch] && [string match spare_*_low_* $name]}]
  if {$held} { $net setDoNotTouch 0 }
  $iterm connect $net
  if {$held} { $net setDoNotTouch 1 }
}

proc eco_disconnect {path} {
  set iterm [eco_pin $path]
  touch [$iterm getNet]
  $iterm disconnect
}

set before [cell_places]
set new_cells {}
set removed_fill {}
set changed {}
set length_before {}
set taken {}

# The change, between the incremental route's start and end, so that the
# router keeps every other net's route
global_route -start_incremental
source $eco_file
foreach inst $taken {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
      error "eco: [$inst getName]/[[$iterm getMTerm] getName] is taken but left open"
    }
  }
  $inst setDoNotTouch 1
}
dict for {name net} $changed {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_connect
global_route -end_incremental
detailed_route -output_drc $eco_dir/reports/eco.drc.rpt -verbose 1
check_antennas -report_file $eco_dir/reports/eco.antenna.rpt

# The cells must stand as they stood, and new ones legally. The results are
# written either way, so that a bad change can be shown to the base-layer
# check.
set faults {}
if {[llength $new_cells]} {
  filler_placement $fill_cells
  global_connect
  if {[catch {check_placement -verbose} message]} {
    lappend faults "placement: $message"
  }
}
set new_names [lmap cell $new_cells { lindex $cell 0 }]
set after [lmap place [cell_places] { if {[lindex $place 0] in $new_names} continue else { set place } }]
if {$after ne $before} {
  set removed [lmap place $before { if {$place ni $after} { lindex $place 0 } else continue }]
  set added [lmap place $after { if {$place ni $before} { lindex $place 0 } else continue }]
  lappend faults "cells changed: [llength $removed] gone or moved ([lrange $removed 0 4]),\
    [llength $added] new or moved ([lrange $added 0 4])"
}

# record: changed nets and the wire that they gained
set out [open $eco_dir/reports/eco.rpt w]
puts $out "eco $eco_name on $block_name"
set total_before 0
set total_after 0
dict for {name net} $changed {
  set was [dict get $length_before $name]
  set now [wire_length $net]
  incr total_before $was
  incr total_after $now
  puts $out [format "net %-48s %10.2f um before %10.2f um after %10.2f um pin span" $name \
    [expr {$was / double($dbu)}] [expr {$now / double($dbu)}] [expr {[pin_span $net] / double($dbu)}]]
}
puts $out [format "changed nets %d, wire %.2f um before, %.2f um after, %+.2f um" [dict size $changed] \
  [expr {$total_before / double($dbu)}] [expr {$total_after / double($dbu)}] \
  [expr {($total_after - $total_before) / double($dbu)}]]
puts $out "taken spares [llength $taken]: [lmap inst $taken { $inst getName }]"

# each taken spare's and new cell's place, and the farthest pin that it drives
proc farthest_load {inst} {
  global dbu
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set far 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach load [[$iterm getNet] getITerms] {
      if {$load eq $iterm} continue
      set pin [$load getBBox]
      set reach [expr {abs(([$pin xMin] + [$pin xMax]) / 2 - $x) + abs(([$pin yMin] + [$pin yMax]) / 2 - $y)}]
      if {$reach > $far} { set far $reach }
    }
  }
  list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [expr {$far / double($dbu)}]
}
foreach inst $taken {
  puts $out [format "took %-40s %-16s at %9.2f %9.2f um, farthest load %7.2f um" \
    [$inst getName] [[$inst getMaster] getName] {*}[farthest_load $inst]]
}
foreach cell $new_cells {
  puts $out [format "added %-40s %-16s at %9.2f %9.2f um, %7.2f um from its point, farthest load %7.2f um" \
    {*}$cell [lindex [farthest_load [$block findInst [lindex $cell 0]]] 2]]
}
puts $out "added cells [llength $new_cells], fill cells removed [llength $removed_fill]"
puts $out "cells unchanged [expr {[llength $faults] ? "no" : "yes"}]"
close $out

set build_dir $eco_dir
set report_dir $eco_dir/reports
extract_stage final
report_stage final
save_stage final

# worst setup (slow) and hold (fast) through the outputs of the cells that
# the change took or added
set outputs {}
foreach name [concat [lmap inst $taken { $inst getName }] [lmap cell $new_cells { lindex $cell 0 }]] {
  foreach iterm [[$block findInst $name] getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend outputs [get_pins $name/[[$iterm getMTerm] getName]]
    }
  }
}
if {[llength $outputs]} {
  set out [open $eco_dir/reports/eco.rpt a]
  foreach {kind corner} {max slow min fast} {
    set scene [expr {[llength $stage_corners] > 1 ? [list -scene $corner] : {}}]
    set check [expr {$kind eq "max" ? "setup" : "hold"}]
    set path [find_timing_paths -through $outputs -path_delay $kind {*}$scene]
    if {![llength $path]} {
      puts $out "new logic: no timed $check path at $corner"
      continue
    }
    puts $out [format "new logic: worst %s slack %.3f ns at %s, %s to %s" \
      $check [get_property $path slack] $corner \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
  close $out
}

write_merged_gds $eco_dir

if {[llength $faults]} {
  error "eco: [join $faults {; }]"
}
puts "eco: [dict size $changed] nets changed, [llength $new_cells] cells added, other cells unchanged"
