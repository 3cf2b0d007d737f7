# Wires of the nets on paths with little setup slack, which the fill keeps clear of

# One rectangle a line, 'LAYER x1 y1 x2 y2' in um, of each net's routed
# segments. Vias are left out, since the segments that meet at a via already
# cover its plates on both layers.
proc write_net_wires {nets file} {
  set block [ord::get_db_block]
  set scale [expr {double([$block getDbUnitsPerMicron])}]
  set shape [odb::dbShape]
  set shapes [odb::dbWireShapeItr]
  set count 0
  set unrouted 0
  set out [open $file w]
  foreach net $nets {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      incr unrouted
      continue
    }
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} continue
      puts $out [format "%s %.3f %.3f %.3f %.3f" [[$shape getTechLayer] getName] \
        [expr {[$shape xMin] / $scale}] [expr {[$shape yMin] / $scale}] \
        [expr {[$shape xMax] / $scale}] [expr {[$shape yMax] / $scale}]]
      incr count
    }
  }
  close $out
  return [list $count $unrouted]
}

# Every signal net whose driver has a setup path under slack_limit, and the
# clock nets from each cell with a pin on such a path back to the root.
# Paths are not enumerated, because the fill can make another path to the
# same endpoint the worst one. A clock branch that the fill slows delays the
# launch, and the tree was balanced without fill, so the launching
# registers' clock branches are kept clear as well. The capturing ones are
# not, because fill there delays the capture and gives setup back.
proc critical_nets {slack_limit} {
  set nets {}
  set cells {}
  foreach pin [concat [get_pins -hierarchical *] [get_ports *]] {
    set slack [get_property $pin slack_max]
    if {![string is double -strict $slack] || $slack >= $slack_limit} continue
    if {[get_property $pin is_port]} {
      set term [sta::sta_to_db_port $pin]
      set net [expr {$term eq "NULL" ? "NULL" : [$term getNet]}]
    } else {
      set term [sta::sta_to_db_pin $pin]
      if {$term eq "NULL"} continue
      set net [expr {[$term isOutputSignal] ? [$term getNet] : "NULL"}]
      if {[$term isOutputSignal]} {
        dict set cells [[$term getInst] getName] [$term getInst]
      }
    }
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set nets [$net getName] $net
    }
  }

  dict for {name cell} $cells {
    foreach clock_pin [$cell getITerms] {
      if {![$clock_pin isClocked]} continue
      set net [$clock_pin getNet]
      while {$net ne "NULL" && [$net getSigType] eq "CLOCK" && ![dict exists $nets [$net getName]]} {
        dict set nets [$net getName] $net
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set net NULL
        foreach input [[$driver getInst] getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL" && [[$input getNet] getSigType] eq "CLOCK"} {
            set net [$input getNet]
            break
          }
        }
      }
    }
  }
  return $nets
}

# Setup paths at slow under slack_limit (ns), on the route stage's
# extraction, whose slow corner carries the sign-off's capacitance scale
proc write_critical_wires {slack_limit file} {
  global build_dir slow_scene

  if {![file isfile $build_dir/5_route.slow.spef]} {
    error "critical wires: no extraction of the route stage in $build_dir"
  }
  read_stage_parasitics 5_route

  set endpoints [llength [find_timing_paths -path_delay max -slack_max $slack_limit \
    -group_path_count 1000000 -endpoint_path_count 1 {*}$slow_scene]]
  set nets [critical_nets $slack_limit]
  set clock 0
  dict for {name net} $nets {
    if {[$net getSigType] eq "CLOCK"} { incr clock }
  }

  lassign [write_net_wires [dict values $nets] $file] count unrouted
  puts [format "critical wires: paths to %d endpoints under %.3f ns, %d nets (%d of the clock, %d without routing), %d rectangles in %s" \
    $endpoints $slack_limit [dict size $nets] $clock $unrouted $count $file]
}

if {[info exists fill_clear_slack]} {
  write_critical_wires $fill_clear_slack $fill_clear_file
}
