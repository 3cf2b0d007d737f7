# Flat timing of sylhet_dof with the routed tiles in place, one mode and corner a session

set mode $::env(MODE)
set corner $::env(CORNER)
set out_dir [expr {[info exists ::env(FLAT_DIR)] ? $::env(FLAT_DIR) : "build/flat_timing"}]
set inputs [expr {[info exists ::env(FLAT_INPUTS)] ? $::env(FLAT_INPUTS) : "signoff"}]
set signoff_dir [expr {[info exists ::env(FLAT_SIGNOFF_DIR)] ? $::env(FLAT_SIGNOFF_DIR) : "build/signoff"}]
file mkdir $out_dir

source flow/lib/platform.tcl
set tiles {u_tile0 u_tile1 u_tile2 u_tile3 u_tile4 u_tile5}
set sram RM_IHPSG13_1P_256x48_c2_bm_bist

if {$mode ni {func shift capture} || $corner ni {slow fast}} {
  error "flat timing: MODE must be func, shift or capture and CORNER slow or fast"
}

# Inputs: the sign-off's layout and parasitics of each level, or the flow's
# final netlist and SPEF. Either can be replaced file by file.
regexp {_(slow|fast)_(\w+)\.lib$} [file tail $cell_libs($corner)] -> _ condition
set spef_name ${corner}_$condition
# FLAT_TOP_RUN names the top's sign-off folder, for a top after an ECO.
set top_run [expr {[info exists ::env(FLAT_TOP_RUN)] ? $::env(FLAT_TOP_RUN) : "sylhet_dof"}]
foreach {level name} [list top $top_run tile dof_tile] {
  if {$inputs eq "signoff"} {
    set netlist($level) $signoff_dir/$name/layout/final.v
    set spef($level) $signoff_dir/$name/parasitics/$spef_name.spef
  } elseif {$inputs eq "flow"} {
    set netlist($level) build/$name/final.v
    set spef($level) build/$name/final.spef
  } else {
    error "flat timing: FLAT_INPUTS must be signoff or flow, not $inputs"
  }
  set variable FLAT_[string toupper $level]
  if {[info exists ::env(${variable}_NETLIST)]} { set netlist($level) $::env(${variable}_NETLIST) }
  if {[info exists ::env(${variable}_SPEF)]} { set spef($level) $::env(${variable}_SPEF) }
}
set missing {}
foreach file [list $netlist(top) $netlist(tile) $spef(top) $spef(tile)] {
  if {![file isfile $file]} { lappend missing $file }
}
if {[llength $missing]} {
  error "flat timing: missing [join $missing {, }]"
}
puts "flat timing: $mode $corner from $netlist(top), $netlist(tile), $spef(top), $spef(tile)"

# libraries and netlists
read_liberty $cell_libs($corner)
read_liberty $sram_lib_dir/${sram}_$sram_corner($corner).lib
read_verilog $netlist(tile)
read_verilog $netlist(top)
link_design sylhet_dof

foreach tile $tiles {
  set cell [get_cells -quiet $tile]
  if {[llength $cell] != 1 || [get_property $cell ref_name] ne "dof_tile"} {
    error "flat timing: $netlist(top) has no dof_tile instance $tile"
  }
}

# Parasitics go in ahead of the constraints, so that the port budgets'
# reference pins are chosen on the extracted clock trees.
read_spef $spef(top)
foreach tile $tiles {
  read_spef -path $tile $spef(tile)
}
# Drivers whose nets reach no load (unused SRAM outputs and APB data bits)
# have no wires, and the spare cells' open outputs no net at all, so they
# are left out of the count.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  error "flat timing: no parasitic annotation counts"
}
set unannotated {}
set section ""
foreach line [split $annotation \n] {
  if {[regexp {^Found \d+ (unannotated|partially)} $line -> section]} continue
  set name [string trim $line]
  if {$section ne "unannotated" || $name eq ""} continue
  set driver [get_ports -quiet $name]
  if {![llength $driver]} { set driver [get_pins -quiet $name] }
  set net [get_nets -quiet -of_objects $driver]
  if {![llength $net] && [regexp {(^|/)spare_[^/]+/[^/]+$} $name]} continue
  if {[llength $net] && ![llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
      && ![llength [get_ports -quiet -of_objects $net -filter "direction == output"]]} continue
  lappend unannotated $name
}
puts "flat timing: [llength $unannotated] loaded drivers without parasitics, $partial partly without"

# The port budgets count from the mean clock arrival at the top's own
# registers, as in the sign-off, whose tiles are views. The clock is cut at
# each tile's first cells while the constraints choose their reference pins,
# since the tiles' thousands of registers would otherwise move the mean.
set tile_clock_loads {}
foreach pin [get_pins -quiet -of_objects [get_nets [lmap tile $tiles { string cat $tile /clk }]] -filter "direction == input"] {
  if {![get_property $pin is_hierarchical]} { lappend tile_clock_loads $pin }
}
if {[llength $tile_clock_loads] < [llength $tiles]} { error "flat timing: no clock loads inside the tiles" }
set_disable_timing $tile_clock_loads
set ::clock_tree_built 1
read_sdc constraints/sylhet_dof.$mode.sdc
unset_disable_timing $tile_clock_loads
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $out_dir/${mode}_$corner.sdc
set channel [open $out_dir/${mode}_$corner.sdc]
set references {}
foreach {match braced bare} [regexp -all -inline {reference_pin \[get_pins (?:\{([^\}]+)\}|(\S+))\]} [read $channel]] {
  lappend references "$braced$bare"
}
close $channel
puts "flat timing: port budgets count from [join [lsort -unique $references] {, }]"

