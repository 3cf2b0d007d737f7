name,figure,value
dof_tile,cell_area_um2,246713
dof_tile,core_area_um2,422570
dof_tile,die_area_um2,438922
dof_tile,excepted_endpoints,0
dof_tile,exceptions,2
dof_tile,hold_slack_ns,0.076253
dof_tile,period_ns,7.41
dof_tile,power_mw,19.8447
dof_tile,setup_slack_ns,0.276243
dof_tile,synth_cells,15466
dof_tile,timed_endpoints,5556
dof_tile,wire_length_um,754328
sylhet_dof,bench_latency_cycles,18
sylhet_dof,bench_pixels_per_clock,1
sylhet_dof,cell_area_um2,507517
sylhet_dof,core_area_um2,5.41787e+06
sylhet_dof,die_area_um2,5.52428e+06
sylhet_dof,excepted_endpoints,1028
sylhet_dof,exceptions,28
sylhet_dof,hold_slack_ns,0.09579
sylhet_dof,max_delays_ns,67.41
sylhet_dof,period_ns,7.41
sylhet_dof,power_mw,219.156
sylhet_dof,setup_slack_ns,0.598357
sylhet_dof,synth_cells,20557
sylhet_dof,timed_endpoints,21729
sylhet_dof,wire_length_um,3.47342e+06
