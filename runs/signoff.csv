name,figure,value
cieza_ce,bench_cycles,148710
cieza_ce,bench_pass_cycles,18432
cieza_ce,bench_spatial_columns,6
cieza_ce,cell_area_um2,9135.46
cieza_ce,core_area_um2,57849.7
cieza_ce,die_area_um2,58372.7
cieza_ce,excepted_endpoints,320
cieza_ce,exceptions,26
cieza_ce,hold_slack_ns,0.00302
cieza_ce,max_delays_ns,3.938
cieza_ce,pass_cycles_at_eight_columns,13824
cieza_ce,period_ns,0.938
cieza_ce,power_mw,71.9975
cieza_ce,setup_slack_ns,0.00747
cieza_ce,synth_cells,55947
cieza_ce,timed_endpoints,37468
cieza_ce,wire_length_um,444036
cieza_ce_b0,bench_cycles,148710
cieza_ce_b0,bench_pass_cycles,18432
cieza_ce_b0,bench_spatial_columns,6
cieza_ce_b0,cell_area_um2,9135.46
cieza_ce_b0,core_area_um2,57849.7
cieza_ce_b0,die_area_um2,58372.7
cieza_ce_b0,excepted_endpoints,324
cieza_ce_b0,exceptions,28
cieza_ce_b0,hold_slack_ns,0.003043
cieza_ce_b0,max_delays_ns,3.938
cieza_ce_b0,pass_cycles_at_eight_columns,13824
cieza_ce_b0,period_ns,0.938
cieza_ce_b0,power_mw,72.0003
cieza_ce_b0,setup_slack_ns,0.007522
cieza_ce_b0,synth_cells,55878
cieza_ce_b0,timed_endpoints,37474
cieza_ce_b0,wire_length_um,446053
cieza_ce_c0,bench_cycles,148710
cieza_ce_c0,bench_pass_cycles,18432
cieza_ce_c0,bench_spatial_columns,6
cieza_ce_c0,cell_area_um2,9343.68
cieza_ce_c0,core_area_um2,57849.7
cieza_ce_c0,die_area_um2,58372.7
cieza_ce_c0,excepted_endpoints,324
cieza_ce_c0,exceptions,28
cieza_ce_c0,hold_slack_ns,0.003273
cieza_ce_c0,max_delays_ns,3.938
cieza_ce_c0,pass_cycles_at_eight_columns,13824
cieza_ce_c0,period_ns,0.938
cieza_ce_c0,power_mw,72.5924
cieza_ce_c0,setup_slack_ns,0.111731
cieza_ce_c0,synth_cells,55878
cieza_ce_c0,timed_endpoints,37480
cieza_ce_c0,wire_length_um,450683
cieza_ce_c0_1200,bench_cycles,148819
cieza_ce_c0_1200,bench_pass_cycles,18432
cieza_ce_c0_1200,bench_spatial_columns,6
cieza_ce_c0_1200,cell_area_um2,9343.68
cieza_ce_c0_1200,core_area_um2,57849.7
cieza_ce_c0_1200,die_area_um2,58372.7
cieza_ce_c0_1200,excepted_endpoints,324
cieza_ce_c0_1200,exceptions,28
cieza_ce_c0_1200,hold_slack_ns,0.003273
cieza_ce_c0_1200,max_delays_ns,3.833
cieza_ce_c0_1200,pass_cycles_at_eight_columns,13824
cieza_ce_c0_1200,period_ns,0.833
cieza_ce_c0_1200,power_mw,81.5263
cieza_ce_c0_1200,setup_slack_ns,0.006731
cieza_ce_c0_1200,synth_cells,55878
cieza_ce_c0_1200,timed_endpoints,37480
cieza_ce_c0_1200,wire_length_um,450683
cieza_ce_c1,bench_cycles,148710
cieza_ce_c1,bench_pass_cycles,18432
cieza_ce_c1,bench_spatial_columns,6
cieza_ce_c1,cell_area_um2,9343.68
cieza_ce_c1,core_area_um2,57849.7
cieza_ce_c1,die_area_um2,58372.7
cieza_ce_c1,excepted_endpoints,328
cieza_ce_c1,exceptions,30
cieza_ce_c1,hold_slack_ns,0.003256
cieza_ce_c1,max_delays_ns,3.938
cieza_ce_c1,pass_cycles_at_eight_columns,13824
cieza_ce_c1,period_ns,0.938
cieza_ce_c1,power_mw,72.5935
cieza_ce_c1,setup_slack_ns,0.111676
cieza_ce_c1,synth_cells,55859
cieza_ce_c1,timed_endpoints,37486
cieza_ce_c1,wire_length_um,451265
cieza_ce_c1_1200,bench_cycles,148819
cieza_ce_c1_1200,bench_pass_cycles,18432
cieza_ce_c1_1200,bench_spatial_columns,6
cieza_ce_c1_1200,cell_area_um2,9343.68
cieza_ce_c1_1200,core_area_um2,57849.7
cieza_ce_c1_1200,die_area_um2,58372.7
cieza_ce_c1_1200,excepted_endpoints,328
cieza_ce_c1_1200,exceptions,30
cieza_ce_c1_1200,hold_slack_ns,0.003256
cieza_ce_c1_1200,max_delays_ns,3.833
cieza_ce_c1_1200,pass_cycles_at_eight_columns,13824
cieza_ce_c1_1200,period_ns,0.833
cieza_ce_c1_1200,power_mw,81.5275
cieza_ce_c1_1200,setup_slack_ns,0.006676
cieza_ce_c1_1200,synth_cells,55859
cieza_ce_c1_1200,timed_endpoints,37486
cieza_ce_c1_1200,wire_length_um,451265
cieza_ce_c2,bench_cycles,148710
cieza_ce_c2,bench_pass_cycles,18432
cieza_ce_c2,bench_spatial_columns,6
cieza_ce_c2,cell_area_um2,9343.68
cieza_ce_c2,core_area_um2,57849.7
cieza_ce_c2,die_area_um2,58372.7
cieza_ce_c2,excepted_endpoints,343
cieza_ce_c2,exceptions,31
cieza_ce_c2,hold_slack_ns,-0.156239
cieza_ce_c2,max_delays_ns,13.938
cieza_ce_c2,pass_cycles_at_eight_columns,13824
cieza_ce_c2,period_ns,0.938
cieza_ce_c2,power_mw,72.5937
cieza_ce_c2,setup_slack_ns,0.111676
cieza_ce_c2,synth_cells,55861
cieza_ce_c2,timed_endpoints,46182
cieza_ce_c2,wire_length_um,451346
cieza_ce_c2_1200,bench_cycles,148819
cieza_ce_c2_1200,bench_pass_cycles,18432
cieza_ce_c2_1200,bench_spatial_columns,6
cieza_ce_c2_1200,cell_area_um2,9343.68
cieza_ce_c2_1200,core_area_um2,57849.7
cieza_ce_c2_1200,die_area_um2,58372.7
cieza_ce_c2_1200,excepted_endpoints,343
cieza_ce_c2_1200,exceptions,31
cieza_ce_c2_1200,hold_slack_ns,-0.156239
cieza_ce_c2_1200,max_delays_ns,13.833
cieza_ce_c2_1200,pass_cycles_at_eight_columns,13824
cieza_ce_c2_1200,period_ns,0.833
cieza_ce_c2_1200,power_mw,81.5277
cieza_ce_c2_1200,setup_slack_ns,0.006676
cieza_ce_c2_1200,synth_cells,55861
cieza_ce_c2_1200,timed_endpoints,46182
cieza_ce_c2_1200,wire_length_um,451346