# The tile's own budgets, from its constraints: 4.0 ns on each side, 4.5 ns
# on center_data, 5.2 ns on rst_n, 4.8 ns on tap_blur and sum_data, and
# 20.0 ns on the scan ports in shift and capture, and 22.0 ns on rst_n in
# capture.
proc budget {port} {
  global mode
  if {$mode in {shift capture} && [regexp {^scan_(in|out|en)} $port]} { return 20.0 }
  if {$mode eq "capture" && $port eq "rst_n"} { return 22.0 }
  if {$port eq "rst_n"} { return 5.2 }
  if {$port eq "tap_blur"} { return 4.8 }
  if {[string match {center_data*} $port]} { return 4.5 }
  if {[string match {sum_data*} $port]} { return 4.8 }
  return 4.0
}
set channel [open constraints/dof_tile.$mode.sdc]
set tile_sdc [read $channel]
close $channel
if {![regexp {set_clock_uncertainty -setup ([\d.]+)} $tile_sdc -> setup_uncertainty]
    || ![regexp {set_clock_uncertainty -hold ([\d.]+)} $tile_sdc -> hold_uncertainty]} {
  error "flat timing: no clock uncertainty in constraints/dof_tile.$mode.sdc"
}
set period [get_property [get_clocks clk] period]

# A pin that no timed path reaches reads as infinite.
proc timed {value} {
  expr {$value ne "" && [string is double -strict $value] && abs($value) < 1e6}
}

# The early and the late times that report_arrival or report_required gives
# a pin, each over every clock edge and transition
proc times {command pin} {
  with_output_to_variable text { $command -digits 4 $pin }
  set early {}
  set late {}
  foreach {match first second} [regexp -all -inline {[rf] (\S+):(\S+)} $text] {
    if {[timed $first]} { lappend early $first }
    if {[timed $second]} { lappend late $second }
  }
  list $early $late
}

proc least {values} {
  expr {[llength $values] ? [tcl::mathfunc::min {*}$values] : ""}
}

proc most {values} {
  expr {[llength $values] ? [tcl::mathfunc::max {*}$values] : ""}
}

proc worst {pins property} {
  set found ""
  foreach pin $pins {
    set value [get_property $pin $property]
    if {[timed $value] && ($found eq "" || $value < $found)} { set found $value }
  }
  return $found
}

proc show {value} {
  if {$value eq ""} { return - }
  return [format %.3f $value]
}

set detail [open $out_dir/${mode}_$corner.rpt w]
set summary [open $out_dir/${mode}_$corner.txt w]
set row "%-5s %-6s %-7s %9s %9s %9s %9s %9s %9s %9s %9s %9s %9s %9s  %s"
set failures {}

# registers and endpoints of each tile, and of the top
foreach tile [concat $tiles top] {
  set clock_pins($tile) {}
  set end_pins($tile) {}
}
foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
  if {![regexp {^(u_tile\d)/} [get_full_name $pin] -> tile]} { set tile top }
  lappend clock_pins($tile) $pin
}
foreach pin [concat [all_registers -data_pins] [all_registers -async_pins] [all_outputs]] {
  if {![regexp {^(u_tile\d)/} [get_full_name $pin] -> tile]} { set tile top }
  lappend end_pins($tile) $pin
}

