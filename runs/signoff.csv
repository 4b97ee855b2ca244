name,figure,value
fse_tile,bench_step_cycles,888
fse_tile,bench_substep_cycles,147
fse_tile,cell_area_um2,5142.54
fse_tile,core_area_um2,8258.55
fse_tile,die_area_um2,8468.21
fse_tile,excepted_endpoints,0
fse_tile,exceptions,2
fse_tile,hold_slack_ns,0.003088
fse_tile,period_ns,1
fse_tile,power_mw,2.73092
fse_tile,setup_slack_ns,0.006143
fse_tile,synth_cells,35188
fse_tile,timed_endpoints,16312
fse_tile,wire_length_um,176841
fse_top,bench_step_cycles,888
fse_top,bench_substep_cycles,147
fse_top,cell_area_um2,7540.66
fse_top,core_area_um2,178836
fse_top,die_area_um2,187528
fse_top,excepted_endpoints,412
fse_top,exceptions,23
fse_top,hold_slack_ns,0.008
fse_top,max_delays_ns,3.5
fse_top,period_ns,1
fse_top,power_mw,83.5666
fse_top,setup_slack_ns,0.02651
fse_top,synth_cells,36753
fse_top,timed_endpoints,34354
fse_top,wire_length_um,961961
