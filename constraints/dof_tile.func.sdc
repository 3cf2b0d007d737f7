# dof_tile, mode func

# core clock
create_clock -name clk -period 6.734 [get_ports clk]
set_clock_uncertainty -setup 0.22 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Scan shift is off in func. The clock gates then pass only their functional
# enables, and the flops take D.
set_case_analysis 0 [get_ports scan_en]

# drivers, loads and design rules
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.05 [all_outputs]
set_max_fanout 8 [current_design]

# Port budgets count from the mean clock arrival at the tile's registers. The
# load above stands for about 250 um of the top's wire and one flop.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# band inputs: straight into the E5 registers
set band_inputs [get_ports {tap_valid tap_data[*] tile_index[*]}]
set_input_delay {*}$outside -max 4.0 $band_inputs
set_input_delay {*}$outside -min 0.0 $band_inputs

# The top's share of each port below is its measured need at the farthest
# tile plus at least 0.5 ns, and the tile keeps the rest of the period. The
# blur decision passes the prepass after E4, the reset fans out from one
# synchronizer to every tile, the center word runs from the window's center
# to all six tiles, and the sums of every tile pass the reduction's
# carry-save tree before E11. At 6.734 ns the blur decision and the sums
# took 4.25 and 4.03 ns at the top and left the tile too little (release
# 1.3's layouts timed at the new period), so both are 4.8 ns. The tile's own
# path from tap_blur ends at the E5 clock gate's enable.
set_input_delay {*}$outside -max 4.5 [get_ports {center_data[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {center_data[*]}]
set_input_delay {*}$outside -max 5.2 [get_ports rst_n]
set_input_delay {*}$outside -min 0.0 [get_ports rst_n]
set_input_delay {*}$outside -max 4.8 [get_ports tap_blur]
set_input_delay {*}$outside -min 0.0 [get_ports tap_blur]

# sums: straight from the E10 registers
set_output_delay {*}$outside -max 4.8 [get_ports {sum_data[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {sum_data[*]}]

# scan data: the chains' ends keep the band budget in func
set_input_delay {*}$outside -max 4.0 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 4.0 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]
