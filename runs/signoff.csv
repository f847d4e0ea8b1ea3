name,figure,value
muscatine_bhs,bench_block_cycles,66
muscatine_bhs,bench_cycles,16937
muscatine_bhs,bench_throughput_msps,242
muscatine_bhs,cell_area_um2,689439
muscatine_bhs,core_area_um2,4.67338e+06
muscatine_bhs,die_area_um2,4.76777e+06
muscatine_bhs,excepted_endpoints,1096
muscatine_bhs,exceptions,16
muscatine_bhs,hold_slack_ns,0.131871
muscatine_bhs,max_delays_ns,12
muscatine_bhs,period_ns,12
muscatine_bhs,power_mw,142.985
muscatine_bhs,setup_slack_ns,0.320212
muscatine_bhs,synth_cells,44739
muscatine_bhs,timed_endpoints,50450
muscatine_bhs,wire_length_um,3.71002e+06
