run,rtl,lanes,stage,cells,registers,std_cell_area_um2,core_um,utilization_pct,wns_ns,tns_ns,hold_ns,overflow,drc,record
first_synthesis,7d59466 with LANES = 4,4,synthesis,57158,,,,,,,,,,first_synthesis.rst
first_synthesis,7d59466 with LANES = 3,3,synthesis,48006,,,,,-1.77 (synthesis estimate),,,,,first_synthesis.rst
first_placement,working tree with LANES = 4,4,detailed placement,57548,13317,688379,2877.3 x 1920.3,47.9,0.58,0.00,not run,0.099,not run,first_placement.rst
three_lanes,53dcc8f,3,detailed placement,47999,11616,585678,2718.6 x 1727.2,47.9,0.31,0.00,not run,0.100,not run,first_placement.rst
edge_channels,53dcc8f,3,detailed placement,47999,11616,585678,2718.6 x 1727.2,47.9,0.08,0.00,not run,0.100,not run,first_placement.rst
effort_high,53dcc8f,3,detailed placement,44668,11616,574985,2718.6 x 1719.0,47.9,0.86,0.00,not run,0.098,not run,synthesis_effort.rst
first_route,a1f1c5b,3,ECO,59408,11620,675831,2718.6 x 1719.0,50.1,0.79,0.00,0.110,0,5 router markers,first_route.rst
trial1,27c41f7,3,sign-off,44178,11616,675883,2718.6 x 1719.0,50.1,1.285,0.00,0.130,0,3 DRC and 6 router markers,first_signoff.rst
north_shift,9949b57,3,ECO,,11620,,2718.6 x 1719.0,50.1,0.49,0.00,0.138,0,0 router markers,first_route.rst
final,8d3f459,3,sign-off,44348,11620,679061,2718.6 x 1719.0,50.2,0.481,0.00,0.128,0,0,final_signoff.rst
layout_b,f35d8e1,3,ECO,,11620,,2718.6 x 1719.0,50.0,0.381 (flow),0.00,0.145 (flow),0,0 router markers,clock_tree_margin.rst
layout_c_ports,dbe650d,3,ECO,,11620,,2718.6 x 1719.0,,0.521 (flow),0.00,0.144 (flow),0,0 router markers,clock_tree_margin.rst
closure,6a765a5,3,sign-off,44348,11620,689439,2718.6 x 1719.0,50.4,0.320,0.00,0.132,0,0,closure_signoff.rst
release,e709b1e,3,sign-off --release,44348,11620,689439,2718.6 x 1719.0,50.4,0.320,0.00,0.132,0,0,release_1_0.rst
release_clean,e709b1e (clean clone),3,make signoff,44348,11620,689439,2718.6 x 1719.0,50.4,0.320,0.00,0.132,0,0,release_1_0.rst
clock_trunk_bhs4,7dbe02f,4,route,,,,2873.6 x 1917.6,50.2,0.965 (flow),0.00,0.136 (flow),0,0 router markers,clock_trunk_bhs4.rst
first_pass_bhs4,7cf1d6c with the released clock step,4,sign-off,54182,13560,801399,2873.6 x 1917.6,50.1,1.228,0.00,0.130,not read,0,first_pass_bhs4.rst
reset_trees_bhs4,1f639fa with the reset trees,4,route,,13560,,2873.6 x 1917.6,,1.117 (flow),0.00,0.109 (flow),,0 router markers,reset_trees_bhs4.rst
clock_balance_bhs4,4700422,4,ECO,,,,2873.6 x 1917.6,50.3,0.998 (flow),0.00,0.152 (flow),0,0 router markers,clock_trunk_bhs4.rst
derivative_c6ffb55,c6ffb55,4,sign-off,54182,13560,815432,2873.6 x 1917.6,50.3,0.969,0.00,0.133,,0,derivative_signoff.rst
derivative,5747e7f,4,sign-off,54182,13560,814610,2873.6 x 1917.6,50.3,1.047,0.00,0.149,,0,derivative_signoff.rst
released_rebuild,5747e7f,3,GDS (final DEF identical to release 1.0),,11620,,2718.6 x 1719.0,,,,,,,derivative_signoff.rst
clock_leaves_bhs4,27df734,4,ECO,,,813583,2873.6 x 1917.6,50.3,1.051 (flow),0.00,0.145 (flow),0,0 router markers,clock_trunk_bhs4.rst
clock_leaves_bhs4_b,27df734 (density 0.33),4,ECO,,,814604,2873.6 x 1917.6,50.3,0.962 (flow),0.00,0.149 (flow),0,0 router markers,clock_trunk_bhs4.rst
release11_record_first,4b09bc5 (layout of d93bcf2),4,sign-off,54182,,814499,2873.6 x 1917.6,50.3,,,0.139,,0 (clocks FAIL: slew 233 ps at tt),clock_trunk_bhs4.rst
clock_slew_fix_bhs4,83ffe2b,4,ECO,,,815568,2873.6 x 1917.6,50.4,1.153 (flow),0.00,0.148 (flow),0,0 router markers,clock_trunk_bhs4.rst
clock_slew_fix_bhs4_b,83ffe2b (density 0.33),4,ECO,,,816742,2873.6 x 1917.6,50.4,0.574 (flow),0.00,0.146 (flow),0,0 router markers,clock_trunk_bhs4.rst
release11_record,83ffe2b,4,sign-off,54182,,816439,2873.6 x 1917.6,50.4,1.359,0.00,0.142,,0,release_1_1.rst
release11,4d87b71 (layout of 83ffe2b),4,sign-off --release,54182,13560,816439,2873.6 x 1917.6,50.4,1.359,0.00,0.142,0,0,release_1_1.rst
release11_clean,4d87b71 (clean clone),4,make signoff,54182,13560,816439,2873.6 x 1917.6,50.4,1.359,0.00,0.142,0,0,release_1_1.rst
clock_trim_bhs4,d4bf016,4,ECO,,,816654,2873.6 x 1917.6,50.4,1.000 (flow),0.00,0.120 (flow),0,0 router markers,clock_trunk_bhs4.rst
clock_trim_bhs4_b,d4bf016 (density 0.33),4,ECO,,,819082,2873.6 x 1917.6,50.4,0.602 (flow),0.00,0.106 (flow),0,0 router markers,clock_trunk_bhs4.rst
trim_record,3e5caee (layout of d4bf016),4,sign-off,54182,13560,817525,2873.6 x 1917.6,50.4,1.255,0.00,0.116,0,0,clock_trunk_bhs4.rst
eco1_try,1454d2d (patched copy),4,sign-off,54190,13577,,2873.6 x 1917.6,50.5,0.172,0.00,0.115,0,,release_1_2.rst
eco1_record,b571779 (patched copy),4,sign-off,54190,13577,822803,2873.6 x 1917.6,50.5,1.148,0.00,0.116,0,0,release_1_2.rst
eco1_release,1735e76 (patched copy),4,sign-off,54190,13577,822803,2873.6 x 1917.6,50.5,1.148,0.00,0.116,0,0,release_1_2.rst
clean_1_2,1735e76 (patched copy),4,sign-off,54190,13577,822803,2873.6 x 1917.6,50.5,1.148,0.00,0.116,0,0,release_1_2.rst
revision_b_a,e5a5e1a with the first clock step of revision B,4,sign-off (power slack clocks electrical),,,,2873.6 x 1917.6,,1.122,0.00,0.099,0,,revision_b.rst
record,e5a5e1a with the flow of 98f2b7e,4,sign-off,50220,13609,790926,2873.6 x 1917.6,49.9,0.857,0.00,0.112,0,0,release_2_0.rst
clean_2_0,e5a5e1a with the flow of 98f2b7e,4,sign-off,50220,13609,790926,2873.6 x 1917.6,49.9,0.857,0.00,0.112,0,0,release_2_0.rst
record,c1d842a with the flow of c2cef6d (pins of release 1.2),4,sign-off,50220,13609,794622,2873.6 x 1917.6,50.0,0.907,0.00,0.087,0,0,release_2_0.rst
clean_2_0,c1d842a with the flow of c2cef6d (pins of release 1.2),4,sign-off,50220,13609,794622,2873.6 x 1917.6,50.0,0.907,0.00,0.087,0,0,release_2_0.rst
revision_b_n,c1d842a with the flow of dd7c473 before its trim changes,4,sign-off (slack electrical clocks),,,,2873.6 x 1917.6,,1.277,0.00,0.092,0,,revision_b.rst
record,c1d842a with the flow of dd7c473,4,sign-off,50266,13609,792484,2873.6 x 1917.6,49.9,1.279,0.00,0.092,0,0,release_2_0.rst
release,c1d842a with the flow of dd7c473,4,sign-off (release),50266,13609,792484,2873.6 x 1917.6,49.9,1.279,0.00,0.092,0,0,release_2_0.rst
clean_2_0,c1d842a with the flow of dd7c473,4,sign-off,50266,13609,792484,2873.6 x 1917.6,49.9,1.279,0.00,0.092,0,0,release_2_0.rst
revision_b_s,c8e5a97 with the flow of dd7c473,4,clock targets (insertion 4.010 ns) and sign-off (electrical),50399,13617,,2873.6 x 1917.6,,,,,,,revision_b.rst
revision_b_t,c8e5a97 with the tap size rule of ef6ad84,4,clock targets (insertion 4.040 ns),50399,13617,,2873.6 x 1917.6,,,,,,,revision_b.rst
revision_b_u,c8e5a97 with the flow of ef6ad84,4,sign-off (slack electrical clocks),50399,13617,,2873.6 x 1917.6,,0.594,0.00,0.122,0,,revision_b.rst
record_2_1,c8e5a97 with the flow of ef6ad84,4,sign-off,50399,13617,794517,2873.6 x 1917.6,50.0,0.594,0.00,0.122,0,0,release_2_1.rst
