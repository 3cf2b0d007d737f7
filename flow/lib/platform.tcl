# IHP SG13G2 cells, libraries and layers, shared by synthesis and layout

set kit_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set cell_dir $kit_dir/sg13g2_stdcell
set sram_dir $kit_dir/sg13g2_sram

# physical views
set tech_lef $cell_dir/lef/sg13g2_tech.lef
set cell_lef $cell_dir/lef/sg13g2_stdcell.lef
set site CoreSite

# Timing views by corner. The sign-off times the cells and SRAMs with the
# layout flow platform's Liberty (cells of revision 0.1.3), not the kit's
# newer copy, whose cells read about 2% slower at slow, so the flow reads
# the same files.
set timing_lib_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set sram_lib_dir $timing_lib_dir
set cell_libs(slow) $timing_lib_dir/sg13g2_stdcell_slow_1p08V_125C.lib
set cell_libs(typ) $timing_lib_dir/sg13g2_stdcell_typ_1p20V_25C.lib
set cell_libs(fast) $timing_lib_dir/sg13g2_stdcell_fast_1p32V_m40C.lib
set sram_corner(slow) slow_1p08V_125C
set sram_corner(typ) typ_1p20V_25C
set sram_corner(fast) fast_1p32V_m55C

# Latch clock gates, delay cells, three-state drivers and scan flops stay out
# of synthesis and repair. The design instantiates its own gates, hold repair
# brings the delay cells back, and scan flops come in only by the swap.
set dont_use_cells {
  sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_antennanp
  sg13g2_dlygate4sd* sg13g2_ebufn_* sg13g2_einvn_*
  sg13g2_sdfbbp_1 sg13g2_sdfrbp_* sg13g2_sdfrbpq_*
}
set hold_cells {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}

# every plain flop and its scan twin
set scan_twins {
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set scan_data_pin SCD
set scan_enable_pin SCE

set tie_high {sg13g2_tiehi L_HI}
set tie_low {sg13g2_tielo L_LO}
set port_buffer sg13g2_buf_4
set pdn_rail_layer Metal1
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set antenna_diode sg13g2_antennanp

# Tracks follow the cells' own grid (0.48 um across, 0.42 um up) on Metal1 to
# Metal5. The kit's defaults miss it, which makes routing about three times slower.
set track_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set track_pitch_x 0.48
set track_pitch_y 0.42

# GDS layer numbers of the LEF layers
set gds_layer_map $::env(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map

# extraction rules of the kit's layout flow, which the sign-off reads too,
# and the wire values of the estimates, fitted to the sign-off's extraction
set rcx_rules $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
set rc_script flow/lib/wire_rc.tcl
set platform_rc_script $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

# resistance of one cut (ohm), as the kit's technology LEF gives it
set via_resistance {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}

# Spare cell mix of one group: the gates of the usual fixes, a scan flop with
# reset and buffers. Their inputs are tied low, eight to a tie cell.
set spare_mix {
  sg13g2_nand2_1 3 sg13g2_nor2_1 2 sg13g2_inv_1 2 sg13g2_inv_4 1
  sg13g2_a21o_1 1 sg13g2_a21oi_1 1 sg13g2_mux2_1 2 sg13g2_xor2_1 1
  sg13g2_sdfrbpq_1 1 sg13g2_buf_2 1 sg13g2_buf_4 1
}
set spare_tie sg13g2_tielo
set spare_tie_loads 8
