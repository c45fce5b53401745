name,figure,value
cfgseq,bench_flits_per_cycle,0.996109
cfgseq,cell_area_um2,9333.97
cfgseq,core_area_um2,39363.7
cfgseq,die_area_um2,41200
cfgseq,excepted_endpoints,2342
cfgseq,exceptions,16
cfgseq,hold_slack_ns,0.004082
cfgseq,max_delays_ns,11
cfgseq,period_ns,1
cfgseq,power_mw,72.1108
cfgseq,setup_slack_ns,0.007554
cfgseq,synth_cells,43415
cfgseq,timed_endpoints,64174
cfgseq,wire_length_um,407436
cfgseq_eco,bench_flits_per_cycle,0.996109
cfgseq_eco,cell_area_um2,9359.4
cfgseq_eco,core_area_um2,39363.7
cfgseq_eco,die_area_um2,41200
cfgseq_eco,eco_instances,300
cfgseq_eco,excepted_endpoints,2374
cfgseq_eco,exceptions,16
cfgseq_eco,hold_slack_ns,0.004082
cfgseq_eco,max_delays_ns,11
cfgseq_eco,period_ns,1
cfgseq_eco,power_mw,72.147
cfgseq_eco,setup_slack_ns,0.005931
cfgseq_eco,synth_cells,43752
cfgseq_eco,timed_endpoints,64238
cfgseq_eco,wire_length_um,415767
cfgseq_metal,bench_flits_per_cycle,0.996109
cfgseq_metal,cell_area_um2,9838.39
cfgseq_metal,core_area_um2,39363.7
cfgseq_metal,die_area_um2,41200
cfgseq_metal,excepted_endpoints,2374
cfgseq_metal,exceptions,16
cfgseq_metal,hold_slack_ns,0.002596
cfgseq_metal,max_delays_ns,11
cfgseq_metal,period_ns,1
cfgseq_metal,power_mw,73.6607
cfgseq_metal,setup_slack_ns,0.011333
cfgseq_metal,synth_cells,43752
cfgseq_metal,timed_endpoints,64238
cfgseq_metal,wire_length_um,423780
cfgseq_spare,bench_flits_per_cycle,0.996109
cfgseq_spare,cell_area_um2,9838.39
cfgseq_spare,core_area_um2,39363.7
cfgseq_spare,die_area_um2,41200
cfgseq_spare,excepted_endpoints,2342
cfgseq_spare,exceptions,16
cfgseq_spare,hold_slack_ns,0.002383
cfgseq_spare,max_delays_ns,11
cfgseq_spare,period_ns,1
cfgseq_spare,power_mw,73.6315
cfgseq_spare,setup_slack_ns,0.012757
cfgseq_spare,synth_cells,43415
cfgseq_spare,timed_endpoints,64174
cfgseq_spare,wire_length_um,418573
