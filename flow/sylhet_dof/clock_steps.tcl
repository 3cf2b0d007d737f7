# sylhet_dof clock steps around the tree builder: the root in the band, and
# the SRAM clock pins on an early branch

# The root buffer goes to the middle of the band, between the tile rows, so
# that the tree spreads from there along the band.
proc band_middle {} {
  set north {}
  set south {}
  set xs {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni $::block_views} continue
    set box [$inst getBBox]
    if {[$inst getOrient] eq "R0"} {
      lappend north [$box yMin]
    } else {
      lappend south [$box yMax]
    }
    lappend xs [$box xMin] [$box xMax]
  }
  set y [expr {([tcl::mathfunc::min {*}$north] + [tcl::mathfunc::max {*}$south]) / 2}]
  set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

proc before_clock_tree {} {
  global sram_clock_pin early_sinks
  set top [ord::get_db_block]

  # SRAM clock pins leave the net while the tree is built.
  set early_sinks {}
  foreach inst [$top getInsts] {
    if {[[$inst getMaster] getName] ni $::macro_cells} continue
    set iterm [$inst findITerm $sram_clock_pin]
    lappend early_sinks [list $inst [$iterm getNet]]
    $iterm disconnect
  }

  lassign [band_middle] x y
  set root [insert_buffer -buffer_cell $::cts_root_buffer -net clk -location [list $x $y] \
    -buffer_name clk_band_root -net_name clk_band]
  set root [$top findInst [get_full_name $root]]
  puts [format "clock steps: root %s at %.1f %.1f um" [$root getName] $x $y]
}

# Late arrival of the clock at a pin, from the timer's report
proc clock_arrival {pin} {
  with_output_to_variable text {report_arrival {*}$::slow_scene -digits 4 $pin}
  if {[regexp {\(clk \^\) r \S+:(\S+)} $text -> late]} {
    return $late
  }
  return ""
}

proc after_clock_tree {} {
  global early_sinks sram_clock_advance sram_clock_buffer
  set top [ord::get_db_block]
  estimate_parasitics -placement

  set flops {}
  foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] in [concat $::macro_cells $::block_views]} continue
    set at [clock_arrival $pin]
    if {$at ne ""} {
      lappend flops $at
    }
  }
  set mean [expr {[tcl::mathop::+ {*}$flops] / [llength $flops]}]

  # One buffer for each SRAM, just off its pin edge, fed from the tree net
  # whose arrival lies closest to the wanted one within reach. The buffer
  # and its wire take about 0.25 ns at the slow corner.
  set wanted [expr {$mean - $sram_clock_advance - 0.25}]
  set drivers {}
  foreach inst [$top getInsts] {
    if {![string match clkbuf* [$inst getName]] && ![string match clk_band_root* [$inst getName]]} continue
    set net [[$inst findITerm X] getNet]
    if {$net eq "NULL"} continue
    set at [clock_arrival [$inst getName]/X]
    if {$at ne ""} {
      lappend drivers [list $inst $net $at]
    }
  }

  set master [[ord::get_db] findMaster $sram_clock_buffer]
  set index 0
  foreach sink $early_sinks {
    lassign $sink sram
    set box [$sram getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {[$sram getOrient] eq "MX" ? [$box yMax] + 5000 : [$box yMin] - 5000}]

    set best ""
    foreach reach {400 800 1600 3200} {
      foreach driver $drivers {
        lassign $driver inst net at
        lassign [$inst getLocation] dx dy
        set distance [expr {(abs($dx - $x) + abs($dy - $y)) / 1000.0}]
        if {$distance > $reach || [llength [$net getITerms]] >= 8} continue
        set cost [expr {abs($at - $wanted)}]
        if {$best eq "" || $cost < [lindex $best 0]} {
          set best [list $cost $inst $net $at]
        }
      }
      if {$best ne ""} break
    }
    lassign $best cost driver net at

    set buffer [odb::dbInst_create $top $master sram_clock_buffer_$index]
    set branch [odb::dbNet_create $top sram_clock_$index]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $branch
    [$sram findITerm $::sram_clock_pin] connect $branch
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts [format "clock steps: %s from %s at %.3f ns for %s" [$buffer getName] [$driver getName] $at [$sram getName]]
    incr index
  }
  global_connect
  detailed_placement
  estimate_parasitics -placement

  set out [open $::report_dir/4_cts.sram_clock.rpt w]
  puts $out [format "flops of clk: mean clock arrival %.3f ns over %d pins" $mean [llength $flops]]
  foreach sink $early_sinks {
    lassign $sink inst
    set at [clock_arrival [$inst getName]/$::sram_clock_pin]
    puts $out [format "%-12s %s arrival %.3f ns, %.3f ns ahead of the mean" [$inst getName] $::sram_clock_pin $at [expr {$mean - $at}]]
  }
  close $out
}
