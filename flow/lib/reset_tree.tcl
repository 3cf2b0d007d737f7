# Core reset tree, sourced by the place stage after repair_design

source flow/lib/reset_tree_check.tcl

set reset_block [ord::get_db_block]
set reset_wire_cap [expr {[rsz::wire_signal_capacitance [sta::cmd_corner]] * 1e6}]
set reset_cells {}
set reset_share 1.0

proc reset_pin_name {iterm} {
  string map {[ \\[ ] \\]} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc reset_pin_cap {iterm} {
  set name [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]
  get_property [lindex [get_lib_pins $name] 0] capacitance
}

# One buffer at x y for loads given as {iterm x y}, the smallest of
# reset_buffers that drives their pins and the star of wires to them.
# Returns its input as a load of the level above.
proc reset_buffer {name loads x y} {
  global reset_buffers reset_wire_cap reset_block reset_cells
  set load 0.0
  foreach item $loads {
    lassign $item iterm lx ly
    set load [expr {$load + [reset_pin_cap $iterm] + $reset_wire_cap * (abs($lx - $x) + abs($ly - $y))}]
  }
  set cell ""
  foreach {candidate limit} $reset_buffers {
    if {$load <= $limit * $::reset_share} {
      set cell $candidate
      break
    }
  }
  if {$cell eq ""} {
    error "reset tree: FAIL no buffer of reset_buffers drives [format %.3f $load] pF at $name"
  }
  set pins [get_pins [lmap item $loads { reset_pin_name [lindex $item 0] }]]
  if {[llength $pins] != [llength $loads]} {
    error "reset tree: FAIL [llength $pins] of [llength $loads] load pins found for $name"
  }
  set inst [insert_buffer -buffer_cell $cell -load_pins $pins -location [list $x $y] \
    -buffer_name $name -net_name $name]
  set inst [$reset_block findInst [get_full_name $inst]]
  lappend reset_cells $inst
  list [$inst findITerm A] $x $y
}

# A load farther than reset_max_wire from its driver at x y gets repeaters
# spaced evenly on the way, and the nearest of them stands in for it.
proc reset_reach {load x y name} {
  lassign $load iterm lx ly
  set length [expr {abs($lx - $x) + abs($ly - $y)}]
  set count [expr {int(ceil($length / $::reset_max_wire))}]
  for {set step [expr {$count - 1}]} {$step >= 1} {incr step -1} {
    set share [expr {double($step) / $count}]
    set load [reset_buffer ${name}_r$step [list $load] \
      [expr {$x + ($lx - $x) * $share}] [expr {$y + ($ly - $y) * $share}]]
  }
  return $load
}

# Groups of at most size loads, cut across the longer side until each fits
proc reset_split {loads size} {
  set count [llength $loads]
  set groups [expr {($count + $size - 1) / $size}]
  if {$groups <= 1} { return [list $loads] }
  set xs [lmap item $loads { lindex $item 1 }]
  set ys [lmap item $loads { lindex $item 2 }]
  set across [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set up [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -real -index [expr {$across >= $up ? 1 : 2}] $loads]
  set cut [expr {int(round(double($count) * ($groups / 2) / $groups))}]
  concat [reset_split [lrange $sorted 0 [expr {$cut - 1}]] $size] \
    [reset_split [lrange $sorted $cut end] $size]
}

proc reset_centroid {loads} {
  set x 0.0
  set y 0.0
  foreach item $loads {
    set x [expr {$x + [lindex $item 1]}]
    set y [expr {$y + [lindex $item 2]}]
  }
  list [expr {$x / [llength $loads]}] [expr {$y / [llength $loads]}]
}

# root and loads
set reset_root_pin [reset_tree_root]
lassign [reset_tree_trace $reset_root_pin] reset_old sinks
set reset_root_net [$reset_root_pin getNet]
puts "reset tree: [llength $sinks] loads on [$reset_root_net getName] behind [llength $reset_old] buffers"

# The buffers that synthesis and repair_design put on the reset go, so that
# every load hangs on the root net before the tree is built.
set names [lmap item $reset_old { [lindex $item 0] getName }]
if {[llength $names]} {
  remove_buffers {*}$names
}
lassign [reset_tree_trace $reset_root_pin] left after
if {[llength $left] || [llength $after] != [llength $sinks]} {
  error "reset tree: FAIL [llength $left] old buffers left, [llength $after] of [llength $sinks] loads on the root net"
}

# The root driver goes beside the synchronizer's last flop, into its region,
# and takes that flop's output straight. The buffers that repair put
# between them drove nothing else, so they go too.
set reset_root_cell_inst [$reset_root_pin getInst]
foreach inst [$reset_block getInsts] {
  if {[string match $reset_sync_flop [$inst getName]]} { set reset_sync $inst }
}
set sync_net [[$reset_sync findITerm Q] getNet]
foreach iterm [$reset_root_cell_inst getITerms] {
  if {![$iterm isInputSignal]} continue
  set net [$iterm getNet]
  if {$net eq "NULL" || $net eq $sync_net} continue
  set driver [$net getFirstOutput]
  set source $net
  while {$source ne "NULL" && $source ne $sync_net} {
    set upstream [$source getFirstOutput]
    if {$upstream eq "NULL" || ![reset_is_buffer [$upstream getInst]]} break
    set source [[[$upstream getInst] findITerm A] getNet]
  }
  if {$source ne $sync_net} continue
  $iterm disconnect
  $iterm connect $sync_net
  while {$driver ne "NULL" && [reset_is_buffer [$driver getInst]] && ![llength [reset_load_iterms $net]]} {
    set buffer [$driver getInst]
    set net_in [[$buffer findITerm A] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    set net $net_in
    set driver [$net getFirstOutput]
  }
}
$sync_net setDoNotTouch 1
set box [$reset_sync getBBox]
$reset_root_cell_inst setLocation [$box xMax] [$box yMin]
set region [$reset_sync getRegion]
if {$region ne "NULL"} {
  $region addInst $reset_root_cell_inst
}

set tiles {}
set flops {}
foreach item $after {
  set iterm [lindex $item 0]
  set load [concat [list $iterm] [reset_xy $iterm]]
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend tiles $load
  } else {
    lappend flops $load
  }
}
lassign [reset_xy $reset_root_pin] root_x root_y

# Each tile pin gets a branch of its own: a buffer at the pin and repeaters
# back towards the root.
set top_loads {}
foreach load [lsort -index 0 [lmap load $tiles { concat [[[lindex $load 0] getInst] getName] $load }]] {
  set load [lrange $load 1 end]
  set name reset_[[[lindex $load 0] getInst] getName]
  set reset_share $reset_branch_share
  set branch [reset_buffer $name [list $load] [lindex $load 1] [lindex $load 2]]
  lappend top_loads [reset_reach $branch $root_x $root_y $name]
  set reset_share 1.0
}

# The top's flops in clusters by place, level by level, until the root has
# room for what is left beside the tile branches.
set room [expr {$reset_cluster_size - [llength $top_loads]}]
if {$room < 1} {
  error "reset tree: FAIL [llength $top_loads] tile branches leave the root no room"
}
set loads $flops
set level 1
while {[llength $loads] > $room} {
  set next {}
  set index 0
  foreach group [reset_split $loads $reset_cluster_size] {
    lassign [reset_centroid $group] x y
    set name reset_l${level}_$index
    set member 0
    set group [lmap load $group { reset_reach $load $x $y ${name}_[incr member] }]
    lappend next [reset_buffer $name $group $x $y]
    incr index
  }
  set loads $next
  incr level
}
set member 0
set top_loads [concat $top_loads [lmap load $loads { reset_reach $load $root_x $root_y reset_top_[incr member] }]]
reset_buffer reset_root $top_loads $root_x $root_y
if {$region ne "NULL"} {
  $region addInst [lindex $reset_cells end]
}

# Repair must leave the tree as built.
foreach inst $reset_cells {
  set_dont_touch [$inst getName]
  set_dont_touch [[[$inst findITerm X] getNet] getName]
}
$reset_root_net setDoNotTouch 1
odb::dbIntProperty_create $reset_block reset_tree_loads [llength $sinks]

estimate_parasitics -placement
reset_tree_check 3_place_tree
