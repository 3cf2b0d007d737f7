# The worst setup paths of a routed level in mode func at one CORNER, with
# each stage's driver, load and wire length, under the parasitics that
# PATHS_SPEF names (by default the level's own extraction of that corner)

source flow/lib/common.tcl

set db [expr {[info exists ::env(PATHS_DB)] ? $::env(PATHS_DB) : "$build_dir/final.odb"}]
set spef [expr {[info exists ::env(PATHS_SPEF)] ? $::env(PATHS_SPEF) : "$build_dir/final.$corner.spef"}]
set count [expr {[info exists ::env(PATHS_COUNT)] ? $::env(PATHS_COUNT) : 10}]
set out_file $::env(PATHS_OUT)
file mkdir [file dirname $out_file]
foreach file [list $db $spef] {
  if {![file isfile $file]} { error "path table: missing $file" }
}

read_libraries $corner
read_db $db
read_spef $spef
set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]

# routed length of a net's signal wire (um)
proc wire_length {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} { return 0.0 }
  set length 0
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin [$net getWire]
  while {[$shapes next $shape]} {
    if {[$shape isVia]} continue
    set dx [$shape getDX]
    set dy [$shape getDY]
    incr length [expr {max($dx, $dy) - min($dx, $dy)}]
  }
  return [expr {$length / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
}

report_checks -path_delay max -group_path_count $count -endpoint_path_count 1 \
  -fields {cap fanout net} -digits 3 > $out_file.rpt

# each reported net's wire
set in [open $out_file.rpt]
set out [open $out_file w]
set nets {}
while {[gets $in line] >= 0} {
  if {[regexp {^\s+(\S+) \(net\)} $line -> name] && $name ni $nets} {
    lappend nets $name
    puts $out [join [list $name [format %.1f [wire_length $name]]] \t]
  }
}
close $in
close $out
if {![llength $nets]} { error "path table: no net in $out_file.rpt" }
puts "path table: [llength $nets] nets of the $count worst paths of [file tail $db] at $corner"
