# sylhet_dof floorplan: SRAM column, interface column, and the window band between two tile rows

proc instances_of {master_name} {
  set named {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend named [list [$inst getName] $inst]
    }
  }
  set ordered {}
  foreach pair [lsort -dictionary -index 0 $named] {
    lappend ordered [lindex $pair 1]
  }
  return $ordered
}

proc master_size {master_name} {
  set master [[ord::get_db] findMaster $master_name]
  return [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
}

proc master_area {master} {
  return [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-6) * $step}]
}

proc snap_down {value step} {
  return [expr {floor($value / $step + 1e-6) * $step}]
}

proc place_fixed {inst x y orient} {
  $inst setOrient $orient
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus FIRM
}

proc port_names {patterns} {
  set names {}
  foreach port [get_ports $patterns] {
    lappend names [get_full_name $port]
  }
  return $names
}

proc cell_names {cells} {
  set names {}
  foreach cell $cells {
    if {[[ord::get_db_block] findInst [get_full_name $cell]] ne "NULL"} {
      lappend names [get_full_name $cell]
    }
  }
  return [lsort -unique $names]
}

# Region members are kept by name. The scan swap after this script makes
# every flop anew under its old name, which drops it from its region, so the
# grid script attaches the members again once the swap is done.
set region_members [dict create]

proc add_region {name box members} {
  global region_members
  set region [odb::dbRegion_create [ord::get_db_block] $name]
  lassign [lmap value $box {ord::microns_to_dbu $value}] x0 y0 x1 y1
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  dict set region_members $name $members
  attach_region_members
}

proc attach_region_members {} {
  global region_members
  set top [ord::get_db_block]
  dict for {name members} $region_members {
    set region [$top findRegion $name]
    foreach member $members {
      set inst [$top findInst $member]
      if {$inst ne "NULL" && [$inst getRegion] eq "NULL"} {
        $region addInst $inst
      }
    }
  }
}

# macros and sizes
set sram_master [lindex $macro_cells 0]
set tile_master [lindex $block_views 0]
set srams [instances_of $sram_master]
set tiles [instances_of $tile_master]
lassign [master_size $sram_master] sram_width sram_height
lassign [master_size $tile_master] tile_width tile_height
if {[llength $srams] != 9 || [llength $tiles] != 6} {
  error "floorplan: expected 9 SRAMs and 6 tiles, found [llength $srams] and [llength $tiles]"
}

foreach lib [[ord::get_db] getLibs] {
  if {[set found [$lib findSite $site]] ne "NULL"} {
    set site_master $found
  }
}
set site_width [ord::dbu_to_microns [$site_master getWidth]]
set row_height [ord::dbu_to_microns [$site_master getHeight]]

# Outline. Across: a routing channel west of the SRAMs, the SRAM column,
# the interface column, three tiles and two channels. Up: two tile rows and
# the band, unless the SRAM stack with its narrowest channels is taller.
set core_x0 $core_margin_x
set sram_x0 [snap_up [expr {$core_x0 + $sram_west_channel}] $site_width]
set core_y0 $core_margin_y
set tile_x0 [snap_up [expr {$sram_x0 + $sram_width + $interface_width}] $site_width]
set tile_step [snap_up [expr {$tile_width + $tile_channel}] $site_width]
set tile_x1 [expr {$tile_x0 + 2 * $tile_step + $tile_width}]
set core_x1 [snap_up $tile_x1 $site_width]
set stack_height [expr {9 * $sram_height + 5 * $sram_channel}]
set core_height [expr {max(2 * $tile_height + $band_height, $stack_height)}]
set core_y1 [expr {$core_y0 + [snap_up $core_height $row_height]}]
set die_width [expr {$core_x1 + $core_margin_x}]
set die_height [expr {$core_y1 + $core_margin_y}]

initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1] -site $site
source flow/lib/tracks.tcl

# Tile rows. The north row stays upright and the south row is mirrored, so
# that both pin edges face the band.
set band_y0 [expr {$core_y0 + $tile_height}]
set band_y1 [expr {$core_y1 - $tile_height}]
for {set column 0} {$column < 3} {incr column} {
  set x [expr {$tile_x0 + $column * $tile_step}]
  place_fixed [lindex $tiles $column] $x $band_y1 R0
  place_fixed [lindex $tiles [expr {$column + 3}]] $x $core_y0 MX
}

# SRAM column: four facing pairs and one single SRAM, bottom up. The middle
# channel also takes the pixel input, and the single SRAM faces the top
# channel. The outer channels are sram_outer_channel wide and the middle one
# takes the rest of the height, because the rotation mux stands in its mouth
# and takes the read data of every SRAM.
set channel_height [expr {$core_y1 - $core_y0 - 9 * $sram_height}]
set middle_channel [snap_down [expr {$channel_height - 4 * $sram_outer_channel}] 0.01]
if {$sram_outer_channel < $sram_channel || $middle_channel < $sram_channel} {
  error "floorplan: SRAM channels of $sram_outer_channel and $middle_channel um, less than $sram_channel"
}
set channels [list $sram_outer_channel $sram_outer_channel $middle_channel \
  $sram_outer_channel $sram_outer_channel]
