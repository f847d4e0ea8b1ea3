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
muscatine_bhs4,bench_block_cycles,66
muscatine_bhs4,bench_cycles,17306
muscatine_bhs4,bench_throughput_msps,323
muscatine_bhs4,cell_area_um2,817525
muscatine_bhs4,core_area_um2,5.51045e+06
muscatine_bhs4,die_area_um2,5.61224e+06
muscatine_bhs4,excepted_endpoints,1096
muscatine_bhs4,exceptions,16
muscatine_bhs4,hold_slack_ns,0.115562
muscatine_bhs4,max_delays_ns,12
muscatine_bhs4,period_ns,12
muscatine_bhs4,power_mw,168.635
muscatine_bhs4,setup_slack_ns,1.2551
muscatine_bhs4,synth_cells,54228
muscatine_bhs4,timed_endpoints,58907
muscatine_bhs4,wire_length_um,4.41427e+06
muscatine_bhs4_eco1,bench_block_cycles,66
muscatine_bhs4_eco1,bench_cycles,17329
muscatine_bhs4_eco1,bench_throughput_msps,323
muscatine_bhs4_eco1,cell_area_um2,822803
muscatine_bhs4_eco1,core_area_um2,5.51045e+06
muscatine_bhs4_eco1,die_area_um2,5.61224e+06
muscatine_bhs4_eco1,excepted_endpoints,1096
muscatine_bhs4_eco1,exceptions,16
muscatine_bhs4_eco1,hold_slack_ns,0.116084
muscatine_bhs4_eco1,max_delays_ns,12
muscatine_bhs4_eco1,period_ns,12
muscatine_bhs4_eco1,power_mw,168.84
muscatine_bhs4_eco1,setup_slack_ns,1.14772
muscatine_bhs4_eco1,synth_cells,54236
muscatine_bhs4_eco1,timed_endpoints,58992
muscatine_bhs4_eco1,wire_length_um,4.60485e+06
muscatine_bhs4b,bench_block_cycles,66
muscatine_bhs4b,bench_cycles,17329
muscatine_bhs4b,bench_throughput_msps,323
muscatine_bhs4b,cell_area_um2,794517
muscatine_bhs4b,core_area_um2,5.51045e+06
muscatine_bhs4b,die_area_um2,5.61224e+06
muscatine_bhs4b,excepted_endpoints,1092
muscatine_bhs4b,exceptions,16
muscatine_bhs4b,hold_slack_ns,0.121821
muscatine_bhs4b,max_delays_ns,12
muscatine_bhs4b,period_ns,12
muscatine_bhs4b,power_mw,130.097
muscatine_bhs4b,setup_slack_ns,0.594492
muscatine_bhs4b,synth_cells,50399
muscatine_bhs4b,timed_endpoints,59638
muscatine_bhs4b,wire_length_um,4.26655e+06
