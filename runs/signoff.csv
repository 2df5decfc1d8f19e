name,figure,value
nlf_engine,bench_block_cycles,48445
nlf_engine,bench_latency_cycles,135421
nlf_engine,bench_mac_columns,8
nlf_engine,cell_area_um2,5803.03
nlf_engine,core_area_um2,20760.5
nlf_engine,die_area_um2,21424.4
nlf_engine,excepted_endpoints,0
nlf_engine,exceptions,1
nlf_engine,hold_slack_ns,0.009542
nlf_engine,period_ns,0.7407
nlf_engine,power_mw,36.726
nlf_engine,setup_slack_ns,0.014308
nlf_engine,synth_cells,32992
nlf_engine,timed_endpoints,37742
nlf_engine,wire_length_um,238336
nlf_top,bench_block_cycles,48445
nlf_top,bench_latency_cycles,135421
nlf_top,bench_mac_columns,8
nlf_top,block_cycles_x_columns,387560
nlf_top,cell_area_um2,8766.09
nlf_top,core_area_um2,165029
nlf_top,die_area_um2,173643
nlf_top,excepted_endpoints,16324
nlf_top,exceptions,25
nlf_top,hold_slack_ns,0.008322
nlf_top,latency_cycles_x_columns,1.08337e+06
nlf_top,max_delays_ns,10.7407
nlf_top,period_ns,0.7407
nlf_top,power_mw,188.289
nlf_top,setup_slack_ns,0.068084
nlf_top,synth_cells,39411
nlf_top,timed_endpoints,68712
nlf_top,wire_length_um,926628
nlf_top_eco,bench_block_cycles,48445
nlf_top_eco,bench_latency_cycles,135421
nlf_top_eco,bench_mac_columns,8
nlf_top_eco,block_cycles_x_columns,387560
nlf_top_eco,cell_area_um2,8726.96
nlf_top_eco,core_area_um2,165029
nlf_top_eco,die_area_um2,173643
nlf_top_eco,excepted_endpoints,16324
nlf_top_eco,exceptions,25
nlf_top_eco,hold_slack_ns,0.008845
nlf_top_eco,latency_cycles_x_columns,1.08337e+06
nlf_top_eco,max_delays_ns,10.7407
nlf_top_eco,period_ns,0.7407
nlf_top_eco,power_mw,337.218
nlf_top_eco,setup_slack_ns,0.056151
nlf_top_eco,synth_cells,39942
nlf_top_eco,timed_endpoints,68685
nlf_top_eco,wire_length_um,913361
