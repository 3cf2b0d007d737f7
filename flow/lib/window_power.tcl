# Power of sylhet_dof with its six tiles flat in each short window of a gate-level run, one VCD a window

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}

set corner [setting WINDOW_CORNER typ]
set list_file [setting WINDOW_LIST]
set table_file [setting WINDOW_TABLE]
set work [setting WINDOW_WORK build/peak_current]
set scope [setting WINDOW_SCOPE]
set clock [setting WINDOW_CLOCK]
set unset_limit [setting WINDOW_UNSET_LIMIT 1.0]
set tiles {u_tile0 u_tile1 u_tile2 u_tile3 u_tile4 u_tile5}
set sram RM_IHPSG13_1P_256x48_c2_bm_bist
file mkdir $work

source flow/lib/platform.tcl
if {$corner ni [array names cell_libs]} {
  error "window power: WINDOW_CORNER must be one of [array names cell_libs]"
}
if {$scope eq "" || [llength $clock] != 2 || $table_file eq ""} {
  error "window power: WINDOW_SCOPE, WINDOW_CLOCK (name period) and WINDOW_TABLE must be given"
}
lassign $clock clock_name clock_period

# inputs
set inputs {}
foreach {name variable} {
  "top netlist" WINDOW_TOP_NETLIST "top parasitics" WINDOW_TOP_SPEF
  "tile netlist" WINDOW_TILE_NETLIST "tile parasitics" WINDOW_TILE_SPEF
  "window list" WINDOW_LIST
} {
  lappend inputs $name [setting $variable]
}
set missing {}
foreach {name file} $inputs {
  if {$file eq "" || ![file isfile $file]} { lappend missing "$name ([expr {$file eq "" ? "not given" : $file}])" }
}
if {[llength $missing]} { error "window power: missing [join $missing {, }]" }
foreach {name file} $inputs { puts "window power: $name $file" }

# windows: name, start and end in ns, VCD
set windows {}
set channel [open $list_file]
foreach line [split [read $channel] \n] {
  if {$line eq "" || [string match #* $line]} continue
  set fields [split $line \t]
  if {[llength $fields] != 4 || ![string is double -strict [lindex $fields 1]]
      || ![string is double -strict [lindex $fields 2]]} {
    close $channel
    error "window power: unparsed line in $list_file: $line"
  }
  if {![file isfile [lindex $fields 3]]} {
    close $channel
    error "window power: window [lindex $fields 0] has no VCD [lindex $fields 3]"
  }
  lappend windows $fields
}
close $channel
if {![llength $windows]} { error "window power: $list_file names no window" }

# The SRAMs take a copy of their view with combinational clock-to-output
# arcs, as in the sign-off's power run.
set lib $sram_lib_dir/${sram}_$sram_corner($corner).lib
set channel [open $lib]
set text [read $channel]
close $channel
set sram_copy $work/combinational_[file tail $lib]
set channel [open $sram_copy w]
puts -nonewline $channel [regsub -all {timing_type\s*:\s*rising_edge\s*;} $text {timing_type : combinational;}]
close $channel

read_liberty $cell_libs($corner)
read_liberty $sram_copy
read_verilog [dict get $inputs "tile netlist"]
read_verilog [dict get $inputs "top netlist"]
link_design sylhet_dof
foreach tile $tiles {
  set cell [get_cells -quiet $tile]
  if {[llength $cell] != 1 || [get_property $cell ref_name] ne "dof_tile"} {
    error "window power: [dict get $inputs {top netlist}] has no dof_tile instance $tile"
  }
}
read_spef [dict get $inputs "top parasitics"]
foreach tile $tiles {
  read_spef -path $tile [dict get $inputs "tile parasitics"]
}

# drivers and loads of the top's ports
set channel [open constraints/sylhet_dof.func.sdc]
foreach line [split [read $channel] \n] {
  if {[regexp {^\s*(set_driving_cell|set_load)\M} $line]} { uplevel #0 $line }
}
close $channel

set counted {}
foreach pin [get_pins -hierarchical *] {
  if {[get_property $pin is_hierarchical] || [get_property $pin direction] eq "internal"
      || ![llength [get_nets -quiet -of_objects $pin]]} continue
  lappend counted $pin
}

# leaf instances by level
set levels {"six tiles" "nine SRAMs" "top's own cells"}
foreach level $levels { set members($level) {} }
foreach instance [get_cells -hierarchical *] {
  if {[get_property $instance is_hierarchical]} continue
  if {[string match u_tile* [get_full_name $instance]]} {
    lappend members(six\ tiles) $instance
  } elseif {[get_property $instance ref_name] eq $sram} {
    lappend members(nine\ SRAMs) $instance
  } else {
    lappend members(top's\ own\ cells) $instance
  }
}

set scene [sta::cmd_scene]
set voltage [dict get {slow 1.08 typ 1.20 fast 1.32} $corner]
set out [open $table_file w]
puts $out [join {window start_ns end_ns total_mw current_ma tiles_mw srams_mw top_mw internal_mw switching_mw leakage_mw pins} \t]
foreach window $windows {
  lassign $window name start end vcd

  # Every pin's activity is cleared first, so that a pin that this VCD
  # leaves out can't keep the last window's value.
  foreach pin $counted { sta::unset_power_pin_activity $pin }
  create_clock -name $clock_name -period $clock_period [get_ports $clock_name]
  read_vcd -scope $scope $vcd
  delete_clock [all_clocks]
  set unset_pins {}
  foreach pin $counted {
    if {[lindex [get_property $pin activity] 2] ne "vcd"} { lappend unset_pins [get_full_name $pin] }
  }
  set unset_share [expr {100.0 * [llength $unset_pins] / max(1, [llength $counted])}]
  if {$unset_share > $unset_limit} {
    error "window power: [llength $unset_pins] of [llength $counted] pins ([format %.1f $unset_share]%) have\
      no activity from $vcd for scope $scope, more than $unset_limit% (such as [lindex $unset_pins 0])"
  }
  set pins [expr {[llength $counted] - [llength $unset_pins]}]

  set density [lindex [get_property [get_ports $clock_name] activity] 0]
  set expected [expr {2e9 / $clock_period}]
  if {abs($density - $expected) > 0.01 * $expected} {
    error "window power: $clock_name toggles [format %.4g $density] times a second in $vcd,\
      not [format %.4g $expected] as a $clock_period ns clock"
  }

  lassign [sta::design_power $scene] internal switching leakage total
  set total [expr {1e3 * $total}]
  set sums {}
  foreach level $levels {
    set sum 0.0
    foreach instance $members($level) {
      set sum [expr {$sum + [lindex [sta::instance_power $instance $scene] 3]}]
    }
    lappend sums [expr {1e3 * $sum}]
  }
  set parts [list $internal $switching $leakage]
  puts $out [join [concat [list $name $start $end [format %.4f $total] [format %.4f [expr {$total / $voltage}]]] \
    [lmap value $sums { format %.4f $value }] [lmap value $parts { format %.4f [expr {1e3 * $value}] }] $pins] \t]
  flush $out
  puts [format "window power: %s %.3f to %.3f ns %.3f mW, %.2f mA" $name $start $end $total [expr {$total / $voltage}]]
}
close $out
puts "window power: [llength $windows] windows in $table_file"
