# Checks of a placed block in one mode (MODE, func by default): constraints,
# macro placement and supply connections

source flow/lib/common.tcl
read_libraries $corner
read_db $build_dir/3_place.odb
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set sdc [set sdc_$mode]
set faults {}
if {![info exists selftest_capture_off]} {
  set selftest_capture_off {}
}

# The check's own bad cases damage the design or swap the SDC here.
if {[info exists ::env(PLACE_CHECKS_CASE)]} {
  source $::env(PLACE_CHECKS_CASE)
}

# constraints
# The timer only warns where a pattern matches nothing, and drops the
# constraint, so each query raises an error while the file is read.
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
foreach query $queries {
  rename $query quiet_$query
  proc $query {args} [string map [list QUERY $query] {
    set found [quiet_QUERY {*}$args]
    if {![llength $found] && "-quiet" ni $args} {
      error "QUERY $args matches nothing"
    }
    return $found
  }]
}
if {[catch {read_sdc $sdc} message]} {
  lappend faults "$sdc: $message"
}
foreach query $queries {
  rename $query {}
  rename quiet_$query $query
}
set_wire_values [list $corner]

# Untimed endpoints and unclocked registers. The unconstrained list also
# names macro pins that only a set_max_delay times (the tiles' rst_n in
# shift), so an endpoint counts only if no path to it is constrained.
set setup_report $report_dir/3_place.$mode.check_setup.rpt
set clean [check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks > $setup_report]
set section ""
set listed 0
set in [open $setup_report]
foreach line [split [read $in] \n] {
  if {[regexp {^Warning: There (?:are|is) \d+ (.*)\.$} $line -> section]} continue
  if {![regexp {^\s+(\S+)$} $line -> name]} continue
  incr listed

  # A spare flop's clock is tied low until a fix takes it.
  if {[string match "unclocked*" $section] && [string match spare_* $name]} continue

  # The self-test's configuration copy is clocked only as a run starts, and
  # scan_mode blocks a start, so in capture its clock gate stays shut. The
  # copy shifts in shift, where scan_en opens the gate, and capture cannot
  # load it. Its own scan inputs, and those that follow it in a chain, have
  # no clock at one end.
  if {$mode eq "capture" && [string match "unclocked*" $section] && [string match $selftest_capture_off $name]} continue
  if {[string match "unconstrained endpoint*" $section]} {
    set object [get_pins -quiet $name]
    if {![llength $object]} {
      set object [get_ports -quiet $name]
    }
    if {[llength $object] && [llength [find_timing_paths -to $object -path_delay max]]} continue
    if {$mode eq "capture" && [llength $object]} {
      set starts [get_fanin -to $object -startpoints_only]
      set off [llength $starts]
      if {[string match $selftest_capture_off [get_full_name $object]]} {
        set off 1
        set starts {}
      }
      foreach start $starts {
        if {![string match $selftest_capture_off [get_full_name $start]]} {
          set off 0
        }
      }
      if {$off} continue
    }

    # In func the constraints cut the scan data ports, so the chains' first
    # scan inputs are excepted endpoints, not unconstrained ones.
    if {$mode eq "func" && [llength $object]} {
      set starts [get_fanin -to $object -startpoints_only]
      set scan_only [llength $starts]
      foreach start $starts {
        if {![string match "scan_in*" [get_full_name $start]]} {
          set scan_only 0
        }
      }
      if {$scan_only} continue
    }
  }
  lappend faults "mode $mode: $section: $name"
}
close $in
if {!$clean && !$listed} {
  lappend faults "mode $mode: check_setup failed and named nothing, see $setup_report"
}

# placement, macros included
if {[catch {check_placement -verbose} message]} {
  lappend faults "illegal placement: $message"
}
set top [ord::get_db_block]
set core [$top getCoreArea]
foreach inst [$top getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "macro [$inst getName] reaches outside the core"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend faults "macro [$inst getName] is [$inst getPlacementStatus], not fixed"
  }
}

# supplies
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend faults "supply $net: $message"
  }
}
set unconnected {}
foreach inst [$top getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $unconnected]} {
  lappend faults "[llength $unconnected] supply pins unconnected, such as [lrange $unconnected 0 4]"
}

foreach fault $faults {
  puts "place check: $fault"
}
if {[llength $faults]} {
  error "place check: $block_name has [llength $faults] faults in mode $mode"
}
puts "place check: $block_name passed in mode $mode"