set stack {MX gap R0 MX gap R0 MX gap R0 MX gap R0 gap R0}
set y $core_y0
set index 0
set channel_spans {}
set west_channel_spans {}
foreach slot $stack {
  if {$slot eq "gap"} {
    set channel [lindex $channels [llength $channel_spans]]
    lappend channel_spans [list $y [expr {$y + $channel}]]
    set y [expr {$y + $channel}]
    continue
  }
  set sram [lindex $srams $index]
  place_fixed $sram $sram_x0 $y $slot
  lappend west_channel_spans [list $y [expr {$y + $sram_height}]]
  set y [expr {$y + $sram_height}]
  incr index
}

# The capture box keeps the span that five equal channels gave the middle
# one (131.68 um), which holds the s_axis pins.
set input_span [snap_down [expr {$channel_height / 5.0}] 0.01]
set input_y0 [expr {$core_y0 + 5 * $sram_height + 2 * $input_span}]
set input_y1 [expr {$input_y0 + $input_span}]

# rows under the macros and their halos
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# Area check: the top's own cells with every flop as its scan twin, plus
# growth for the clock tree and repair, at the planned utilization, against
# the rows left beside the macros.
array set twin_of $scan_twins
set cell_area 0.0
set scan_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set cell_area [expr {$cell_area + [master_area $master]}]
  if {[info exists twin_of([$master getName])]} {
    set twin [[ord::get_db] findMaster $twin_of([$master getName])]
    set scan_area [expr {$scan_area + [master_area $twin] - [master_area $master]}]
  }
}
set row_area 0.0
foreach row [[ord::get_db_block] getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [ord::dbu_to_microns [$box dx]] * [ord::dbu_to_microns [$box dy]]}]
}
set rows_needed [expr {($cell_area + $scan_area) * (1 + $growth) / $core_utilization}]

# The channels between tiles lead nowhere, so global placement keeps out of
# them. The blockages are soft, to leave room for buffers on the clock and
# scan wires that run through them to the south edge.
foreach {y0 y1} [list $core_y0 $band_y0 $band_y1 $core_y1] {
  for {set column 0} {$column < 2} {incr column} {
    set x0 [expr {$tile_x0 + $column * $tile_step + $tile_width}]
    create_blockage -soft -region [list $x0 $y0 [expr {$tile_x0 + ($column + 1) * $tile_step}] $y1]
  }
  if {$core_x1 - $tile_x1 > 0.01} {
    create_blockage -region [list $tile_x1 $y0 $core_x1 $y1]
  }
}

# The wires that run north and south around the west end of the SRAM
# column keep the strip beside each SRAM to themselves.
foreach span $west_channel_spans {
  lassign $span y0 y1
  create_blockage -region [list $core_x0 $y0 $sram_x0 $y1]
}

# Wires that leave the SRAM channels turn north or south right at their
# mouths, so a strip along the column's east edge is kept free of cells.
set sram_x1 [expr {$sram_x0 + $sram_width}]
create_blockage -region [list $sram_x1 $core_y0 [expr {$sram_x1 + $sram_mouth_keepout}] $core_y1]

# one row clear along the tiles' pin edges
create_blockage -region [list $tile_x0 $band_y0 $tile_x1 [expr {$band_y0 + $tile_pin_keepout}]]
create_blockage -region [list $tile_x0 [expr {$band_y1 - $tile_pin_keepout}] $tile_x1 $band_y1]

# Pins stand at release 1.3's places, because the chip's integration holds
# them there. The pin placer moves them whenever the netlist or the macros
# change, so every signal pin is placed from a list written from that layout
# by scripts/pin_places.py.
source flow/sylhet_dof/pin_places.tcl

# every port placed
set listed {}
set channel [open flow/sylhet_dof/pin_places.tcl]
foreach {match name} [regexp -all -inline -- {-pin_name \{([^\}]+)\}} [read $channel]] {
  lappend listed $name
}
close $channel
set unplaced {}
foreach name [port_names *] {
  if {$name ni $listed} {
    lappend unplaced $name
  }
}
if {$unplaced ne ""} {
  error "floorplan: no place for pins $unplaced"
}

# Regions. The input capture and ready flops sit beside the s_axis pins,
# because the 4.8 ns input delay leaves them little over 2 ns of wire. The
# active settings and the received copy join them: the radius at E1 is
# computed from both, and left alone the settings drift south towards the
# APB crossing and pull that logic away from the pins.
set capture [cell_names [concat \
  [get_fanout -from [get_ports {s_axis_t*}] -flat -only_cells -endpoints_only] \
  [get_fanin -to [get_ports s_axis_tready] -flat -only_cells -startpoints_only]]]
set settings [cell_names [get_cells {u_ingest.active_settings* u_settings_rx.*}]]
add_region input_capture [list $core_x0 [expr {$input_y0 + $macro_halo}] \
  [expr {$core_x0 + $capture_reach}] [expr {$input_y1 - $macro_halo}]] \
  [concat $capture $settings]