foreach tile $tiles {
  # Mean early and late arrival of the clock at the tile's rising-edge
  # registers. The tile's budgets count from a register near the mean, whose
  # early arrival applies to hold and its late one to setup.
  set early_sum 0.0
  set late_sum 0.0
  set count 0
  foreach pin $clock_pins($tile) {
    with_output_to_variable text { report_arrival -digits 4 $pin }
    if {![regexp {\(clk \^\) r (\S+):(\S+)} $text -> early late] || ![timed $early] || ![timed $late]} continue
    set early_sum [expr {$early_sum + $early}]
    set late_sum [expr {$late_sum + $late}]
    incr count
  }
  if {!$count} { error "flat timing: no clocked register in $tile" }
  set early_mean [expr {$early_sum / $count}]
  set late_mean [expr {$late_sum / $count}]
  set mean [expr {($early_mean + $late_mean) / 2}]
  set ends $end_pins($tile)

  # The tile's port buffers sit at its pins and stand for the ports. Each
  # share is the top's time against the mean clock arrival, and the room is
  # what is left of the port's budget.
  set entry_pins {}
  set exit_pins {}
  set over {}
  set input_room ""
  set input_min ""
  set output_room ""
  set output_min ""
  foreach port [get_pins $tile/*] {
    set name [get_property $port name]
    if {$name eq "clk"} continue
    set net [get_nets -quiet $tile/$name]
    if {![llength $net]} { error "flat timing: no net $tile/$name inside the tile" }
    set direction [get_property $port direction]
    set limit [budget $name]
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == $direction"] {
      if {[get_property $pin is_hierarchical]} continue
      if {$direction eq "input"} {
        lappend entry_pins $pin
        lassign [times report_arrival $pin] early late
        set early [least $early]
        set late [most $late]
        set late_share [expr {[timed $late] ? $late - $late_mean : ""}]
        set early_share [expr {[timed $early] ? $early - $early_mean : ""}]
      } else {
        lappend exit_pins $pin
        lassign [times report_required $pin] early late
        set early [most $early]
        set late [least $late]
        set late_share [expr {[timed $late] ? $period + $early_mean - $setup_uncertainty - $late : ""}]
        set early_share [expr {[timed $early] ? $late_mean + $hold_uncertainty - $early : ""}]
      }
      regsub {\[\d+\]$} $name {} group
      if {$late_share ne "" && (![info exists late_of($group)] || $late_share > $late_of($group))} {
        set late_of($group) $late_share
      }
      if {$early_share ne "" && (![info exists early_of($group)] || $early_share < $early_of($group))} {
        set early_of($group) $early_share
      }
      set limit_of($group) "$direction $limit"
      if {$late_share ne ""} {
        set room [expr {$limit - $late_share}]
        if {$direction eq "input" && ($input_room eq "" || $room < $input_room)} { set input_room $room }
        if {$direction eq "output" && ($output_room eq "" || $room < $output_room)} { set output_room $room }
        if {$room < 0} { lappend over "$direction $name takes [format %.3f $late_share] ns of $limit" }
      }
      if {$early_share ne ""} {
        if {$direction eq "input" && ($input_min eq "" || $early_share < $input_min)} { set input_min $early_share }
        if {$direction eq "output" && ($output_min eq "" || $early_share < $output_min)} { set output_min $early_share }
        if {$early_share < 0} { lappend over "$direction $name takes [format %.3f $early_share] ns, below 0.0" }
      }
    }
  }
  if {![llength $entry_pins] || ![llength $exit_pins]} {
    error "flat timing: no port buffer found at the pins of $tile"
  }

  set figures [list \
    [worst $ends slack_max] [worst $ends slack_min] \
    [worst $entry_pins slack_max] [worst $entry_pins slack_min] \
    [worst $exit_pins slack_max] [worst $exit_pins slack_min]]
  set budgets [expr {[llength $over] ? "broken" : "held"}]
  puts $summary [format $row $mode $corner $tile {*}[lmap value $figures { show $value }] \
    [format %.3f $mean] [show $input_room] [show $input_min] [show $output_room] [show $output_min] $budgets]
  foreach value $figures {
    if {$value ne "" && $value < 0} { lappend failures "$tile: negative slack"; break }
  }
  foreach item $over {
    puts $detail "budget $tile: $item"
  }
  # the top's largest and least share of each port or bus
  foreach group [lsort [array names limit_of]] {
    lassign $limit_of($group) direction limit
    puts $detail [format "share %s: %s %s late %s early %s of %.1f ns" $tile $direction $group \
      [expr {[info exists late_of($group)] ? [format %.3f $late_of($group)] : "-"}] \
      [expr {[info exists early_of($group)] ? [format %.3f $early_of($group)] : "-"}] $limit]
  }
  array unset late_of
  array unset early_of
  array unset limit_of
  if {[llength $over]} {
    lappend failures "$tile: [llength $over] port budgets broken, such as [lindex $over 0]"
  }

  puts $detail "\n$tile: mean clock arrival [format %.3f $mean] ns over $count registers"
  foreach {title arguments} [list \
      "worst setup into $tile" [list -path_delay max -to $ends] \
      "worst hold into $tile" [list -path_delay min -to $ends] \
      "worst setup out of $tile" [list -path_delay max -through $exit_pins] \
      "worst hold out of $tile" [list -path_delay min -through $exit_pins]] {
    puts $detail "\n$title"
    with_output_to_variable text { report_checks {*}$arguments -digits 3 -fields {slew cap} }
    puts $detail $text
  }
}

# The top's own paths start and end outside the tiles.
set starts [all_inputs -no_clocks]
foreach pin [all_registers -clock_pins] {
  if {![string match u_tile* [get_full_name $pin]]} { lappend starts $pin }
}
set top_figures {}
foreach delay {max min} {
  with_output_to_variable text { report_checks -path_delay $delay -from $starts -to $end_pins(top) -digits 3 -fields {slew cap} }
  puts $detail "\nworst $delay path of the top's own\n$text"
  set slacks [lmap {match slack} [regexp -all -inline {(-?[\d.]+)\s+slack \((?:MET|VIOLATED)\)} $text] { set slack }]
  if {[llength $slacks]} {
    set slack [least $slacks]
    lappend top_figures [format %.3f $slack]
    if {$slack < 0} { lappend failures "top: negative $delay slack" }
  } elseif {[string match "*No paths found*" $text]} {
    lappend top_figures -
  } else {
    error "flat timing: no slack in the top's $delay report"
  }
}
puts $summary [format $row $mode $corner top {*}$top_figures - - - - - - - - - -]
if {[llength $unannotated] || $partial} {
  lappend failures "[llength $unannotated] loaded drivers without parasitics, such as [lindex $unannotated 0], and $partial partly without"
}

# Side by side with the paths that the sign-off reports of both levels, by
# default when it gives the inputs (FLAT_COMPARE). A path that reaches a
# tile's pin or port is timed here through the pin, so its slack holds the
# top's own share in place of the view's arc or the tile's budget. Such rows
# are shown but not held to the limit. So are the top's port paths: their
# budgets count from a register's clock arrival, which the sign-off took
# early in the hold check of an output (and late in its setup check), while
# flat timing takes it late with a pessimism credit, 0.05 ns apart on pclk's
# ports in release 1.3 (X12).
proc signoff_paths {file} {
  if {![file isfile $file]} { error "flat timing: missing $file" }
  set channel [open $file]
  set text [read $channel]
  close $channel
  set paths {}
  foreach chunk [lrange [split [string map [list "\nStartpoint: " \x01] "\n$text"] \x01] 1 end] {
    if {![regexp {^(\S+)} $chunk -> start]
        || ![regexp {Endpoint: \S+\s+\(([^)]*)\)} $chunk -> end_kind]
        || ![regexp {[\^v] (\S+) \([^)\n]*\)\n\s+-?[\d.]+\s+data arrival time} $chunk -> end]
        || ![regexp {(-?[\d.]+)\s+slack \((?:MET|VIOLATED)\)} $chunk -> slack]} {
      error "flat timing: unparsed path in $file: [lindex [split $chunk \n] 0]"
    }
    set start_pin ""
    if {[regexp {^u_tile\d$} $start]} {
      foreach {match pin} [regexp -all -inline {[\^v] (u_tile\d/\S+) \(dof_tile\)} $chunk] {
        if {![string match */clk $pin]} { set start_pin $pin; break }
      }
    }
    lappend paths [list $start [regexp {^\S+ \(input port} $chunk] $start_pin \
      $end [string match {output port*} $end_kind] $slack]
  }
  if {![llength $paths]} { error "flat timing: no path in $file" }
  return $paths
}

