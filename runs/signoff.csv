name,figure,value
pitaya_engine,bench_chroma_per_cycle_predicting,5.988
pitaya_engine,bench_chroma_per_cycle_unit,3.952
pitaya_engine,bench_cycles,21295
pitaya_engine,bench_idle_end_ns,5857.14
pitaya_engine,bench_idle_start_ns,4039.6
pitaya_engine,bench_ref_block_cycles,17
pitaya_engine,bench_ref_block_cycles_max,17
pitaya_engine,bench_ref_blocks_timed,64
pitaya_engine,bench_workload_end_ns,19339.9
pitaya_engine,bench_workload_start_ns,25.907
pitaya_engine,cell_area_um2,4403.19
pitaya_engine,core_area_um2,12572.9
pitaya_engine,die_area_um2,13086.2
pitaya_engine,excepted_endpoints,0
pitaya_engine,exceptions,1
pitaya_engine,hold_slack_ns,0.0115
pitaya_engine,period_ns,0.909
pitaya_engine,power_mw,34.643
pitaya_engine,setup_slack_ns,0.025119
pitaya_engine,synth_cells,25269
pitaya_engine,timed_endpoints,41936
pitaya_engine,wire_length_um,223529
pitaya_engine_eco,bench_chroma_per_cycle_predicting,5.988
pitaya_engine_eco,bench_chroma_per_cycle_unit,3.952
pitaya_engine_eco,bench_cycles,21295
pitaya_engine_eco,bench_idle_end_ns,5857.14
pitaya_engine_eco,bench_idle_start_ns,4039.6
pitaya_engine_eco,bench_ref_block_cycles,17
pitaya_engine_eco,bench_ref_block_cycles_max,17
pitaya_engine_eco,bench_ref_blocks_timed,64
pitaya_engine_eco,bench_workload_end_ns,19339.9
pitaya_engine_eco,bench_workload_start_ns,25.907
pitaya_engine_eco,cell_area_um2,4409.47
pitaya_engine_eco,core_area_um2,12572.9
pitaya_engine_eco,die_area_um2,13086.2
pitaya_engine_eco,excepted_endpoints,0
pitaya_engine_eco,exceptions,1
pitaya_engine_eco,hold_slack_ns,0.014974
pitaya_engine_eco,period_ns,0.87
pitaya_engine_eco,power_mw,35.4343
pitaya_engine_eco,setup_slack_ns,0.021077
pitaya_engine_eco,synth_cells,25269
pitaya_engine_eco,timed_endpoints,41936
pitaya_engine_eco,wire_length_um,223591
pitaya_linebuf,bench_cycles,31296
pitaya_linebuf,bench_read_latency_cycles,2
pitaya_linebuf,cell_area_um2,544.563
pitaya_linebuf,core_area_um2,25897
pitaya_linebuf,die_area_um2,26719.3
pitaya_linebuf,excepted_endpoints,0
pitaya_linebuf,exceptions,1
pitaya_linebuf,hold_slack_ns,0.018736
pitaya_linebuf,period_ns,0.909
pitaya_linebuf,power_mw,61.4135
pitaya_linebuf,setup_slack_ns,0.066298
pitaya_linebuf,synth_cells,2781
pitaya_linebuf,timed_endpoints,6765
pitaya_linebuf,wire_length_um,186836
pitaya_linebuf_eco,bench_cycles,31296
pitaya_linebuf_eco,bench_read_latency_cycles,2
pitaya_linebuf_eco,cell_area_um2,544.563
pitaya_linebuf_eco,core_area_um2,25897
pitaya_linebuf_eco,die_area_um2,26719.3
pitaya_linebuf_eco,excepted_endpoints,0
pitaya_linebuf_eco,exceptions,1
pitaya_linebuf_eco,hold_slack_ns,0.018736
pitaya_linebuf_eco,period_ns,0.87
pitaya_linebuf_eco,power_mw,62.6857
pitaya_linebuf_eco,setup_slack_ns,0.057498
pitaya_linebuf_eco,synth_cells,2781
pitaya_linebuf_eco,timed_endpoints,6765
pitaya_linebuf_eco,wire_length_um,186836
pitaya_top,bench_chroma_per_cycle_predicting,5.988
pitaya_top,bench_chroma_per_cycle_unit,3.952
pitaya_top,bench_cycles,21295
pitaya_top,bench_idle_end_ns,5857.14
pitaya_top,bench_idle_start_ns,4039.6
pitaya_top,bench_ref_block_cycles,17
pitaya_top,bench_ref_block_cycles_max,17
pitaya_top,bench_ref_blocks_timed,64
pitaya_top,bench_workload_end_ns,19339.9
pitaya_top,bench_workload_start_ns,25.907
pitaya_top,cell_area_um2,2195.97
pitaya_top,core_area_um2,99714.5
pitaya_top,die_area_um2,100408
pitaya_top,excepted_endpoints,18
pitaya_top,exceptions,4
pitaya_top,hold_slack_ns,0.016496
pitaya_top,max_delays_ns,10.909
pitaya_top,period_ns,0.909
pitaya_top,power_mw,206.316
pitaya_top,setup_slack_ns,0.03301
pitaya_top,synth_cells,10762
pitaya_top,timed_endpoints,28344
pitaya_top,wire_length_um,251246
pitaya_top_eco,bench_chroma_per_cycle_predicting,5.988
pitaya_top_eco,bench_chroma_per_cycle_unit,3.952
pitaya_top_eco,bench_cycles,21295
pitaya_top_eco,bench_idle_end_ns,5857.14
pitaya_top_eco,bench_idle_start_ns,4039.6
pitaya_top_eco,bench_ref_block_cycles,17
pitaya_top_eco,bench_ref_block_cycles_max,17
pitaya_top_eco,bench_ref_blocks_timed,64
pitaya_top_eco,bench_workload_end_ns,19339.9
pitaya_top_eco,bench_workload_start_ns,25.907
pitaya_top_eco,cell_area_um2,2220.49
pitaya_top_eco,core_area_um2,99714.5
pitaya_top_eco,die_area_um2,100408
pitaya_top_eco,excepted_endpoints,18
pitaya_top_eco,exceptions,4
pitaya_top_eco,hold_slack_ns,0.016496
pitaya_top_eco,max_delays_ns,10.87
pitaya_top_eco,period_ns,0.87
pitaya_top_eco,power_mw,211.042
pitaya_top_eco,setup_slack_ns,0.026237
pitaya_top_eco,synth_cells,10762
pitaya_top_eco,timed_endpoints,28344
pitaya_top_eco,wire_length_um,251405
