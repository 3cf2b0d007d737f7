# Worst slack at a few ports of sylhet_dof in a small parent, either through
# the top's hand-off timing view (HANDOFF_SIDE=parent) or flat with both
# levels' hand-off netlists and parasitics (HANDOFF_SIDE=flat)

set side $::env(HANDOFF_SIDE)
set corner $::env(CORNER)
set views $::env(HANDOFF_VIEWS)
set work $::env(HANDOFF_WORK)
set target $::env(HANDOFF_FIGURES)
set ::env(BLOCK) sylhet_dof
source flow/lib/platform.tcl
source flow/sylhet_dof/setup.tcl
set tiles {u_tile0 u_tile1 u_tile2 u_tile3 u_tile4 u_tile5}

if {$side eq "parent"} {
  set lib [expr {[info exists ::env(HANDOFF_LIB)] ? $::env(HANDOFF_LIB) : "$views/sylhet_dof_$corner.lib"}]
  read_liberty $lib
  set cell [lindex [get_lib_cells sylhet_dof_$corner/sylhet_dof] 0]

  # The wrapper has the block's ports under the same names, so that the
  # parent's constraints fit both sides.
  set buses {}
  set scalars {}
  set ports [$cell liberty_port_iterator]
  while {[$ports has_next]} {
    set port [$ports next]
    if {[$port is_pwr_gnd]} continue
    set name [$port name]
    set direction [get_property [get_lib_pins sylhet_dof_$corner/sylhet_dof/$name] direction]
    if {[$port has_members]} {
      set indices {}
      set members [$port member_iterator]
      while {[$members has_next]} {
        regexp {\[(\d+)\]$} [[$members next] name] -> index
        lappend indices $index
      }
      $members finish
      lappend buses [list $name $direction [tcl::mathfunc::max {*}$indices] [tcl::mathfunc::min {*}$indices]]
    } else {
      lappend scalars [list $name $direction]
    }
  }
  $ports finish
  set wrapper $work/sylhet_dof_parent.v
  set channel [open $wrapper w]
  set names [concat [lmap bus $buses { lindex $bus 0 }] [lmap scalar $scalars { lindex $scalar 0 }]]
  puts $channel "module sylhet_dof_parent ([join $names {, }]);"
  foreach bus $buses {
    lassign $bus name direction high low
    puts $channel "  $direction \[$high:$low\] $name;"
  }
  foreach scalar $scalars {
    lassign $scalar name direction
    puts $channel "  $direction $name;"
  }
  puts $channel "  sylhet_dof u_macro ([join [lmap name $names { format ".%s(%s)" $name $name }] {, }]);"
  puts $channel "endmodule"
  close $channel
  read_verilog $wrapper
  link_design sylhet_dof_parent
} elseif {$side eq "flat"} {
  read_liberty $cell_libs($corner)
  foreach cell $macro_cells {
    read_liberty $sram_lib_dir/${cell}_$sram_corner($corner).lib
  }
  read_verilog $views/dof_tile.v
  read_verilog $views/sylhet_dof.v
  link_design sylhet_dof
  read_spef $views/sylhet_dof.$corner.spef
  foreach tile $tiles {
    read_spef -path $tile $views/dof_tile.$corner.spef
  }
} else {
  error "handoff: HANDOFF_SIDE must be parent or flat"
}

# The parent's clocks are ideal at its ports, and there are no derates,
# uncertainty or scan case, as in the view's own constraints, so the two
# sides differ only by the view.
create_clock -name clk -period 6.734 [get_ports clk]
create_clock -name pclk -period 20.0 [get_ports pclk]
set_propagated_clock [all_clocks]

# pixel ports
set_input_delay -clock clk 2.0 [get_ports {s_axis_tdata[*]}]
set_output_delay -clock clk 1.0 [get_ports {m_axis_tdata[*]}]
set_load 0.02 [get_ports {m_axis_tdata[*]}]

# APB read data
set_output_delay -clock pclk 2.0 [get_ports {apb_prdata[*]}]
set_load 0.02 [get_ports {apb_prdata[*]}]

set out [open $target w]
foreach {label pattern} {m_axis_tdata {m_axis_tdata[*]} s_axis_tdata {s_axis_tdata[*]} apb_prdata {apb_prdata[*]}} {
  foreach property {slack_max slack_min} {
    set worst ""
    foreach port [get_ports $pattern] {
      set slack [get_property $port $property]
      if {[string is double -strict $slack] && abs($slack) < 1e6 && ($worst eq "" || $slack < $worst)} {
        set worst $slack
      }
    }
    if {$worst eq ""} { error "handoff: no timed path at $pattern ($side, $corner)" }
    puts $out [format "%s %s %.4f" $label $property $worst]
  }
}
close $out
puts "handoff: $side $corner figures in $target"
