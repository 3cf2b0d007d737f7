# Power of sylhet_dof with its six tiles flat, from a gate-level run's VCD or the sign-off's activity

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}

set corner [setting POWER_CORNER typ]
set run [setting POWER_RUN]
set work [setting POWER_WORK build/power_modes]
set table_file [setting POWER_TABLE $work/$run.rst]
set report_file [setting POWER_REPORT $work/$run.rpt]
set instances_file [setting POWER_INSTANCES $work/$run.tsv]
set unset_limit [setting POWER_UNSET_LIMIT 1.0]
set tiles {u_tile0 u_tile1 u_tile2 u_tile3 u_tile4 u_tile5}
set sram RM_IHPSG13_1P_256x48_c2_bm_bist
file mkdir $work

source flow/lib/platform.tcl
if {$run eq "" || $corner ni [array names cell_libs]} {
  error "activity power: POWER_RUN must name the run and POWER_CORNER be one of [array names cell_libs]"
}

# inputs
set inputs {}
foreach {name variable} {
  "top netlist" POWER_TOP_NETLIST "top parasitics" POWER_TOP_SPEF
  "tile netlist" POWER_TILE_NETLIST "tile parasitics" POWER_TILE_SPEF
} {
  lappend inputs $name [setting $variable]
}
set vcd [setting POWER_VCD]
if {$vcd ne ""} {
  set scope [setting POWER_SCOPE]
  set clocks [setting POWER_CLOCKS]
  if {$scope eq "" || ![llength $clocks] || [llength $clocks] % 2} {
    error "activity power: a VCD needs POWER_SCOPE and POWER_CLOCKS (clock period ...)"
  }
  lappend inputs VCD $vcd
} else {
  lappend inputs "top activity" [setting POWER_ACTIVITY] "tile activity" [setting POWER_TILE_ACTIVITY]
}
set missing {}
foreach {name file} $inputs {
  if {$file eq "" || ![file isfile $file]} { lappend missing "$name ([expr {$file eq "" ? "not given" : $file}])" }
}
if {[llength $missing]} { error "activity power: missing [join $missing {, }]" }
foreach {name file} $inputs { puts "activity power: $name $file" }

# The SRAMs are read from a copy whose clock-to-output arcs are
# combinational, as in the sign-off's power run, so that both compute the
# macros' output pins alike.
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
    error "activity power: [dict get $inputs {top netlist}] has no dof_tile instance $tile"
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

# Pins that count: leaf pins on a net. Ports of the tiles are hierarchical.
set counted {}
foreach pin [get_pins -hierarchical *] {
  if {[get_property $pin is_hierarchical] || [get_property $pin direction] eq "internal"
      || ![llength [get_nets -quiet -of_objects $pin]]} continue
  lappend counted $pin
}

