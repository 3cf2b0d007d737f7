# Static drop of the top's grid at a stage (STAGE, default 3_place) and corner (CORNER)

source flow/lib/common.tcl
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "3_place"}]
load_stage $stage
estimate_parasitics -placement

# The tiles' timing views carry no power, so each tile draws the figure of
# its own placed netlist.
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] in $block_views} {
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$tile_power_mw / 1000.0}]
  }
}

array set supply {slow 1.08 typ 1.20 fast 1.32}
set_pdnsim_net_voltage -net VDD -voltage $supply($corner)
set_pdnsim_net_voltage -net VSS -voltage 0.0

report_power > $report_dir/$stage.power_$corner.rpt
foreach net {VDD VSS} {
  analyze_power_grid -net $net -voltage_file $report_dir/$stage.ir_${net}_$corner.csv
}
