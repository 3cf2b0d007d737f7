# Ports and arcs of a block's hand-off timing view, and the ports of its final
# netlist, one a line for scripts/handoff_check.py; with HANDOFF_SDC, the
# constraints read back on the netlist instead

set block $::env(BLOCK)
set corner $::env(CORNER)
set views $::env(HANDOFF_VIEWS)
set target $::env(HANDOFF_DUMP)

source flow/lib/platform.tcl
source flow/$block/setup.tcl
foreach name {macro_cells block_views} {
  if {![info exists $name]} { set $name {} }
}
set out [open $target w]

# every bit of the cell's ports, buses by their members
proc port_bits {cell} {
  set names {}
  set ports [$cell liberty_port_iterator]
  while {[$ports has_next]} {
    set port [$ports next]
    if {[$port is_pwr_gnd]} continue
    if {[$port has_members]} {
      set members [$port member_iterator]
      while {[$members has_next]} { lappend names [[$members next] name] }
      $members finish
    } else {
      lappend names [$port name]
    }
  }
  $ports finish
  return $names
}

if {![info exists ::env(HANDOFF_SDC)]} {
  set lib $::env(HANDOFF_LIB)
  puts "handoff: reading $lib"
  read_liberty $lib
  puts "handoff: read $lib"
  set cells [get_lib_cells -quiet ${design}_$corner/$design]
  if {[llength $cells] != 1} { error "handoff: $lib has no cell $design in a library ${design}_$corner" }
  set cell [lindex $cells 0]
  foreach pin [get_lib_pins -of_objects $cell] {
    set lib_direction([get_name $pin]) [get_property $pin direction]
  }
  foreach name [port_bits $cell] {
    puts $out "lib port $name $lib_direction($name)"
  }
  foreach arcs [$cell timing_arc_sets] {
    set from [$arcs from]
    set from [expr {$from eq "NULL" ? "-" : [$from name]}]
    puts $out "lib arc $from [[$arcs to] name] [$arcs role]"
  }
}

# the netlist, with the kit's cells and macros and the hand-off views of the
# hardened blocks
read_liberty $cell_libs($corner)
foreach cell $macro_cells {
  read_liberty $sram_lib_dir/${cell}_$sram_corner($corner).lib
}
foreach view $block_views {
  read_liberty $views/${view}_$corner.lib
}
read_verilog $::env(HANDOFF_NETLIST)
link_design $design
# An input that reaches no pin and an output that a tie cell drives, through
# buffers, inverters and delay cells or not, have no arcs in the view.
proc tied {net depth} {
  foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
    set cell [get_cells -of_objects $driver]
    set master [get_property $cell ref_name]
    if {[string match sg13g2_tie* $master]} { return 1 }
    if {$depth > 0 && [regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
      set inputs [get_pins -of_objects $cell -filter "direction == input"]
      if {[llength $inputs] == 1 && [tied [get_nets -of_objects $inputs] [expr {$depth - 1}]]} { return 1 }
    }
  }
  return 0
}

foreach port [get_ports *] {
  set direction [get_property $port direction]
  set net [get_nets -quiet [get_full_name $port]]
  set use signal
  if {$direction eq "input"} {
    if {![llength $net] || ![llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} { set use unused }
  } elseif {$direction eq "output"} {
    if {![llength $net] || ![llength [get_pins -quiet -of_objects $net -filter "direction == output"]]} {
      set use undriven
    } elseif {[tied $net 8]} {
      set use tied
    }
  }
  puts $out "net port [get_full_name $port] $direction $use"
}

if {[info exists ::env(HANDOFF_SDC)]} {
  set sdc $::env(HANDOFF_SDC)
  puts "handoff: reading $sdc"
  read_sdc $sdc
  puts "handoff: read $sdc"
  foreach clock [all_clocks] {
    puts $out "sdc clock [get_name $clock] [get_property $clock period]"
  }
}
close $out
puts "handoff: ports in $target"