# Read-data flops sit in a strip along the pin edge of their SRAM, since
# the read itself takes 5.6 ns of the 6.734 ns period. Placement keeps every
# other cell out of a region, so the strips are no deeper than the flops
# need and the rest of each channel stays open.
set read_flops 0
foreach sram $srams {
  set flops [cell_names [get_fanout -from [get_pins [$sram getName]/A_DOUT*] \
    -flat -only_cells -endpoints_only]]
  incr read_flops [llength $flops]
  set box [$sram getBBox]
  set x0 [ord::dbu_to_microns [$box xMin]]
  set x1 [ord::dbu_to_microns [$box xMax]]
  set depth $read_strip
  if {[info exists read_strip_middle] && [$sram getName] in {u_line_store.u_sram4.u_macro u_line_store.u_sram5.u_macro}} {
    set depth $read_strip_middle
  }
  if {[$sram getOrient] eq "MX"} {
    set y0 [expr {[ord::dbu_to_microns [$box yMax]] + $macro_halo}]
    set y1 [expr {$y0 + $depth}]
  } else {
    set y1 [expr {[ord::dbu_to_microns [$box yMin]] - $macro_halo}]
    set y0 [expr {$y1 - $depth}]
  }
  if {$y0 < $input_y1 && $y1 > $input_y0} {
    set x0 [expr {$x0 + $capture_reach}]
  }
  add_region read_[$sram getName] [list $x0 $y0 $x1 $y1] $flops

  # The SRAM's self-test channel stands in a box beside the strip, on the
  # channel's side, so that its compare of the 48 read-data flops stays in
  # this pin channel and only its few control wires and one report wire
  # leave it. The box sits towards the channel's west end, away from the
  # mouth, where the SRAM buses and the rotation mux already take the room.
  regexp {u_sram(\d+)} [$sram getName] -> index
  set members [cell_names [get_cells u_line_store.u_channel${index}.*]]
  if {![llength $members]} {
    error "floorplan: no cells of u_line_store.u_channel$index"
  }
  lassign $channel_box width height along
  set x_min [ord::dbu_to_microns [$box xMin]]
  set x_max [ord::dbu_to_microns [$box xMax]]
  set middle [expr {$x_min + $along * ($x_max - $x_min)}]
  if {[$sram getOrient] eq "MX"} {
    set box_y0 $y1
    set box_y1 [expr {$y1 + $height}]
  } else {
    set box_y0 [expr {$y0 - $height}]
    set box_y1 $y0
  }
  add_region channel_$index [list [expr {$middle - $width / 2.0}] $box_y0 \
    [expr {$middle + $width / 2.0}] $box_y1] $members
}

# The self-test controller stands in the east half of the interface column,
# between the mouths of channels 1 and 2. Its wires to the nine channels and
# to the ingest's SRAM registers then run upright east of the column's edge,
# where the gcells beside the middle channel's south corner have no room
# left at 5% less capacity.
set interface_x0 [expr {$sram_x0 + $sram_width}]
lassign $controller_box dx0 y0 dx1 y1
add_region mbist_controller [list [expr {$interface_x0 + $dx0}] $y0 [expr {$interface_x0 + $dx1}] $y1] \
  [cell_names [get_cells u_mbist.*]]

# The APB reset synchronizer stays at the south end of the interface column,
# by the APB logic that it resets. The core's sits in the middle of the band,
# at the centre of its fan-out, because its release must reach the output
# register at the east edge and every tile within one clock.
set opening_width 40.0
set reset_x [expr {($interface_x0 + $tile_x0 - $opening_width) / 2.0}]
add_region apb_reset_sync [list [expr {$reset_x - 20.0}] $core_y0 [expr {$reset_x + 20.0}] \
  [expr {$core_y0 + 30.0}]] [cell_names [get_cells {u_apb_reset.*}]]
set reset_x [expr {($core_x0 + $core_x1) / 2.0}]
set reset_y [expr {($band_y0 + $band_y1) / 2.0}]
add_region core_reset_sync [list [expr {$reset_x - 20.0}] [expr {$reset_y - 15.0}] \
  [expr {$reset_x + 20.0}] [expr {$reset_y + 15.0}]] [cell_names [get_cells {u_core_reset.*}]]

puts [format "floorplan: die %.2f x %.2f um, core %.2f x %.2f um" \
  $die_width $die_height [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}]]
puts [format "floorplan: band %.2f to %.2f um, SRAM channels %s um, tiles from x = %.2f um" \
  $band_y0 $band_y1 [join [lmap span $channel_spans {format %.2f [expr {[lindex $span 1] - [lindex $span 0]}]}] ", "] $tile_x0]
puts [format "floorplan: middle channel %.2f to %.2f um, capture box %.2f to %.2f um" \
  {*}[lindex $channel_spans 2] $input_y0 $input_y1]
puts [format "floorplan: (%.0f + %.0f scan) x %.2f / %.2f = %.0f um2 of rows needed, %.0f um2 in the core" \
  $cell_area $scan_area [expr {1 + $growth}] $core_utilization $rows_needed $row_area]
puts [format "floorplan: %d capture and %d read-data flops in regions" [llength $capture] $read_flops]
