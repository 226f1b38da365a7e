name,figure,value
adrift_rec,bench_cycles,4308
adrift_rec,bench_latency_cycles,11
adrift_rec,bench_merged_flits_per_kcycle,1000
adrift_rec,bench_mixed_lead_flits_per_kcycle,852
adrift_rec,cell_area_um2,21346.7
adrift_rec,core_area_um2,50439
adrift_rec,die_area_um2,51427.6
adrift_rec,hold_slack_ns,0.000885
adrift_rec,period_ns,0.938
adrift_rec,power_mw,148.003
adrift_rec,setup_slack_ns,0.026775
adrift_rec,synth_cells,112637
adrift_rec,wire_length_um,1.16735e+06
