# Endpoint slack of a routed stage in mode func at one CORNER, under the
# parasitics that CORRELATE_SPEF names, or the estimates of the stage's
# global route where it names global_route, for the correlation with the
# sign-off

source flow/lib/common.tcl

set stage $::env(CORRELATE_STAGE)
set spef $::env(CORRELATE_SPEF)
set endpoints $::env(CORRELATE_ENDPOINTS)
set out_file $::env(CORRELATE_OUT)
foreach file [list $build_dir/$stage.odb $endpoints] {
  if {![file isfile $file]} { error "correlate: missing $file" }
}
if {$spef ne "global_route" && ![file isfile $spef]} { error "correlate: missing $spef" }

# The sign-off's constraints of func, read as the sign-off reads them: after
# the parasitics, since the port budgets count from the extracted tree.
read_libraries $corner
read_db $build_dir/$stage.odb
if {$spef eq "global_route"} {
  set_wire_values [list $corner]
} else {
  read_spef $spef
}
set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]
if {$spef eq "global_route"} {
  estimate_parasitics -global_routing
}

# one endpoint a line: check (max or min) and pin or port
set in [open $endpoints]
set out [open $out_file w]
set count 0
while {[gets $in line] >= 0} {
  lassign [split $line \t] check name
  set object [get_pins -quiet $name]
  if {![llength $object]} { set object [get_ports -quiet $name] }
  if {[llength $object] != 1} { error "correlate: no pin or port $name" }
  set slack [get_property $object slack_$check]
  if {![string is double -strict $slack]} { error "correlate: no $check slack at $name" }
  puts $out [join [list $check $name [format %.4f $slack]] \t]
  incr count
}
close $in
close $out
puts "correlate: $count endpoints of $stage at $corner from $spef"
