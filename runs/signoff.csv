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
