name,figure,value
adrift_rec,bench_cycles,4268
adrift_rec,bench_latency_cycles,11
adrift_rec,bench_merged_flits_per_kcycle,1000
adrift_rec,bench_mixed_lead_flits_per_kcycle,878
adrift_rec,cell_area_um2,20602.3
adrift_rec,core_area_um2,50439
adrift_rec,die_area_um2,51427.6
adrift_rec,excepted_endpoints,0
adrift_rec,exceptions,4
adrift_rec,hold_slack_ns,0.002509
adrift_rec,period_ns,0.938
adrift_rec,power_mw,126.722
adrift_rec,setup_slack_ns,0.032021
adrift_rec,synth_cells,102781
adrift_rec,timed_endpoints,129308
adrift_rec,wire_length_um,1.11054e+06
adrift_rec-eco,bench_cycles,4268
adrift_rec-eco,bench_latency_cycles,11
adrift_rec-eco,bench_merged_flits_per_kcycle,1000
adrift_rec-eco,bench_mixed_lead_flits_per_kcycle,878
adrift_rec-eco,cell_area_um2,20624.7
adrift_rec-eco,core_area_um2,50439
adrift_rec-eco,die_area_um2,51427.6
adrift_rec-eco,excepted_endpoints,0
adrift_rec-eco,exceptions,4
adrift_rec-eco,hold_slack_ns,0.004339
adrift_rec-eco,period_ns,0.938
adrift_rec-eco,power_mw,126.731
adrift_rec-eco,setup_slack_ns,0.032021
adrift_rec-eco,synth_cells,102089
adrift_rec-eco,timed_endpoints,129308
adrift_rec-eco,wire_length_um,1.11339e+06
adrift_rec_1_2,bench_cycles,4268
adrift_rec_1_2,bench_latency_cycles,11
adrift_rec_1_2,bench_merged_flits_per_kcycle,1000
adrift_rec_1_2,bench_mixed_lead_flits_per_kcycle,878
adrift_rec_1_2,cell_area_um2,20834.7
adrift_rec_1_2,core_area_um2,50439
adrift_rec_1_2,die_area_um2,51427.6
adrift_rec_1_2,excepted_endpoints,0
adrift_rec_1_2,exceptions,4
adrift_rec_1_2,hold_slack_ns,0.007172
adrift_rec_1_2,period_ns,0.938
adrift_rec_1_2,power_mw,127.673
adrift_rec_1_2,setup_slack_ns,0.02934
adrift_rec_1_2,synth_cells,103932
adrift_rec_1_2,timed_endpoints,130096
adrift_rec_1_2,wire_length_um,1.14271e+06
adrift_rec_1_3,bench_cycles,4268
adrift_rec_1_3,bench_latency_cycles,11
adrift_rec_1_3,bench_merged_flits_per_kcycle,1000
adrift_rec_1_3,bench_mixed_lead_flits_per_kcycle,878
adrift_rec_1_3,cell_area_um2,21047.5
adrift_rec_1_3,core_area_um2,50439
adrift_rec_1_3,die_area_um2,51427.6
adrift_rec_1_3,excepted_endpoints,0
adrift_rec_1_3,exceptions,4
adrift_rec_1_3,hold_slack_ns,0.00904
adrift_rec_1_3,period_ns,0.938
adrift_rec_1_3,power_mw,128.558
adrift_rec_1_3,setup_slack_ns,0.019851
adrift_rec_1_3,synth_cells,103434
adrift_rec_1_3,timed_endpoints,130248
adrift_rec_1_3,wire_length_um,1.15321e+06
adrift_rec_1_4,bench_cycles,4268
adrift_rec_1_4,bench_latency_cycles,11
adrift_rec_1_4,bench_merged_flits_per_kcycle,1000
adrift_rec_1_4,bench_mixed_lead_flits_per_kcycle,865
adrift_rec_1_4,cell_area_um2,21050.8
adrift_rec_1_4,core_area_um2,50439
adrift_rec_1_4,die_area_um2,51427.6
adrift_rec_1_4,excepted_endpoints,0
adrift_rec_1_4,exceptions,4
adrift_rec_1_4,hold_slack_ns,0.003352
adrift_rec_1_4,period_ns,0.938
adrift_rec_1_4,power_mw,127.762
adrift_rec_1_4,setup_slack_ns,0.035536
adrift_rec_1_4,synth_cells,103847
adrift_rec_1_4,timed_endpoints,130304
adrift_rec_1_4,wire_length_um,1.16989e+06
adrift_rec_9600,bench_cycles,4268
adrift_rec_9600,bench_latency_cycles,11
adrift_rec_9600,bench_merged_flits_per_kcycle,1000
adrift_rec_9600,bench_mixed_lead_flits_per_kcycle,878
adrift_rec_9600,cell_area_um2,20697
adrift_rec_9600,core_area_um2,50439
adrift_rec_9600,die_area_um2,51427.6
adrift_rec_9600,excepted_endpoints,0
adrift_rec_9600,exceptions,4
adrift_rec_9600,hold_slack_ns,0.007878
adrift_rec_9600,period_ns,0.833
adrift_rec_9600,power_mw,144.033
adrift_rec_9600,setup_slack_ns,0.027556
adrift_rec_9600,synth_cells,103504
adrift_rec_9600,timed_endpoints,129308
adrift_rec_9600,wire_length_um,1.13673e+06
