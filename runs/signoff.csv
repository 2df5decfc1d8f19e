name,figure,value
nlf_engine,bench_block_cycles,48445
nlf_engine,bench_latency_cycles,135421
nlf_engine,bench_mac_columns,8
nlf_engine,cell_area_um2,5885.04
nlf_engine,core_area_um2,20760.5
nlf_engine,die_area_um2,21424.4
nlf_engine,excepted_endpoints,0
nlf_engine,exceptions,1
nlf_engine,hold_slack_ns,0.005779
nlf_engine,period_ns,0.7407
nlf_engine,power_mw,71.1453
nlf_engine,setup_slack_ns,0.015929
nlf_engine,synth_cells,33306
nlf_engine,timed_endpoints,37687
nlf_engine,wire_length_um,233483