proc flat_slack {delay arguments} {
  with_output_to_variable text { report_checks -path_delay $delay {*}$arguments -digits 4 }
  if {![regexp {(-?[\d.]+)\s+slack \((?:MET|VIOLATED)\)} $text -> slack]} { return "" }
  return $slack
}

set comparing [expr {[info exists ::env(FLAT_COMPARE)] ? $::env(FLAT_COMPARE) : $inputs eq "signoff"}]
if {$comparing} {
  set agreement [expr {[info exists ::env(FLAT_COMPARE_LIMIT)] ? $::env(FLAT_COMPARE_LIMIT) : 0.05}]
  set apart {}
  set compare [open $out_dir/${mode}_$corner.compare.txt w]
  set compare_row "%-4s %-4s %-5s %-46s %-46s %8s %8s %8s  %s"
  puts $compare [format $compare_row level kind check start end sign-off flat diff where]
  foreach {level name} [list top $top_run tile dof_tile] {
    foreach {file delay} {setup max hold min} {
      foreach path [signoff_paths $signoff_dir/$name/timing/$mode/$spef_name/$file.rpt] {
        lassign $path start start_port start_pin end end_port signoff
        set found ""
        set where ""
        if {$level eq "top"} {
          set kind own
          if {$start_pin ne ""} {
            set arguments [list -through [get_pins $start_pin]]
            set kind pin
          } elseif {$start_port} {
            set arguments [list -from [get_ports $start]]
            set kind port
          } else {
            set arguments [list -from [get_cells $start]]
          }
          if {[regexp {^u_tile\d/} $end]} {
            lappend arguments -through [get_pins $end]
            set kind pin
          } elseif {$end_port} {
            lappend arguments -to [get_ports $end]
            set kind port
          } else {
            lappend arguments -to [get_pins $end]
          }
          set found [flat_slack $delay $arguments]
        } else {
          set kind [expr {$start_port || $end_port ? "port" : "own"}]
          foreach tile $tiles {
            set arguments [list [expr {$start_port ? "-through" : "-from"}] \
              [expr {$start_port ? [get_pins $tile/$start] : [get_cells $tile/$start]}]]
            lappend arguments [expr {$end_port ? "-through" : "-to"}] [get_pins $tile/$end]
            set slack [flat_slack $delay $arguments]
            if {$slack ne "" && ($found eq "" || $slack < $found)} {
              set found $slack
              set where $tile
            }
          }
        }
        # The top's constraints may cut a tile port's path, as the resets' hold in shift.
        if {$found eq "" && $kind ne "own"} {
          puts $compare [format $compare_row $level $kind $file $start $end [format %.3f $signoff] - - "not timed"]
          continue
        } elseif {$found eq ""} {
          lappend failures "$level $file path $start to $end of the sign-off not found"
          continue
        }
        set difference [expr {$found - $signoff}]
        puts $compare [format $compare_row $level $kind $file $start $end \
          [format %.3f $signoff] [format %.3f $found] [format %+.3f $difference] $where]
        if {$kind eq "own" && abs($difference) > $agreement} {
          lappend apart [list [expr {abs($difference)}] "$level $file $start to $end, [format %.3f $found] ns against [format %.3f $signoff]"]
        }
      }
    }
  }
  close $compare
  if {[llength $apart]} {
    lappend failures "[llength $apart] of the sign-off's paths differ by more than $agreement ns, most\
      [lindex [lsort -real -decreasing -index 0 $apart] 0 1]"
  }
}

