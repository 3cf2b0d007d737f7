# Timing of a level's final layout with its metal fill extracted, one step a session

set level $::env(FILL_LEVEL)
set reading $::env(FILL_READING)
set step $::env(FILL_STEP)
set out_dir $::env(FILL_OUT)
set layout_dir [expr {[info exists ::env(FILL_LAYOUT_DIR)] ? $::env(FILL_LAYOUT_DIR) : "build"}]
file mkdir $out_dir

if {$level ni {dof_tile sylhet_dof} || $reading ni {filled unfilled} || $step ni {extract time}} {
  error "fill timing: FILL_LEVEL must be dof_tile or sylhet_dof, FILL_READING filled or unfilled and FILL_STEP extract or time"
}

source flow/lib/platform.tcl
source flow/$level/setup.tcl
foreach name {macro_cells block_views} {
  if {![info exists $name]} { set $name {} }
}

proc need {files} {
  set missing {}
  foreach file $files {
    if {![file isfile $file] || ![file size $file]} { lappend missing $file }
  }
  if {[llength $missing]} { error "fill timing: missing [join $missing {, }]" }
}

# inputs of the step
set def [expr {[info exists ::env(FILL_DEF)] ? $::env(FILL_DEF) : "$layout_dir/$level/final.def"}]
set lefs [list $tech_lef $cell_lef]
foreach cell $macro_cells {
  lappend lefs $sram_dir/lef/$cell.lef
}
foreach view $block_views {
  lappend lefs $layout_dir/$view/$view.lef
}
if {$step eq "extract"} {
  need [concat $lefs [list $def $rcx_rules]]
} else {
  set mode $::env(MODE)
  set corner $::env(CORNER)
  if {$mode ni {func shift capture} || $corner ni {slow fast}} {
    error "fill timing: MODE must be func, shift or capture and CORNER slow or fast"
  }
  set sdc [expr {[info exists ::env(FILL_SDC)] ? $::env(FILL_SDC) : "constraints/$level.$mode.sdc"}]
  set spef [expr {[info exists ::env(FILL_SPEF)] ? $::env(FILL_SPEF) : "$out_dir/$corner.spef"}]
  set libs [list $cell_libs($corner)]
  foreach cell $macro_cells {
    lappend libs $sram_lib_dir/${cell}_$sram_corner($corner).lib
  }
  foreach view $block_views {
    lappend libs $layout_dir/$view/${view}_$corner.lib
  }
  need [concat $lefs $libs [list $def $spef]]
  if {![file isfile $sdc]} { error "fill timing: mode $mode has no constraints, $sdc is missing" }
}

foreach lef $lefs {
  read_lef $lef
}
read_def $def
set block [ord::get_db_block]
if {[$block getName] ne $design} { error "fill timing: $def holds [$block getName], not $design" }

