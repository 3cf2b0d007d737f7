# dof_tile outline and pins

# Outline from the netlist: its cells with every flop as its scan twin, plus
# growth for the clock tree and repair, at the planned utilization.
set top [ord::get_db_block]
set dbu [$top getDbUnitsPerMicron]
array set twin_of $scan_twins

proc master_area {master} {
  global dbu
  expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}
}

set cell_area 0.0
set scan_area 0.0
set flops 0
foreach inst [$top getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [master_area $master]}]
  if {[info exists twin_of([$master getName])]} {
    set twin [[ord::get_db] findMaster $twin_of([$master getName])]
    set scan_area [expr {$scan_area + [master_area $twin] - [master_area $master]}]
    incr flops
  }
}

foreach lib [[ord::get_db] getLibs] {
  set row_site [$lib findSite $site]
  if {$row_site ne "NULL"} break
}
set site_width [expr {[$row_site getWidth] / double($dbu)}]
set row_height [expr {[$row_site getHeight] / double($dbu)}]
set core_area [expr {($cell_area + $scan_area) * (1 + $growth) / $core_utilization}]
set core_width [expr {$site_width * ceil(sqrt($core_area / $aspect_ratio) / $site_width)}]
set core_height [expr {$row_height * ceil($core_width * $aspect_ratio / $row_height)}]

# Once the RTL is frozen the outline is too, and the derived figure only
# shows how well the netlist still fits it.
if {[info exists frozen_core]} {
  puts [format "outline: derived core %.2f x %.2f um, frozen core %.2f x %.2f um" \
    $core_width $core_height {*}$frozen_core]
  lassign $frozen_core core_width core_height
}
set die_width [expr {$core_width + 2 * $core_margin_x}]
set die_height [expr {$core_height + 2 * $core_margin_y}]

puts [format "outline: %.0f um2 of cells, %d flops add %.0f um2 as scan twins" $cell_area $flops $scan_area]
puts [format "outline: (%.0f + %.0f) x %.2f / %.2f = %.0f um2 of core" \
  $cell_area $scan_area [expr {1 + $growth}] $core_utilization $core_area]
puts [format "outline: core %.2f x %.2f um, die %.2f x %.2f um" $core_width $core_height $die_width $die_height]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y \
    [expr {$core_margin_x + $core_width}] [expr {$core_margin_y + $core_height}]]

source flow/lib/tracks.tcl

# Every pin is on the south edge, which faces the band in both tile rows
# (north row R0, south row MX), in groups set by the data flow (see the
# floorplan document, section Tile pins). The clock pin is at the middle, the
# sums either side of it, the control and center pins east of them, three tap
# words on each side, and the scan pins at the west end. Slots go west to east
# in the order of tap_slot_order.
set pin_pitch 1.44
set group_gap 2.88
set track 0.48

proc bits {name first last} {
  set names {}
  for {set bit $first} {$bit <= $last} {incr bit} {
    lappend names "$name\[$bit\]"
  }
  return $names
}

proc slot_pins {slot} {
  global word_bits
  bits tap_data [expr {$slot * $word_bits}] [expr {($slot + 1) * $word_bits - 1}]
}

set word_bits 46
set taps [llength $tap_slot_order]
set west_slots [lrange $tap_slot_order 0 [expr {$taps / 2 - 1}]]
set east_slots [lrange $tap_slot_order [expr {$taps / 2}] end]
set sum_bits [llength [get_ports {sum_data[*]}]]
set half_sum [expr {($sum_bits + 1) / 2}]

# groups from the clock pin outwards
set west_groups [list [bits sum_data 0 [expr {$half_sum - 1}]]]
foreach slot [lreverse $west_slots] {
  lappend west_groups [slot_pins $slot]
}
lappend west_groups {scan_out[1] scan_in[1] scan_out[0] scan_in[0] scan_en}
set east_groups [list [bits sum_data $half_sum [expr {$sum_bits - 1}]] \
  [concat rst_n tap_valid tap_blur [bits tile_index 0 2] [bits center_data 0 15]]]
foreach slot $east_slots {
  lappend east_groups [slot_pins $slot]
}

set middle [expr {$track * round($die_width / 2 / $track)}]
place_pin -pin_name clk -layer $pin_layer -location [list $middle 0] -force_to_die_boundary

# Every group as listed reads west to east, so a west group is placed from
# its last name.
set placed 1
foreach side {-1 1} groups [list $west_groups $east_groups] {
  set x $middle
  foreach group $groups {
    if {$side < 0} { set group [lreverse $group] }
    foreach name $group {
      set x [expr {$x + $side * $pin_pitch}]
      set port [get_ports $name]
      if {[llength $port] != 1} { error "tile pins: no single port $name" }
      place_pin -pin_name $name -layer $pin_layer -location [list $x 0] -force_to_die_boundary
      incr placed
    }
    set x [expr {$x + $side * $group_gap}]
  }
  puts [format "tile pins: %s side ends at x = %.2f um" [expr {$side < 0 ? "west" : "east"}] $x]
}

set ports [llength [get_ports *]]
puts "tile pins: $placed of $ports ports placed"
if {$placed != $ports} { error "tile pins: $ports ports, $placed placed" }
