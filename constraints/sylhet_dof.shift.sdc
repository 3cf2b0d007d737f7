# sylhet_dof, mode shift

# both clocks at the shift rate
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name pclk -period 40.0 [get_ports pclk]
set_clock_uncertainty -setup 0.22 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 0.05 [get_clocks {clk pclk}]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Scan shift: the reset pins bypass their synchronizers, every clock gate is
# open and every flop takes its scan input.
set_case_analysis 1 [get_ports {scan_en scan_mode}]

# drivers, loads and design rules
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.02 [all_outputs]
set_max_fanout 8 [current_design]

# Port budgets count from the mean clock arrival at each clock's registers.
source /opt/signoff/sdc.tcl
set core_side [at_mean_arrival clk]
set apb_side [at_mean_arrival pclk]

# The pixel and APB ports keep their func budgets.

# pixel input, west edge
set stream_inputs [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast s_axis_tuser[*]}]
set_input_delay {*}$core_side -max 4.8 $stream_inputs
set_input_delay {*}$core_side -min 0.0 $stream_inputs
set_output_delay {*}$core_side -max 4.8 [get_ports s_axis_tready]
set_output_delay {*}$core_side -min 0.0 [get_ports s_axis_tready]

# pixel output, east edge
set stream_outputs [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast m_axis_tuser[*]}]
set_output_delay {*}$core_side -max 3.3 $stream_outputs
set_output_delay {*}$core_side -min 0.0 $stream_outputs

# APB, south edge
set apb_inputs [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb_side -max 9.0 $apb_inputs
set_input_delay {*}$apb_side -min 0.0 $apb_inputs
set_output_delay {*}$apb_side -max 9.0 $apb_outputs
set_output_delay {*}$apb_side -min 0.0 $apb_outputs

# scan chains: 0 to 18 are clk's, 19 is pclk's
set core_scan_in [get_ports {scan_in[*] scan_en scan_mode} -filter "name != scan_in\[19\]"]
set core_scan_out [get_ports {scan_out[*]} -filter "name != scan_out\[19\]"]
set_input_delay {*}$core_side -max 16.0 $core_scan_in
set_input_delay {*}$core_side -min 0.0 $core_scan_in
set_output_delay {*}$core_side -max 16.0 $core_scan_out
set_output_delay {*}$core_side -min 0.0 $core_scan_out
set_input_delay {*}$apb_side -max 16.0 [get_ports {scan_in[19]}]
set_input_delay {*}$apb_side -min 0.0 [get_ports {scan_in[19]}]
set_output_delay {*}$apb_side -max 16.0 [get_ports {scan_out[19]}]
set_output_delay {*}$apb_side -min 0.0 [get_ports {scan_out[19]}]

# The reset pins have no clock. In shift they reach every flop of their
# domain past the synchronizers, and each is bounded to one shift period and
# has no hold check.
set_max_delay 40.0 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 40.0 -ignore_clock_latency -from [get_ports presetn]
set_false_path -hold -from [get_ports presetn]

# Settings and status cross between the clocks only through two toggle
# handshakes. Each toggle passes a two-flop synchronizer, and each data word
# is held stable from its toggle to the returning acknowledge, so every
# crossing is bounded to one core period and has no hold check.

# settings request and send register, pclk to clk
set settings_from [get_pins {u_apb.settings_request*/CLK u_apb.send_settings*/CLK u_apb.send_clear*/CLK}]
set settings_to [get_pins {u_settings_rx.u_request_sync.stage1*/D u_settings_rx.settings_word*/D u_settings_rx.clear_error*/D}]
set_max_delay 6.734 -ignore_clock_latency -from $settings_from -to $settings_to
set_false_path -hold -from $settings_from -to $settings_to

# settings acknowledge and core_alive, clk to pclk
set alive_from [get_pins {u_settings_rx.settings_ack*/CLK u_settings_rx.core_alive*/CLK}]
set alive_to [get_pins {u_apb.u_settings_ack_sync.stage1*/D u_apb.u_core_alive_sync.stage1*/D}]
set_max_delay 6.734 -ignore_clock_latency -from $alive_from -to $alive_to
set_false_path -hold -from $alive_from -to $alive_to

# status request and status word, clk to pclk
set status_from [get_pins {u_status_tx.status_request*/CLK u_status_tx.status_word*/CLK}]
set status_to [get_pins {u_apb.u_status_request_sync.stage1*/D u_apb.status_copy*/D}]
set_max_delay 6.734 -ignore_clock_latency -from $status_from -to $status_to
set_false_path -hold -from $status_from -to $status_to

# status acknowledge, pclk to clk
set status_ack_from [get_pins {u_apb.status_ack*/CLK}]
set status_ack_to [get_pins {u_status_tx.u_ack_sync.stage1*/D}]
set_max_delay 6.734 -ignore_clock_latency -from $status_ack_from -to $status_ack_to
set_false_path -hold -from $status_ack_from -to $status_ack_to

# The self-test's request and mbist_done are levels, each into a two-flop
# synchronizer. The configuration is held on the APB side while busy and the
# core copies it as the synchronized request rises. The result is held in
# the core from the rise of mbist_done and copied when its synchronized copy
# rises. Every such crossing is bounded to one core period and has no hold
# check.

# self-test request and configuration, pclk to clk
set mbist_from [get_pins {u_apb.u_mbist_apb.mbist_request*/CLK u_apb.u_mbist_apb.control_backgrounds*/CLK u_apb.u_mbist_apb.inject_*/CLK}]
set mbist_to [get_pins {u_mbist.u_request_sync.stage1*/D u_mbist.config_*/D}]
set_max_delay 6.734 -ignore_clock_latency -from $mbist_from -to $mbist_to
set_false_path -hold -from $mbist_from -to $mbist_to

# self-test done and result, clk to pclk
set result_from [get_pins {u_mbist.mbist_done*/CLK u_mbist.result_*/CLK u_mbist.capture*/CLK}]
set result_to [get_pins {u_apb.u_mbist_apb.u_done_sync.stage1*/D u_apb.u_mbist_apb.copy_*/D}]
set_max_delay 6.734 -ignore_clock_latency -from $result_from -to $result_to
set_false_path -hold -from $result_from -to $result_to
