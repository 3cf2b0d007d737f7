# Equivalence of a block's netlist with its RTL by eqcheck:
# tclsh tools/equiv.tcl BLOCK NETLIST
# Works in build/equiv/BLOCK, and fails unless eqcheck proves the two equal.

lassign $argv block netlist
set ::env(BLOCK) $block
source flow/lib/platform.tcl
source flow/$block/setup.tcl
foreach name {macro_cells blackboxes} {
  if {![info exists $name]} { set $name {} }
}
set budget_s [expr {[info exists ::env(EQUIV_BUDGET_S)] ? $::env(EQUIV_BUDGET_S) : 900}]

# Functional mode only: the scan enable is held low and the scan outputs,
# which the RTL ties low, are left out on both sides.
set held_ports [list $scan_enable_port]
set removed_ports {scan_out}

# eqcheck refuses a path through a symbolic link and inputs in its own
# folder, so it runs in the real folder with its inputs one level down.
set work [file normalize build/equiv/$block]
file delete -force $work
file mkdir $work/in

# netlist without the scan outputs
set in [open $netlist]
set text [read $in]
close $in
set header_end [string first ";" $text]
set header [string range $text 0 $header_end]
set body [string range $text [expr {$header_end + 1}] end]
foreach port $removed_ports {
  if {![regsub -- "\\m$port,\\s*" $header "" header] && ![regsub -- ",\\s*$port\\M" $header "" header]} {
    error "equiv: port $port not in the header of $netlist"
  }
  if {![regsub -line -- "^\\s*output\\s+(\\\[\[^\]\]+\\\]\\s*)?$port;" $body " wire \\1$port;" body]} {
    error "equiv: no output declaration of $port in $netlist"
  }
}
set out [open $work/in/net.v w]
puts -nonewline $out $header$body
close $out

# libraries, the macros' last
set libraries [list $cell_libs(slow)]
foreach cell $macro_cells {
  lappend libraries $sram_lib_dir/${cell}_$sram_corner(slow).lib
}
set job_libraries {}
foreach library $libraries {
  file copy $library $work/in/
  lappend job_libraries 'in/[file tail $library]'
}

# reference from the RTL
set reference [list gatesyn ref --top $design -o $work/in/ref.v --findings $work/findings.txt]
foreach library $libraries {
  lappend reference --lib $library
}
foreach box $blackboxes {
  lappend reference --blackbox $box
}
foreach port $removed_ports {
  lappend reference --remove-port $port
}
puts "equiv: $block reference from [llength $rtl_files] RTL files"
if {[catch {exec {*}$reference {*}$rtl_files >@ stdout 2>@ stderr} message]} {
  error "equiv: the reference of $block was not written: $message"
}

# Synthesis leaves its stages behind, which guide the search.
set hints {}
if {[file isdirectory build/synth/$block/synth_stages]} {
  file copy build/synth/$block/synth_stages $work/in/stages
  lappend hints 'in/stages'
}

# Every clock port of the constraints is a clock. With two clocks the rule
# against new pulses on clocks and crossings is off, so glitches and
# crossings are left to the constraints and the bench.
set clocks {}
set sdc [open $sdc_func]
foreach line [split [read $sdc] \n] {
  if {[regexp {^\s*create_clock\s.*\[get_ports\s+\{?([^\]\}]+)\}?\]} $line -> ports]} {
    lappend clocks {*}$ports
  }
}
close $sdc
if {![llength $clocks]} {
  error "equiv: no clock port in $sdc_func"
}

set constants [join [lmap port $held_ports {string cat "$port: 0"}] ", "]
set job [open $work/job.yaml w]
puts $job "input_paths:"
puts $job "  - \['in/ref.v', 'in/ref.v.boxes'\]"
puts $job "  - \['in/net.v', 'in/ref.v.boxes'\]"
puts $job "verilog_design1_top: '$design'"
puts $job "verilog_design2_top: '$design'"
puts $job "liberty_files: \[[join $job_libraries {, }]\]"
puts $job "mode: replace"
puts $job "golden_x: free"
puts $job "coarse_cells: true"
puts $job "clock: \[[join [lmap clock $clocks {string cat '$clock'}] {, }]\]"
if {[llength $clocks] > 1} {
  puts $job "control_rule: off"
}
puts $job "constants: {$constants}"
if {[llength $hints]} {
  puts $job "hints: \[[join $hints {, }]\]"
}
puts $job "threads: $thread_count"
puts $job "budget_wall_s: $budget_s"
puts $job "report_json: report.json"
puts $job "log_file: eqcheck.log"
close $job

# Only exit 0 is a proof. 1 is a difference, 2 no answer (a budget ran
# out), 3 to 5 a refused input or a tool fault.
puts "equiv: $block [file tail $netlist] against the RTL, clocks $clocks, $budget_s s budget"
cd $work
set status [catch {exec eqcheck --config job.yaml >@ stdout 2>@ stderr} message options]
set code 0
if {$status} {
  set code [lindex [dict get $options -errorcode] 2]
  if {[lindex [dict get $options -errorcode] 0] ne "CHILDSTATUS"} {
    set code "none ($message)"
  }
}
if {$code ne "0"} {
  set meaning [dict create 1 "not equivalent" 2 "no answer" 3 "netlist refused" 4 "job, library or reference refused" 5 "tool could not run"]
  set reason [expr {[dict exists $meaning $code] ? [dict get $meaning $code] : "unknown exit"}]
  puts "equiv: $block FAILED, eqcheck exit $code ($reason), see $work/eqcheck.log"
  exit 1
}
puts "equiv: $block passed"
