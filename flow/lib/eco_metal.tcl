# Metal-only ECO on a routed block: BLOCK=NAME ECO=FILE. The file changes
# connections only, with the commands below, and the changed nets alone are
# routed again. Results go to build/eco/ECO/ beside the block's own.
#
#   eco_net NAME                 a new net
#   eco_take SPARE               frees a spare's inputs from their ties
#   eco_connect INSTANCE/PIN NET
#   eco_disconnect INSTANCE/PIN

source flow/lib/common.tcl
source flow/lib/report.tcl
source flow/$block_name/eco.tcl
set eco_file $::env(ECO)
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
  global block
  set places {}
  foreach inst [$block getInsts] {
    lappend places [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] \
      [$inst getOrient] [$inst getPlacementStatus]]
  }
  lsort -index 0 $places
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

proc eco_connect {path name} {
  set iterm [eco_pin $path]
  set net [eco_find_net $name]
  touch [$iterm getNet]
  touch $net
  if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
  $iterm connect $net
}

proc eco_disconnect {path} {
  set iterm [eco_pin $path]
  touch [$iterm getNet]
  $iterm disconnect
}

set before [cell_places]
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
global_route -end_incremental
detailed_route -output_drc $eco_dir/reports/eco.drc.rpt -verbose 1
check_antennas -report_file $eco_dir/reports/eco.antenna.rpt

# The cells must stand as they stood. The results are written either way,
# so that a bad change can be shown to the base-layer check.
set faults {}
set after [cell_places]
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
  puts $out [format "net %-48s %10.2f um before %10.2f um after" $name \
    [expr {$was / double($dbu)}] [expr {$now / double($dbu)}]]
}
puts $out [format "changed nets %d, wire %.2f um before, %.2f um after, %+.2f um" [dict size $changed] \
  [expr {$total_before / double($dbu)}] [expr {$total_after / double($dbu)}] \
  [expr {($total_after - $total_before) / double($dbu)}]]
puts $out "taken spares [llength $taken]: [lmap inst $taken { $inst getName }]"
puts $out "cells unchanged [expr {[llength $faults] ? "no" : "yes"}]"
close $out

set build_dir $eco_dir
set report_dir $eco_dir/reports
extract_stage final
report_stage final
save_stage final

write_merged_gds $eco_dir

if {[llength $faults]} {
  error "eco: [join $faults {; }]"
}
puts "eco: [dict size $changed] nets changed, cells unchanged"
