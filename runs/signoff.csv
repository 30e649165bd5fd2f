name,figure,value
cieza_ce,bench_cycles,148710
cieza_ce,bench_pass_cycles,18432
cieza_ce,bench_spatial_columns,6
cieza_ce,cell_area_um2,9118.33
cieza_ce,core_area_um2,57849.7
cieza_ce,die_area_um2,58372.7
cieza_ce,excepted_endpoints,320
cieza_ce,exceptions,26
cieza_ce,hold_slack_ns,0.002967
cieza_ce,max_delays_ns,3.938
cieza_ce,pass_cycles_at_eight_columns,13824
cieza_ce,period_ns,0.938
cieza_ce,power_mw,71.8345
cieza_ce,setup_slack_ns,0.011564
cieza_ce,synth_cells,55947
cieza_ce,timed_endpoints,37468
cieza_ce,wire_length_um,441691
