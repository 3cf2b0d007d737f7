# Synthesis of one level with gatesyn: gatesyn tools/synth.tcl BLOCK
# writes build/synth/BLOCK.v and its reports into build/synth/BLOCK/

set block [lindex $argv 0]
set out_dir build/synth/$block
source flow/lib/platform.tcl
source flow/$block/setup.tcl
file mkdir $out_dir

set_thread_count $thread_count

# libraries, the macros' last
read_liberty -dont_use $dont_use_cells $cell_libs(slow)
foreach cell $macro_cells {
  read_liberty $sram_lib_dir/${cell}_$sram_corner(slow).lib
}
read_lef -tech $tech_lef
read_lef $cell_lef
foreach cell $macro_cells {
  read_lef $sram_dir/lef/$cell.lef
}

# sources
set options {}
foreach box $blackboxes {
  lappend options -blackbox $box
}
read_rtl -top $design {*}$options $rtl_files

# Registers keep their names, values and polarity, so that the sign-off rtl
# check and the equivalence checker can pair them with the RTL.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_tie_cells -high $tie_high -low $tie_low

read_sdc -read_dir /opt/signoff $sdc_func

# Synthesis sees plain flops, and layout loses time to wires and repair. The
# scan twins alone cost each path about 0.18 ns at the slow corner, so we aim
# at a later derate than sign-off's.
set_timing_derate -late $synth_late_derate -cell_delay

# The instantiated clock gates stay, also those whose enable is constant.
set gates [get_cells -hierarchical -quiet -filter "ref_name == sg13g2_slgcp_1"]
if {[llength $gates]} {
  set_dont_touch $gates
}

synthesize -effort high -stages $out_dir/synth_stages

write_netlist build/synth/$block.v
report_results > $out_dir/synth_results.rpt
report_cell_usage > $out_dir/synth_cells.rpt
report_design_area > $out_dir/synth_area.rpt
report_checks -path_count 5 -digits 3 > $out_dir/synth_paths.rpt
