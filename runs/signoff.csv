name,figure,value
track_channel,bench_latency_cycles,34
track_channel,bench_rt_pass_cycles,6176
track_channel,bench_soft_per_kcycle,990
track_channel,cell_area_um2,250247
track_channel,core_area_um2,388476
track_channel,die_area_um2,399692
track_channel,excepted_endpoints,0
track_channel,exceptions,3
track_channel,hold_slack_ns,0.126805
track_channel,period_ns,7.142
track_channel,power_mw,14.0202
track_channel,setup_slack_ns,0.671587
track_channel,synth_cells,14382
track_channel,timed_endpoints,8651
track_channel,wire_length_um,577102
track_channel_eco,bench_latency_cycles,34
track_channel_eco,bench_rt_pass_cycles,6176
track_channel_eco,bench_soft_per_kcycle,990
track_channel_eco,cell_area_um2,252238
track_channel_eco,core_area_um2,388476
track_channel_eco,die_area_um2,399692
track_channel_eco,excepted_endpoints,0
track_channel_eco,exceptions,3
track_channel_eco,hold_slack_ns,0.126805
track_channel_eco,period_ns,7.142
track_channel_eco,power_mw,14.2194
track_channel_eco,setup_slack_ns,0.443145
track_channel_eco,synth_cells,14340
track_channel_eco,timed_endpoints,8791
track_channel_eco,wire_length_um,581809
track_channel_eco21,bench_floored_rt_outputs,50
track_channel_eco21,bench_floored_soft_outputs,121
track_channel_eco21,bench_latency_cycles,34
track_channel_eco21,bench_rt_pass_cycles,6176
track_channel_eco21,bench_soft_per_kcycle,990
track_channel_eco21,cell_area_um2,251044
track_channel_eco21,core_area_um2,388476
track_channel_eco21,die_area_um2,399692
track_channel_eco21,excepted_endpoints,0
track_channel_eco21,exceptions,3
track_channel_eco21,hold_slack_ns,0.120121
track_channel_eco21,period_ns,7.142
track_channel_eco21,power_mw,13.8023
track_channel_eco21,setup_slack_ns,0.572234
track_channel_eco21,synth_cells,14710
track_channel_eco21,timed_endpoints,8791
track_channel_eco21,wire_length_um,567368
track_channel_r2,bench_floored_rt_outputs,50
track_channel_r2,bench_floored_soft_outputs,121
track_channel_r2,bench_latency_cycles,34
track_channel_r2,bench_rt_pass_cycles,6176
track_channel_r2,bench_soft_per_kcycle,990
track_channel_r2,cell_area_um2,250599
track_channel_r2,core_area_um2,388476
track_channel_r2,die_area_um2,399692
track_channel_r2,excepted_endpoints,0
track_channel_r2,exceptions,3
track_channel_r2,hold_slack_ns,0.127291
track_channel_r2,period_ns,7.142
track_channel_r2,power_mw,13.7659
track_channel_r2,setup_slack_ns,0.542338
track_channel_r2,synth_cells,14710
track_channel_r2,timed_endpoints,8791
track_channel_r2,wire_length_um,580026
yachats_tr,bench_latency_cycles,34
yachats_tr,bench_rt_pass_cycles,6176
yachats_tr,bench_soft_per_kcycle,990
yachats_tr,cell_area_um2,741389
yachats_tr,core_area_um2,4.91909e+06
yachats_tr,die_area_um2,5.14088e+06
yachats_tr,excepted_endpoints,112
yachats_tr,exceptions,14
yachats_tr,hold_slack_ns,0.105523
yachats_tr,max_delays_ns,71.426
yachats_tr,period_ns,7.142
yachats_tr,power_mw,79.6695
yachats_tr,setup_slack_ns,0.057692
yachats_tr,synth_cells,27872
yachats_tr,timed_endpoints,34252
yachats_tr,wire_length_um,3.01275e+06
yachats_tr_eco,bench_latency_cycles,34
yachats_tr_eco,bench_rt_pass_cycles,6176
yachats_tr_eco,bench_soft_per_kcycle,990
yachats_tr_eco,cell_area_um2,741389
yachats_tr_eco,core_area_um2,4.91909e+06
yachats_tr_eco,die_area_um2,5.14088e+06
yachats_tr_eco,excepted_endpoints,112
yachats_tr_eco,exceptions,14
yachats_tr_eco,hold_slack_ns,0.105523
yachats_tr_eco,max_delays_ns,71.426
yachats_tr_eco,period_ns,7.142
yachats_tr_eco,power_mw,80.4678
yachats_tr_eco,setup_slack_ns,0.057692
yachats_tr_eco,synth_cells,27872
yachats_tr_eco,timed_endpoints,34252
yachats_tr_eco,wire_length_um,3.01275e+06
yachats_tr_eco12,bench_latency_cycles,34
yachats_tr_eco12,bench_rt_aligned_pct,93.1
yachats_tr_eco12,bench_rt_pass_cycles,6176
yachats_tr_eco12,bench_soft_per_kcycle,990
yachats_tr_eco12,cell_area_um2,842366
yachats_tr_eco12,core_area_um2,4.91909e+06
yachats_tr_eco12,die_area_um2,5.14088e+06
yachats_tr_eco12,excepted_endpoints,112
yachats_tr_eco12,exceptions,14
yachats_tr_eco12,hold_slack_ns,0.053964
yachats_tr_eco12,max_delays_ns,71.426
yachats_tr_eco12,period_ns,7.142
yachats_tr_eco12,power_mw,88.2409
yachats_tr_eco12,setup_slack_ns,0.116676
yachats_tr_eco12,synth_cells,32029
yachats_tr_eco12,timed_endpoints,39237
yachats_tr_eco12,wire_length_um,3.45192e+06
yachats_tr_eco21,bench_floored_rt_outputs,50
yachats_tr_eco21,bench_floored_soft_outputs,121
yachats_tr_eco21,bench_latency_cycles,34
yachats_tr_eco21,bench_rt_aligned_pct,93.1
yachats_tr_eco21,bench_rt_pass_cycles,6176
yachats_tr_eco21,bench_soft_per_kcycle,990
yachats_tr_eco21,cell_area_um2,868203
yachats_tr_eco21,core_area_um2,4.91909e+06
yachats_tr_eco21,die_area_um2,5.14088e+06
yachats_tr_eco21,excepted_endpoints,108
yachats_tr_eco21,exceptions,14
yachats_tr_eco21,hold_slack_ns,0.116294
yachats_tr_eco21,max_delays_ns,71.426
yachats_tr_eco21,period_ns,7.142
yachats_tr_eco21,power_mw,69.2916
yachats_tr_eco21,setup_slack_ns,0.0703
yachats_tr_eco21,synth_cells,33221
yachats_tr_eco21,timed_endpoints,39429
yachats_tr_eco21,wire_length_um,3.58738e+06
yachats_tr_r2,bench_floored_rt_outputs,50
yachats_tr_r2,bench_floored_soft_outputs,121
yachats_tr_r2,bench_latency_cycles,34
yachats_tr_r2,bench_rt_aligned_pct,93.1
yachats_tr_r2,bench_rt_pass_cycles,6176
yachats_tr_r2,bench_soft_per_kcycle,990
yachats_tr_r2,cell_area_um2,862823
yachats_tr_r2,core_area_um2,4.91909e+06
yachats_tr_r2,die_area_um2,5.14088e+06
yachats_tr_r2,excepted_endpoints,112
yachats_tr_r2,exceptions,14
yachats_tr_r2,hold_slack_ns,0.134936
yachats_tr_r2,max_delays_ns,71.426
yachats_tr_r2,period_ns,7.142
yachats_tr_r2,power_mw,69.3318
yachats_tr_r2,setup_slack_ns,0.042983
yachats_tr_r2,synth_cells,33380
yachats_tr_r2,timed_endpoints,39398
yachats_tr_r2,wire_length_um,3.60971e+06