if {$step eq "extract"} {
  # Cut resistance comes from the technology LEF, as in the sign-off.
  set cuts {}
  foreach layer [[[ord::get_db] getTech] getLayers] {
    if {[$layer getType] ne "CUT" || [string match LOCKED* [$layer getName]]} continue
    if {[$layer getResistance] <= 0} { error "fill timing: cut layer [$layer getName] has no resistance in $tech_lef" }
    lappend cuts "[$layer getName] [$layer getResistance]"
  }
  puts "fill timing: ohms a cut: [join $cuts {, }]"

  set fills [$block getFills]
  set by_layer {}
  foreach fill $fills {
    dict incr by_layer [[$fill getTechLayer] getName]
  }
  puts "fill timing: $def holds [llength $fills] fill shapes ([join [lmap {name count} $by_layer { string cat "$name $count" }] {, }])"
  if {![llength $fills]} {
    error "fill timing: $def holds no fill shapes, so its layout with fill can't be timed"
  }

  # The sign-off's extractor, which runs this step, passes over fill
  # shapes, so the fill becomes the stripes of a grounded net of its own.
  # Floating fill couples less than grounded metal, so the result bounds it
  # from above.
  if {$reading eq "filled"} {
    set ground [odb::dbNet_create $block fill_ground]
    if {$ground eq "NULL"} { error "fill timing: $def already holds a net fill_ground" }
    $ground setSpecial
    $ground setSigType GROUND
    set stripes [odb::dbSWire_create $ground ROUTED]
    foreach fill $fills {
      set box [$fill getRect]
      odb::dbSBox_create $stripes [$fill getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
    }
    puts "fill timing: [llength $fills] fill shapes taken as grounded metal"
  }
  foreach fill $fills {
    odb::dbFill_destroy $fill
  }

  set start [clock milliseconds]
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rcx_rules
  write_spef $out_dir/extracted.spef
  puts "fill timing: extraction took [expr {([clock milliseconds] - $start) / 1000.0}] s"

  # One extraction serves every corner, with all capacitance scaled by 1.12
  # at slow and 0.88 at fast and resistance as extracted, as in the
  # sign-off. The scale goes into the SPEF's capacitance unit. The hand-off
  # takes these files, the typical one too.
  set channel [open $out_dir/extracted.spef]
  set text [read $channel]
  close $channel
  set unit {^\*C_UNIT 1 PF$}
  if {![regexp -line $unit $text]} { error "fill timing: no capacitance unit of 1 PF in $out_dir/extracted.spef" }
  foreach {corner scale} {slow 1.12 typ 1 fast 0.88} {
    set channel [open $out_dir/$corner.spef w]
    puts -nonewline $channel [regsub -line $unit $text "*C_UNIT $scale PF"]
    close $channel
  }
  puts "fill timing: $level $reading extracted"
  exit 0
}

# timing of one mode at one corner
foreach lib $libs {
  read_liberty $lib
}

# Parasitics go in ahead of the constraints, whose port budgets count from
# clock arrivals on the extracted trees.
read_spef $spef

# Spare cells' open outputs have no net, and drivers of nets without loads
# no wires, so neither counts.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  error "fill timing: no annotation counts from report_parasitic_annotation"
}
set unannotated {}
set section ""
foreach line [split $annotation \n] {
  if {[regexp {^Found \d+ (unannotated|partially)} $line -> section]} continue
  set name [string trim $line]
  if {$section ne "unannotated" || $name eq ""} continue
  if {[llength [get_ports -quiet $name]]} {
    set net [get_nets -quiet $name]
  } else {
    set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
  }
  if {$net in {{} NULL}} continue
  if {![llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
      && ![llength [get_ports -quiet -of_objects $net -filter "direction == output"]]} continue
  lappend unannotated $name
}
if {[llength $unannotated] || $partial} {
  error "fill timing: $spef leaves [llength $unannotated] loaded drivers without parasitics\
    ([join [lrange $unannotated 0 4] {, }]) and $partial partly without"
}

# Port budgets count from the mean clock arrival on the built tree.
set ::clock_tree_built 1
if {[catch { read_sdc $sdc } message]} {
  error "fill timing: constraints $sdc of mode $mode failed: $message"
}
foreach clock [all_clocks] {
  if {![get_property $clock is_virtual]} { set_propagated_clock $clock }
}
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

set setup [worst_slack -max]
set hold [worst_slack -min]
foreach value [list $setup $hold] {
  if {![string is double -strict $value] || abs($value) > 1e6} {
    error "fill timing: $level $mode $corner has no timed path (worst slack $value)"
  }
}

set report [open $out_dir/${mode}_$corner.rpt w]
foreach delay {max min} {
  with_output_to_variable text { report_checks -path_delay $delay -group_path_count 3 -fields {slew cap fanout} -digits 4 }
  puts $report $text
}
close $report

# every setup endpoint of slow func, for the loss by endpoint
if {$mode eq "func" && $corner eq "slow"} {
  foreach path [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
    set end [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    if {![info exists worst($end)] || $slack < $worst($end)} { set worst($end) $slack }
  }
  set channel [open $out_dir/endpoints.tsv w]
  puts $channel "endpoint\tslack"
  foreach end [lsort [array names worst]] {
    puts $channel [format "%s\t%.4f" $end $worst($end)]
  }
  close $channel
}

# The figures are written last, so that a session that stops leaves none.
set result [open $out_dir/${mode}_$corner.txt w]
puts $result [format "setup %.6f" $setup]
puts $result [format "hold %.6f" $hold]
close $result
puts [format "fill timing: %s %s %s %s setup %.4f hold %.4f" $level $reading $mode $corner $setup $hold]
