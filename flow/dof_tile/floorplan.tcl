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
# (north row R0, south row MX). The clock pin sits at the middle of it.
place_pin -pin_name clk -layer $pin_layer -location [list [expr {$die_width / 2}] 0] -force_to_die_boundary

set_io_pin_constraint -direction input -region bottom:*
set_io_pin_constraint -direction output -region bottom:*
place_pins -hor_layers Metal3 -ver_layers $pin_layer -corner_avoidance 20 -min_distance 2 -min_distance_in_tracks
