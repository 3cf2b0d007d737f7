# sylhet_dof: the top level, with six hardened tiles and nine line SRAMs

set design sylhet_dof
set thread_count 4

# synthesis
set rtl_files [concat \
  rtl/dof_pkg.sv rtl/dof_clock_gate.sv rtl/dof_sync.sv rtl/dof_reset_sync.sv \
  rtl/dof_mbist_apb.sv rtl/dof_apb.sv rtl/dof_settings_rx.sv rtl/dof_status_tx.sv \
  rtl/dof_mbist_pattern.sv rtl/dof_mbist.sv rtl/dof_mbist_channel.sv \
  rtl/dof_ingest.sv rtl/dof_sram.sv rtl/dof_line_store.sv rtl/dof_window.sv \
  rtl/dof_prepass.sv rtl/dof_center.sv rtl/dof_reduce.sv rtl/dof_divide.sv \
  rtl/dof_output.sv rtl/dof_tile.sv rtl/sylhet_dof.sv]
set blackboxes {dof_tile}
set macro_cells {RM_IHPSG13_1P_256x48_c2_bm_bist}
set block_views {dof_tile}
set sdc_func constraints/sylhet_dof.func.sdc
set sdc_shift constraints/sylhet_dof.shift.sdc
set sdc_capture constraints/sylhet_dof.capture.sdc
set synth_late_derate 1.10

# floorplan
set core_utilization 0.58
set growth 0.20
set core_margin_x 10.08
set core_margin_y 11.34
set pin_hor_layer Metal3
set pin_ver_layer Metal2
set sram_channel 80.0
set sram_outer_channel 80.0
set sram_mouth_keepout 20.16

# The column's east edge (641.12 um) stands just past a boundary of the
# global route's 7.2 um gcells. At 636.80 um it cut the gcell beside it,
# which kept 8 of its upright tracks where the mouths' wires turn (G40).
set sram_west_channel 34.56
set interface_width 415.68
set band_height 440.0
set tile_channel 20.16
set capture_reach 100.0
set read_strip 18.90

# The middle channel's SRAMs send their read data out through its south and
# north corners, where the global route's margin sat in every run (G50,
# G58). Their strips are twice as deep, so that the flops and the wires
# that leave them spread over more level tracks at the mouth.
set read_strip_middle 37.80

# Self-test boxes: the controller's as x from the interface column's west
# edge and y (um), each channel's as width, height and its place along the
# SRAM from the west end (0 to 1).
set controller_box {240 450 390 650}
set channel_box {60.0 15.12 0.15}

# registers that capture cannot clock: the self-test's configuration copy
set selftest_capture_off {u_mbist.config_*}
set macro_halo 2.88
set tile_pin_keepout 4.80

# The top routes signals up to Metal5, above the tiles' Metal4.
set signal_layers Metal2-Metal5
set clock_layers Metal3-Metal5

# Power grid: rails on Metal1, TopMetal1 upright and TopMetal2 level over
# the whole block, and Metal5 over the SRAMs to reach their Metal4 pins.
# TopMetal2 straps are the block's supply pins.
set pdn_pin_layers {TopMetal2}
set pdn_rail_width 0.44
# The TopMetal1 pitch divides the tile step (703.2 um) 16 times, so that the
# straps cross every tile column at the same place, in the lanes that the
# tile's own fill leaves free (strap centres 10.99 um plus whole half
# pitches from each tile's west edge).
set pdn_straps {
  {TopMetal1 2.20 43.95 3.07}
  {TopMetal2 10.00 75.60 32.80}
}
# The stacks from the rails up to each TopMetal1 strap took five cuts a
# rail, 2.2 um of Metal2 to Metal5, and left the upright layers 13 to 15 of
# 20 tracks in each gcell beside a strap, where the SRAM buses turn out of
# the channels. With one cut a rail the global route kept 27 tracks of
# overflow at 5% less capacity, where it kept 114 (G31 and G33).
set pdn_rail_via_options {-max_columns 1}
set pdn_sram_straps {Metal5 2.00 20.00 5.00}
set pdn_extra_script flow/sylhet_dof/pdn.tcl

# scan: chains 0 to 11 are the tiles' own
set scan_enable_port scan_en
set scan_chains {}
for {set chain 12} {$chain <= 18} {incr chain} {
  lappend scan_chains [list scan_in\[$chain\] scan_out\[$chain\] clk]
}
lappend scan_chains {scan_in[19] scan_out[19] pclk}
set scan_chain_limit 1000
set scan_chain_last_avoid {*stage1*}

# Tiles' input budgets (ns), which the flow's repair holds with a margin of
# 0.5 ns of room and 0.2 ns for the tree's balance between the tiles'
# registers and the top's. Without them, center_data took 4.8 ns of 4.5 at
# the east tiles in flat timing of R15, and sum_data 5.26 of 5.5 at u_tile2
# in that of R17. The core reset has a tree of its own.
set tile_budgets {
  u_tile*/center_data* 4.5
  u_tile*/tap_data* 4.0
  u_tile*/tap_valid 4.0
  u_tile*/tile_index* 4.0
  u_tile*/tap_blur 4.8
  u_tile*/sum_data* 4.8
}
set tile_budget_margin 0.7

# placement
set place_density 0.45
set max_fanout 8

# Core reset tree: the root is the scan_mode mux behind the synchronizer's
# last flop. Each buffer is listed with the load in pF at which its output
# slew reaches about 0.3 ns at the slow corner, and a longer wire than
# reset_max_wire (um) gets repeaters. On a tile's branch a buffer takes
# only reset_branch_share of its listed load, for a sharper edge at the pin.
set reset_sync_flop {u_core_reset.stage2*}
set reset_root_cell sg13g2_mux2_*
set reset_buffers {sg13g2_buf_2 0.09 sg13g2_buf_4 0.18 sg13g2_buf_8 0.36 sg13g2_buf_16 0.72}
set reset_cluster_size 8
set reset_max_wire 500
set reset_branch_share 0.5

# Spares: 20 groups of 16 cells, 1.5% of the top's 20,800 logic cells. Each
# unit names the registers that a late fix would change, and its groups
# stand at k-means centers of them. Every such group must stay within
# spare_reach (um, Manhattan) of the centroid of the anchors nearest it, the
# length that a single-drive spare can drive and still meet the clock
# (Spare cells in the floorplan document). The prepass keeps no names, so
# its anchor is the cone of a tile's tap_blur. Seven groups spread over all
# cells serve the line store, window, reduction and divider.
set spare_reach 250.0
set spare_units {
  {output 4 {u_output.m_axis_tdata* u_output.m_axis_tvalid* u_output.m_axis_tlast*}}
  {pass_count 1 {u_output.pass_count*}}
  {ingest 2 {u_ingest.data_e0* u_ingest.user_e0* u_ingest.valid_e0* u_ingest.last_e0* u_ingest.s_axis_tready*}}
  {prepass 2 {cone:u_tile0/tap_blur}}
  {apb 2 {u_apb.*}}
  {settings_status 2 {u_settings_rx.* u_status_tx.*}}
}
set spare_spread 7

# Only the groups of the capture and of the settings and status registers,
# which the placer puts by the capture at the west end of the middle
# channel, may stand in the SRAM column. In release 1.1 eight groups stood
# in the channels, and the overflow of its global route at 5% less capacity
# doubled at their mouths.
set spare_column_units {ingest settings_status}

# supply drop: each tile at the power of its own placed netlist at the
# typical corner, with the default switching activity
set tile_power_mw 102
