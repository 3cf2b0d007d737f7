name,figure,value
dof_tile,cell_area_um2,248840
dof_tile,core_area_um2,422570
dof_tile,die_area_um2,438922
dof_tile,excepted_endpoints,0
dof_tile,exceptions,3
dof_tile,hold_slack_ns,0.113478
dof_tile,period_ns,6.734
dof_tile,power_mw,18.8933
dof_tile,setup_slack_ns,0.224145
dof_tile,synth_cells,15318
dof_tile,timed_endpoints,8397
dof_tile,wire_length_um,752144
sylhet_dof,bench_latency_cycles,18
sylhet_dof,bench_pixels_per_clock,1
sylhet_dof,cell_area_um2,591213
sylhet_dof,core_area_um2,5.41787e+06
sylhet_dof,die_area_um2,5.52428e+06
sylhet_dof,excepted_endpoints,2270
sylhet_dof,exceptions,50
sylhet_dof,hold_slack_ns,0.140149
sylhet_dof,max_delays_ns,66.734
sylhet_dof,period_ns,6.734
sylhet_dof,power_mw,217.398
sylhet_dof,setup_slack_ns,0.300085
sylhet_dof,synth_cells,24327
sylhet_dof,timed_endpoints,36411
sylhet_dof,wire_length_um,3.79564e+06
sylhet_dof_eco-legal_range,bench_latency_cycles,18
sylhet_dof_eco-legal_range,bench_pixels_per_clock,1
sylhet_dof_eco-legal_range,cell_area_um2,513836
sylhet_dof_eco-legal_range,core_area_um2,5.41787e+06
sylhet_dof_eco-legal_range,die_area_um2,5.52428e+06
sylhet_dof_eco-legal_range,excepted_endpoints,1126
sylhet_dof_eco-legal_range,exceptions,38
sylhet_dof_eco-legal_range,hold_slack_ns,0.099691
sylhet_dof_eco-legal_range,max_delays_ns,67.41
sylhet_dof_eco-legal_range,period_ns,7.41
sylhet_dof_eco-legal_range,power_mw,219.631
sylhet_dof_eco-legal_range,setup_slack_ns,0.390713
sylhet_dof_eco-legal_range,synth_cells,20747
sylhet_dof_eco-legal_range,timed_endpoints,32612
sylhet_dof_eco-legal_range,wire_length_um,3.4552e+06
