# Driver, pin load, wire load and fastest transition of every net of one level at a corner

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}

set level [setting SIGNAL_LEVEL]
set corner [setting SIGNAL_CORNER typ]
set netlist [setting SIGNAL_NETLIST]
set spef [setting SIGNAL_SPEF]
set tile_lib [setting SIGNAL_TILE_LIB]
set out_file [setting SIGNAL_TIMING]
set sram RM_IHPSG13_1P_256x48_c2_bm_bist

source flow/lib/platform.tcl
if {$level ni {dof_tile sylhet_dof} || $corner ni [array names cell_libs] || $out_file eq ""} {
  error "signal timing: SIGNAL_LEVEL must be dof_tile or sylhet_dof, SIGNAL_CORNER one of\
    [array names cell_libs] and SIGNAL_TIMING name the table"
}
set inputs [list netlist $netlist parasitics $spef]
if {$level eq "sylhet_dof"} { lappend inputs "tile view" $tile_lib }
set missing {}
foreach {name file} $inputs {
  if {$file eq "" || ![file isfile $file]} { lappend missing "$name ([expr {$file eq "" ? "not given" : $file}])" }
}
if {[llength $missing]} { error "signal timing: missing [join $missing {, }]" }
foreach {name file} $inputs { puts "signal timing: $level $name $file" }

read_liberty $cell_libs($corner)
if {$level eq "sylhet_dof"} {
  read_liberty $sram_lib_dir/${sram}_$sram_corner($corner).lib
  read_liberty $tile_lib
}
read_verilog $netlist
link_design $level

# The constraints come after the wires, as in the flow's timing of a routed block.
read_spef $spef
source constraints/$level.func.sdc
set_propagated_clock [all_clocks]

# The names follow the activity tables: instance and pin joined by a dot,
# without escapes.
proc plain {name} { string map {\\ {} / .} $name }

set scene [sta::cmd_scene]
set out [open $out_file w]
puts $out [join {net driver pin_pf wire_pf slew_ns} \t]
set count 0
foreach net [get_nets *] {
  set drivers {}
  set slews {}
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[get_property $pin direction] ni {output inout}} continue
    lappend drivers [plain [get_full_name $pin]]
    foreach property {slew_max_rise slew_max_fall slew_min_rise slew_min_fall} {
      lappend slews [get_property $pin $property]
    }
  }
  foreach port [get_ports -quiet -of_objects $net] {
    if {[get_property $port direction] ni {input inout}} continue
    lappend drivers [plain [get_full_name $port]]
    foreach property {slew_max_rise slew_max_fall slew_min_rise slew_min_fall} {
      lappend slews [get_property $port $property]
    }
  }
  set slews [lsearch -all -inline -not -exact $slews ""]
  set slew [expr {[llength $slews] ? [tcl::mathfunc::min {*}$slews] : "-"}]
  puts $out [join [list [plain [get_full_name $net]] [expr {[llength $drivers] ? [join $drivers ,] : "-"}] \
    [format %.6f [expr {1e12 * [$net pin_capacitance $scene max]}]] \
    [format %.6f [expr {1e12 * [$net wire_capacitance $scene max]}]] $slew] \t]
  incr count
}
close $out
puts "signal timing: $level $count nets in $out_file"