# Every endpoint's setup slack, and the start of its worst path where the
# slack is under FLAT_ENDPOINT_SLACK, for the slack table by class
if {[info exists ::env(FLAT_ENDPOINTS)]} {
  set near [expr {[info exists ::env(FLAT_ENDPOINT_SLACK)] ? $::env(FLAT_ENDPOINT_SLACK) : 1.0}]
  set channel [open $::env(FLAT_ENDPOINTS) w]
  puts $channel "endpoint\tslack\tstart"
  foreach path [find_timing_paths -path_delay max -group_path_count 200000 -endpoint_path_count 1 \
      -slack_max $near -sort_by_slack] {
    set end [get_full_name [get_property $path endpoint]]
    set start_of($end) [get_full_name [get_property $path startpoint]]
  }
  set macro_pins [get_pins -quiet -of_objects [get_cells -quiet -hierarchical -filter "ref_name == $sram"] -filter "direction == input"]
  set gate_pins [get_pins -quiet -of_objects [get_cells -quiet -hierarchical -filter "ref_name =~ sg13g2_*lgcp*"] -filter "name == GATE"]
  if {![llength $gate_pins]} { error "flat timing: no clock gate found for the endpoint table" }
  foreach pin [concat [all_registers -data_pins] [all_registers -async_pins] [all_outputs] $macro_pins $gate_pins] {
    set name [get_full_name $pin]
    if {[info exists seen($name)]} continue
    set seen($name) 1
    set slack [get_property $pin slack_max]
    if {![timed $slack]} continue
    puts $channel [format "%s\t%.4f\t%s" $name $slack [expr {[info exists start_of($name)] ? $start_of($name) : "-"}]]
  }
  close $channel
}

close $detail
close $summary
foreach failure $failures {
  puts "flat timing: FAIL $mode $corner $failure"
}
if {[llength $failures]} { exit 1 }
puts "flat timing: $mode $corner passed"