if {$vcd ne ""} {
  # The VCD's own first and last times bound the window.
  set channel [open $vcd]
  set head [read $channel 65536]
  close $channel
  if {![regexp {\$timescale\s+(\d+)\s*(s|ms|us|ns|ps|fs)\s+\$end} $head -> scale unit]} {
    error "activity power: no timescale in $vcd"
  }
  set unit_ns [expr {$scale * [dict get {s 1e9 ms 1e6 us 1e3 ns 1.0 ps 1e-3 fs 1e-6} $unit]}]
  set first ""
  set channel [open $vcd]
  while {[gets $channel line] >= 0} {
    if {[regexp {^#(\d+)} $line -> first]} break
  }
  set stamps {}
  for {set size 1048576} {![llength $stamps]} {set size [expr {$size * 8}]} {
    seek $channel [expr {max(0, [file size $vcd] - $size)}]
    set stamps [regexp -all -inline -line {^#(\d+)} [read $channel]]
    if {$size >= [file size $vcd]} break
  }
  close $channel
  if {$first eq "" || ![llength $stamps]} { error "activity power: no time stamps in $vcd" }
  set last [lindex $stamps end]
  set window_start [expr {$first * $unit_ns}]
  set window_end [expr {$last * $unit_ns}]
  if {$window_end <= $window_start} { error "activity power: $vcd spans no time" }

  # The reader needs the clocks. They are taken out again before the power
  # is computed, so that every clock pin counts at its own toggles in the
  # VCD, gated clocks included, as in the sign-off's power run.
  foreach {clock period} $clocks {
    create_clock -name $clock -period $period [get_ports $clock]
  }
  read_vcd -scope $scope $vcd
  delete_clock [all_clocks]
  set origins {vcd}
  set activity_text "VCD, scope $scope, [format %.1f $window_start] to [format %.1f $window_end] ns"
} else {
  # The sign-off's tables, one a level, each kept apart before its pins are
  # set. A tile's pins take the tile's table under their instance's name.
  proc activity_table {file} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    set end [string first "\nforeach " $text]
    if {$end < 0} { set end [string length $text] }
    namespace eval ::so {}
    array unset ::so::activity
    namespace eval :: [string range $text 0 $end]
    if {![array exists ::so::activity]} { error "activity power: no activity table in $file" }
    set table [array get ::so::activity]
    array unset ::so::activity
    return $table
  }
  array set top_table [activity_table [dict get $inputs "top activity"]]
  array set tile_table [activity_table [dict get $inputs "tile activity"]]
  foreach pin $counted {
    set name [string map {\\ {} / .} [get_full_name $pin]]
    if {[regexp {^(u_tile\d)\.(.*)$} $name -> tile inside]} {
      if {[info exists tile_table($inside)]} { sta::set_power_pin_activity $pin {*}$tile_table($inside) }
    } elseif {[info exists top_table($name)]} {
      sta::set_power_pin_activity $pin {*}$top_table($name)
    }
  }
  foreach port [get_ports *] {
    set name [string map {\\ {} / .} [get_full_name $port]]
    if {[info exists top_table($name)]} { sta::set_power_input_port_activity $port {*}$top_table($name) }
  }
  set origins {user}
  set activity_text "sign-off tables, top and tile"
}

# A pin without activity would be estimated from its inputs, or count as
# idle, so a VCD of another scope or design must not pass for a quiet one.
set unset_pins {}
foreach pin $counted {
  if {[lindex [get_property $pin activity] 2] ni $origins} { lappend unset_pins [get_full_name $pin] }
}
set unset_share [expr {100.0 * [llength $unset_pins] / max(1, [llength $counted])}]
puts "activity power: activity on [expr {[llength $counted] - [llength $unset_pins]}] of [llength $counted]\
  connected pins ([format %.3f $unset_share]% without)"
if {$unset_share > $unset_limit} {
  error "activity power: [llength $unset_pins] of [llength $counted] pins ([format %.1f $unset_share]%) have\
    no activity from the $activity_text, more than $unset_limit% (such as [lindex $unset_pins 0])"
}

# Each clock of the run must toggle at the rate given for it.
if {$vcd ne ""} {
  foreach {clock period} $clocks {
    set density [lindex [get_property [get_ports $clock] activity] 0]
    set expected [expr {2e9 / $period}]
    if {abs($density - $expected) > 0.01 * $expected} {
      error "activity power: $clock toggles [format %.4g $density] times a second in $vcd,\
        not [format %.4g $expected] as a $period ns clock"
    }
  }
}

report_power -digits 6 > $report_file
set scene [sta::cmd_scene]
set leaves {}
foreach instance [get_cells -hierarchical *] {
  if {[get_property $instance is_hierarchical]} continue
  lappend leaves $instance
  set power([get_full_name $instance]) [sta::instance_power $instance $scene]
}

# Clock domains, as in the hand-off views: an instance belongs to the clock
# at its clock pins, other cells to the clock that launches their data, and
# cells of both clocks or none to clk. The periods play no part here.
foreach clock {clk pclk} {
  create_clock -name $clock -period 10.0 [get_ports $clock]
}
set_propagated_clock [all_clocks]

proc unit_of {name cell} {
  global sram
  if {[regexp {^(u_tile\d)/} $name -> tile]} { return $tile }
  if {$cell eq $sram} { return "nine SRAMs" }
  if {[regexp {^([^.]+)\.} $name -> instance]} { return $instance }
  if {[regexp {^(clkbuf|clkload|clone|clk_|sram_clock_buffer)} $name]} { return "clock tree" }
  return "top-level cells"
}

# sums in W by group: "unit NAME", "level NAME", "clock NAME" and total
proc add {group internal switching leakage} {
  global sum
  if {![info exists sum($group)]} { set sum($group) {0.0 0.0 0.0} }
  set sum($group) [lmap old $sum($group) new [list $internal $switching $leakage] { expr {$old + $new} }]
}

set channel [open $instances_file w]
puts $channel "instance\tcell\tunit\tclock\tinternal_w\tswitching_w\tleakage_w"
foreach instance $leaves {
  set clocks {}
  set domains {}
  foreach pin [get_pins -of_objects $instance] {
    switch [get_property $pin direction] {
      input { foreach clock [get_property $pin clocks] { lappend clocks [get_name $clock] } }
      output { foreach clock [get_property $pin clock_domains] { lappend domains [get_name $clock] } }
    }
  }
  set clocks [lsort -unique $clocks]
  set domains [lsort -unique $domains]
  if {[llength $clocks] == 1} {
    set domain $clocks
  } elseif {![llength $clocks] && [llength $domains] == 1} {
    set domain $domains
  } else {
    set domain clk
  }
  set name [string map {\\ {}} [get_full_name $instance]]
  set cell [get_property $instance ref_name]
  set unit [unit_of $name $cell]
  if {[string match u_tile* $unit]} {
    set level "six tiles"
  } elseif {$cell eq $sram} {
    set level "nine SRAMs"
  } else {
    set level "top's own cells"
  }
  set figures $power([get_full_name $instance])
  puts $channel [join [concat [list $name $cell $unit $domain] [lrange $figures 0 2]] \t]
  foreach group [list "unit $unit" "level $level" "clock $domain" total] {
    add $group {*}[lrange $figures 0 2]
  }
}
close $channel

# internal, switching, leakage and total of a group in mW
proc milliwatts {group} {
  global sum
  set parts [lmap value $sum($group) { expr {1e3 * $value} }]
  return [concat $parts [expr [join $parts +]]]
}

# The report's own total must agree with the instances'.
set channel [open $report_file]
set report [read $channel]
close $channel
if {![regexp -line {^Total\s+\S+\s+\S+\s+\S+\s+(\S+)} $report -> reported]} {
  error "activity power: no total in $report_file"
}
set total [lindex [milliwatts total] 3]
if {abs(1e3 * $reported - $total) > 1e-3 * $total} {
  error "activity power: the instances add up to $total mW, the report gives [expr {1e3 * $reported}] mW"
}

# table
set voltage [dict get {slow 1.08 typ 1.20 fast 1.32} $corner]
set columns {28 12 12 12 12 7}
proc line {values} {
  global columns
  join [lmap width $columns value $values { format %-${width}s $value }] " "
}
proc rule {} {
  global columns
  line [lmap width $columns { string repeat = $width }]
}
proc figures {name group} {
  global total
  lassign [milliwatts $group] internal switching leakage sum
  line [list $name [format %.3f $internal] [format %.3f $switching] [format %.4f $leakage] \
    [format %.3f $sum] [format %.1f%% [expr {100.0 * $sum / $total}]]]
}

set out [open $table_file w]
set title "Power of run $run, [setting POWER_TITLE {activity of a gate-level run}]"
puts $out "$title\n[string repeat = [string length $title]]\n"
puts $out "Corner $corner (cells and SRAMs at $sram_corner($corner), [format %.2f $voltage] V),\
  activity from the $activity_text.\n"
set input_rule "[string repeat = 16] [string repeat = 70]"
puts $out $input_rule
puts $out [format "%-16s %s" Input File]
puts $out $input_rule
foreach {name file} $inputs {
  puts $out [format "%-16s %s" $name "``[file normalize $file]``"]
}
puts $out "$input_rule\n"
puts $out [format "Total %.3f mW, %.1f mA at %.2f V. %d of %d connected pins have activity.\n" $total \
  [expr {$total / $voltage}] $voltage [expr {[llength $counted] - [llength $unset_pins]}] [llength $counted]]

# against a reference figure, such as the sign-off's for the same activity
set reference [setting POWER_REFERENCE]
if {$reference ne ""} {
  set reference_mw [lindex $reference 0]
  set difference [expr {100.0 * ($total - $reference_mw) / $reference_mw}]
  set tolerance [setting POWER_REFERENCE_TOLERANCE 1.0]
  set verdict [expr {abs($difference) <= $tolerance ? "within" : "outside"}]
  puts $out [format "Against %.3f mW, %s: %+.2f%%, %s the %.1f%% allowed.\n" $reference_mw \
    [lrange $reference 1 end] $difference $verdict $tolerance]
}

# The tiles and the SRAMs come first, then the top's own instances by power.
set others {}
foreach group [array names sum "unit *"] {
  set unit [string range $group 5 end]
  if {![string match u_tile* $unit] && $unit ne "nine SRAMs"} {
    lappend others [list $unit [lindex [milliwatts $group] 3]]
  }
}
set units [concat $tiles [list "nine SRAMs"] [lmap item [lsort -real -decreasing -index 1 $others] { lindex $item 0 }]]
set sections [list \
  Unit unit $units \
  Level level [list "six tiles" "nine SRAMs" "top's own cells"] \
  Clock clock {clk pclk}]
foreach {title kind names} $sections {
  puts $out [rule]
  puts $out [line [list $title "Internal mW" "Switching mW" "Leakage mW" "Total mW" Share]]
  puts $out [rule]
  foreach name $names {
    set group "$kind $name"
    if {![info exists sum($group)]} continue
    puts $out [figures $name $group]
    puts "activity power: $group [format %.3f [lindex [milliwatts $group] 3]] mW"
  }
  puts $out [figures total total]
  puts $out "[rule]\n"
}
close $out
puts "activity power: $run total [format %.3f $total] mW, table in $table_file"
if {$reference ne ""} {
  puts [format "activity power: %+.2f%% against %.3f mW, %s" $difference $reference_mw [lrange $reference 1 end]]
  if {$verdict eq "outside"} {
    error [format "activity power: %.3f mW is %+.2f%% off the reference %.3f mW, more than %.1f%%" \
      $total $difference $reference_mw $tolerance]
  }
}
