name,figure,value
prc_partition,bench_cycles,95531
prc_partition,bench_turnaround_cycles,9287
prc_partition,cell_area_um2,4615.01
prc_partition,core_area_um2,16894.7
prc_partition,die_area_um2,17472.6
prc_partition,excepted_endpoints,0
prc_partition,exceptions,1
prc_partition,hold_slack_ns,0.008437
prc_partition,period_ns,1.176
prc_partition,power_mw,35.5268
prc_partition,setup_slack_ns,0.10104
prc_partition,synth_cells,27341
prc_partition,timed_endpoints,25356
prc_partition,wire_length_um,293187
prc_partition_1ghz,bench_cycles,103814
prc_partition_1ghz,bench_turnaround_cycles,9280
prc_partition_1ghz,cell_area_um2,4660.7
prc_partition_1ghz,core_area_um2,16894.7
prc_partition_1ghz,die_area_um2,17472.6
prc_partition_1ghz,excepted_endpoints,0
prc_partition_1ghz,exceptions,1
prc_partition_1ghz,hold_slack_ns,0.009228
prc_partition_1ghz,period_ns,1
prc_partition_1ghz,power_mw,41.303
prc_partition_1ghz,setup_slack_ns,0.036099
prc_partition_1ghz,synth_cells,28176
prc_partition_1ghz,timed_endpoints,25356
prc_partition_1ghz,wire_length_um,304527
prc_partition_eco,bench_cycles,95531
prc_partition_eco,bench_turnaround_cycles,9287
prc_partition_eco,cell_area_um2,4615.01
prc_partition_eco,core_area_um2,16894.7
prc_partition_eco,die_area_um2,17472.6
prc_partition_eco,excepted_endpoints,0
prc_partition_eco,exceptions,1
prc_partition_eco,hold_slack_ns,0.008564
prc_partition_eco,period_ns,1.176
prc_partition_eco,power_mw,35.6443
prc_partition_eco,setup_slack_ns,0.092699
prc_partition_eco,synth_cells,27341
prc_partition_eco,timed_endpoints,25356
prc_partition_eco,wire_length_um,293187
prc_partition_r11,bench_cycles,95531
prc_partition_r11,bench_turnaround_cycles,9287
prc_partition_r11,cell_area_um2,4566.57
prc_partition_r11,core_area_um2,16894.7
prc_partition_r11,die_area_um2,17472.6
prc_partition_r11,excepted_endpoints,0
prc_partition_r11,exceptions,1
prc_partition_r11,hold_slack_ns,0.008719
prc_partition_r11,period_ns,1.176
prc_partition_r11,power_mw,35.431
prc_partition_r11,setup_slack_ns,0.064479
prc_partition_r11,synth_cells,27341
prc_partition_r11,timed_endpoints,25356
prc_partition_r11,wire_length_um,304077
prc_top,bench_cycles,95531
prc_top,bench_turnaround_cycles,9287
prc_top,cell_area_um2,3843.29
prc_top,core_area_um2,103799
prc_top,die_area_um2,103799
prc_top,excepted_endpoints,845
prc_top,exceptions,9
prc_top,hold_slack_ns,0.007296
prc_top,max_delays_ns,10.68
prc_top,period_ns,1.176
prc_top,power_mw,190.574
prc_top,setup_slack_ns,0.159328
prc_top,synth_cells,13670
prc_top,timed_endpoints,25271
prc_top,wire_length_um,502718
prc_top_1ghz,bench_cycles,103814
prc_top_1ghz,bench_turnaround_cycles,9280
prc_top_1ghz,cell_area_um2,3057.41
prc_top_1ghz,core_area_um2,103799
prc_top_1ghz,die_area_um2,103799
prc_top_1ghz,excepted_endpoints,845
prc_top_1ghz,exceptions,9
prc_top_1ghz,hold_slack_ns,0.007307
prc_top_1ghz,max_delays_ns,9.8
prc_top_1ghz,period_ns,1
prc_top_1ghz,power_mw,221.605
prc_top_1ghz,setup_slack_ns,0.097218
prc_top_1ghz,synth_cells,13778
prc_top_1ghz,timed_endpoints,25271
prc_top_1ghz,wire_length_um,470683
prc_top_eco,bench_cycles,95531
prc_top_eco,bench_turnaround_cycles,9287
prc_top_eco,cell_area_um2,3843.86
prc_top_eco,core_area_um2,103799
prc_top_eco,die_area_um2,103799
prc_top_eco,excepted_endpoints,845
prc_top_eco,exceptions,9
prc_top_eco,hold_slack_ns,0.007578
prc_top_eco,max_delays_ns,10.68
prc_top_eco,period_ns,1.176
prc_top_eco,power_mw,191.176
prc_top_eco,setup_slack_ns,0.149902
prc_top_eco,synth_cells,13670
prc_top_eco,timed_endpoints,25271
prc_top_eco,wire_length_um,502735
prc_top_r11,bench_cycles,95531
prc_top_r11,bench_turnaround_cycles,9287
prc_top_r11,cell_area_um2,2988.87
prc_top_r11,core_area_um2,103799
prc_top_r11,die_area_um2,103799
prc_top_r11,excepted_endpoints,845
prc_top_r11,exceptions,9
prc_top_r11,hold_slack_ns,0.005346
prc_top_r11,max_delays_ns,10.68
prc_top_r11,period_ns,1.176
prc_top_r11,power_mw,189.455
prc_top_r11,setup_slack_ns,0.193912
prc_top_r11,synth_cells,13725
prc_top_r11,timed_endpoints,25271
prc_top_r11,wire_length_um,453189
