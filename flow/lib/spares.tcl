# Spare cells for metal-only fixes, sourced by the place stage after the scan
# stitch, so that no spare joins a chain.
#
# Each group is one copy of spare_mix. Its inputs are tied low through tie
# cells of at most eight loads, its outputs are left open, and every spare,
# tie and tie net is dont_touch, so that repair neither sizes nor removes
# them. A unit's groups stand at the centers of k-means clusters of the
# unit's cells, and the spread groups at those of all cells.

set spare_block [ord::get_db_block]
set spare_db [ord::get_db]

# Cells of a unit: instance name patterns, or the fan-in cone of a pin back
# to the registers (cone:INSTANCE/PIN), for logic that keeps no names
proc spare_unit_cells {patterns} {
  global spare_block
  set cells {}
  foreach pattern $patterns {
    if {[regexp {^cone:(.+)/([^/]+)$} $pattern -> inst_pattern pin]} {
      foreach inst [$spare_block getInsts] {
        if {[string match $inst_pattern [$inst getName]]} {
          set cells [concat $cells [spare_cone [$inst findITerm $pin]]]
        }
      }
      continue
    }
    foreach inst [$spare_block getInsts] {
      set name [$inst getName]
      if {[string match $pattern $name] && ![string match spare_* $name] && ![[$inst getMaster] isBlock]} {
        lappend cells $inst
      }
    }
  }
  return [lsort -unique $cells]
}

proc spare_is_register {inst} {
  regexp {_df|_sdf|_dll|_lgcp|_slgcp} [[$inst getMaster] getName]
}

proc spare_cone {iterm} {
  set cone {}
  set todo [list $iterm]
  array set seen {}
  while {[llength $todo]} {
    set todo [lassign $todo sink]
    set net [$sink getNet]
    if {$net eq "NULL" || [info exists seen([$net getName])]} continue
    set seen([$net getName]) 1
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} continue
      set inst [$driver getInst]
      if {[spare_is_register $inst] || [[$inst getMaster] isBlock]} continue
      lappend cone $inst
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} { lappend todo $input }
      }
    }
  }
  return $cone
}

proc spare_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

# k-means in database units, from centers spread along x. Returns the
# centers and, for each, its greatest distance to the points nearest it.
proc spare_clusters {points count} {
  set sorted [lsort -real -index 0 $points]
  set centers {}
  for {set i 0} {$i < $count} {incr i} {
    lappend centers [lindex $sorted [expr {int(($i + 0.5) * [llength $sorted] / $count)}]]
  }
  for {set round 0} {$round < 30} {incr round} {
    array unset sum
    foreach point $points {
      lassign $point x y
      set best 0
      set best_distance Inf
      set i 0
      foreach center $centers {
        lassign $center cx cy
        set distance [expr {hypot($x - $cx, $y - $cy)}]
        if {$distance < $best_distance} { set best $i; set best_distance $distance }
        incr i
      }
      lappend sum($best) $point
    }
    set moved {}
    for {set i 0} {$i < $count} {incr i} {
      if {![info exists sum($i)]} { lappend moved [lindex $centers $i]; continue }
      set sx 0.0
      set sy 0.0
      foreach point $sum($i) { lassign $point x y; set sx [expr {$sx + $x}]; set sy [expr {$sy + $y}] }
      set n [llength $sum($i)]
      lappend moved [list [expr {$sx / $n}] [expr {$sy / $n}]]
    }
    if {$moved eq $centers} break
    set centers $moved
  }
  set result {}
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $centers $i] cx cy
    set far 0.0
    set n 0
    if {[info exists sum($i)]} {
      set n [llength $sum($i)]
      foreach point $sum($i) {
        lassign $point x y
        set far [expr {max($far, hypot($x - $cx, $y - $cy))}]
      }
    }
    lappend result [list $cx $cy $far $n]
  }
  return $result
}

proc spare_group {group x y} {
  global spare_block spare_db spare_mix spare_tie spare_tie_loads
  set inputs {}
  set cells {}
  foreach {master count} $spare_mix {
    set short [string map {sg13g2_ {}} $master]
    for {set i 0} {$i < $count} {incr i} {
      set inst [odb::dbInst_create $spare_block [$spare_db findMaster $master] spare_${group}_${short}_$i]
      lappend cells $inst
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { lappend inputs $iterm }
      }
    }
  }
  set tie_master [$spare_db findMaster $spare_tie]
  set tie_pin [lindex [lmap mterm [$tie_master getMTerms] {
    if {[$mterm getIoType] eq "OUTPUT"} { $mterm getName } else continue }] 0]
  for {set i 0} {$i * $spare_tie_loads < [llength $inputs]} {incr i} {
    set tie [odb::dbInst_create $spare_block $tie_master spare_${group}_tie_$i]
    set net [odb::dbNet_create $spare_block spare_${group}_low_$i]
    [$tie findITerm $tie_pin] connect $net
    foreach input [lrange $inputs [expr {$i * $spare_tie_loads}] [expr {($i + 1) * $spare_tie_loads - 1}]] {
      $input connect $net
    }
    $net setDoNotTouch 1
    lappend cells $tie
  }
  foreach inst $cells {
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
    $inst setDoNotTouch 1
  }
  return [llength $cells]
}

# groups by unit, then spread over every cell
set spare_report [open $report_dir/3_place.spares.rpt w]
puts $spare_report [format "%-14s %-24s %10s %10s %8s %12s" group unit x_um y_um cells farthest_um]
set spare_units_all $spare_units
lappend spare_units_all [list spread $spare_spread {*}]
set spare_count 0
set spare_groups 0
set dbu [$spare_block getDbUnitsPerMicron]

# The SRAM column and the strip east of it stay clear of spares, but for the
# units named in spare_column_units: a group in a channel takes rows from
# the logic at the SRAM pins and sends their wires out through the mouth.
set spare_column_x1 ""
if {[info exists spare_column_units]} {
  foreach inst [$spare_block getInsts] {
    if {[[$inst getMaster] getName] ni $macro_cells} continue
    set edge [expr {[[$inst getBBox] xMax] + round($sram_mouth_keepout * $dbu)}]
    if {$spare_column_x1 eq "" || $edge > $spare_column_x1} { set spare_column_x1 $edge }
  }
  if {$spare_column_x1 eq ""} { error "spares: no SRAM for the column's edge" }
}

foreach unit $spare_units_all {
  lassign $unit name count patterns
  set clear [expr {$spare_column_x1 ne "" && $name ni $spare_column_units}]
  set points {}
  foreach inst [spare_unit_cells $patterns] {
    set point [spare_center $inst]
    if {$clear && $name eq "spread" && [lindex $point 0] < $spare_column_x1} continue
    lappend points $point
  }
  if {[llength $points] < $count} {
    error "spares: unit $name has [llength $points] cells for $count groups"
  }
  set i 0
  foreach cluster [spare_clusters $points $count] {
    lassign $cluster cx cy far n
    if {$clear && $cx < $spare_column_x1 + 20 * $dbu} {
      set cx [expr {$spare_column_x1 + 20 * $dbu}]
    }
    incr spare_count [spare_group $name$i $cx $cy]
    puts $spare_report [format "%-14s %-24s %10.2f %10.2f %8d %12.1f" $name$i $name \
      [expr {$cx / $dbu}] [expr {$cy / $dbu}] $n [expr {$far / $dbu}]]
    incr spare_groups
    incr i
  }
}
close $spare_report
global_connect
puts "spares: $spare_groups groups, $spare_count cells with their ties"
