name,figure,value
adapt,bench_input_stop_read_cycles,9204
adapt,bench_lane_symbols_per_cycle,3.2
adapt,bench_llr_latency_cycles,88
adapt,bench_ready_low_cycles,0
adapt,bench_soft_llr_percent,1.6
adapt,bench_stat_drops,616
adapt,bench_steady_end_ns,5525.4
adapt,bench_steady_start_ns,2060.1
adapt,bench_sync_before_ready_cycles,5
adapt,bench_sync_lane_symbols_per_cycle,3.2
adapt,bench_sync_llr_latency_cycles,88
adapt,bench_sync_ready_low_cycles,0
adapt,cell_area_um2,2697.39
adapt,core_area_um2,7318.69
adapt,die_area_um2,7533.08
adapt,excepted_endpoints,0
adapt,exceptions,2
adapt,hold_slack_ns,0.011852
adapt,period_ns,0.952
adapt,power_mw,23.0648
adapt,setup_slack_ns,0.026359
adapt,synth_cells,16583
adapt,timed_endpoints,12958
adapt,wire_length_um,114240
adapt_g110,bench_input_stop_read_cycles,9072
adapt_g110,bench_lane_symbols_per_cycle,3.2
adapt_g110,bench_llr_latency_cycles,88
adapt_g110,bench_ready_low_cycles,0
adapt_g110,bench_soft_llr_percent,1.7
adapt_g110,bench_stat_drops,616
adapt_g110,bench_steady_end_ns,5334.9
adapt_g110,bench_steady_start_ns,2026.2
adapt_g110,bench_sync_before_ready_cycles,5
adapt_g110,bench_sync_lane_symbols_per_cycle,3.2
adapt_g110,bench_sync_llr_latency_cycles,88
adapt_g110,bench_sync_ready_low_cycles,0
adapt_g110,cell_area_um2,2727.63
adapt_g110,core_area_um2,7318.69
adapt_g110,die_area_um2,7533.08
adapt_g110,excepted_endpoints,0
adapt_g110,exceptions,2
adapt_g110,hold_slack_ns,0.013445
adapt_g110,period_ns,0.909
adapt_g110,power_mw,23.6215
adapt_g110,setup_slack_ns,0.00644
adapt_g110,synth_cells,16525
adapt_g110,timed_endpoints,12958
adapt_g110,wire_length_um,113576
adapt_spare,bench_input_stop_read_cycles,9204
adapt_spare,bench_lane_symbols_per_cycle,3.2
adapt_spare,bench_llr_latency_cycles,88
adapt_spare,bench_ready_low_cycles,0
adapt_spare,bench_soft_llr_percent,1.6
adapt_spare,bench_stat_drops,616
adapt_spare,bench_steady_end_ns,5525.4
adapt_spare,bench_steady_start_ns,2060.1
adapt_spare,bench_sync_before_ready_cycles,5
adapt_spare,bench_sync_lane_symbols_per_cycle,3.2
adapt_spare,bench_sync_llr_latency_cycles,88
adapt_spare,bench_sync_ready_low_cycles,0
adapt_spare,cell_area_um2,2726.78
adapt_spare,core_area_um2,7318.69
adapt_spare,die_area_um2,7533.08
adapt_spare,excepted_endpoints,0
adapt_spare,exceptions,2
adapt_spare,hold_slack_ns,0.011853
adapt_spare,period_ns,0.952
adapt_spare,power_mw,23.065
adapt_spare,setup_slack_ns,0.02633
adapt_spare,synth_cells,16583
adapt_spare,timed_endpoints,12958
adapt_spare,wire_length_um,114542
lane,bench_input_stop_read_cycles,9204
lane,bench_lane_symbols_per_cycle,3.2
lane,bench_llr_latency_cycles,88
lane,bench_ready_low_cycles,0
lane,bench_soft_llr_percent,1.6
lane,bench_stat_drops,616
lane,bench_steady_end_ns,5525.4
lane,bench_steady_start_ns,2060.1
lane,bench_sync_before_ready_cycles,5
lane,bench_sync_lane_symbols_per_cycle,3.2
lane,bench_sync_llr_latency_cycles,88
lane,bench_sync_ready_low_cycles,0
lane,cell_area_um2,5831.2
lane,core_area_um2,12048.7
lane,die_area_um2,12297.6
lane,excepted_endpoints,0
lane,exceptions,2
lane,hold_slack_ns,0.012024
lane,period_ns,0.952
lane,power_mw,52.3389
lane,setup_slack_ns,0.014912
lane,synth_cells,32645
lane,timed_endpoints,29684
lane,wire_length_um,216441
lane_eco,bench_input_stop_read_cycles,9204
lane_eco,bench_lane_symbols_per_cycle,3.2
lane_eco,bench_llr_latency_cycles,88
lane_eco,bench_ready_low_cycles,0
lane_eco,bench_soft_llr_percent,1.6
lane_eco,bench_stat_drops,616
lane_eco,bench_steady_end_ns,5525.4
lane_eco,bench_steady_start_ns,2060.1
lane_eco,bench_sync_before_ready_cycles,5
lane_eco,bench_sync_lane_symbols_per_cycle,3.2
lane_eco,bench_sync_llr_latency_cycles,88
lane_eco,bench_sync_ready_low_cycles,0
lane_eco,cell_area_um2,5835.05
lane_eco,core_area_um2,12048.7
lane_eco,die_area_um2,12297.6
lane_eco,excepted_endpoints,0
lane_eco,exceptions,2
lane_eco,hold_slack_ns,0.012024
lane_eco,period_ns,0.952
lane_eco,power_mw,52.3935
lane_eco,setup_slack_ns,0.01395
lane_eco,synth_cells,32129
lane_eco,timed_endpoints,29684
lane_eco,wire_length_um,216614
lane_g110,bench_input_stop_read_cycles,9072
lane_g110,bench_lane_symbols_per_cycle,3.2
lane_g110,bench_llr_latency_cycles,88
lane_g110,bench_ready_low_cycles,0
lane_g110,bench_soft_llr_percent,1.7
lane_g110,bench_stat_drops,616
lane_g110,bench_steady_end_ns,5334.9
lane_g110,bench_steady_start_ns,2026.2
lane_g110,bench_sync_before_ready_cycles,5
lane_g110,bench_sync_lane_symbols_per_cycle,3.2
lane_g110,bench_sync_llr_latency_cycles,88
lane_g110,bench_sync_ready_low_cycles,0
lane_g110,cell_area_um2,5820.41
lane_g110,core_area_um2,12048.7
lane_g110,die_area_um2,12297.6
lane_g110,excepted_endpoints,0
lane_g110,exceptions,2
lane_g110,hold_slack_ns,0.012293
lane_g110,period_ns,0.909
lane_g110,power_mw,53.6907
lane_g110,setup_slack_ns,0.014674
lane_g110,synth_cells,32129
lane_g110,timed_endpoints,29684
lane_g110,wire_length_um,216107
lane_spare,bench_input_stop_read_cycles,9204
lane_spare,bench_lane_symbols_per_cycle,3.2
lane_spare,bench_llr_latency_cycles,88
lane_spare,bench_ready_low_cycles,0
lane_spare,bench_soft_llr_percent,1.6
lane_spare,bench_stat_drops,616
lane_spare,bench_steady_end_ns,5525.4
lane_spare,bench_steady_start_ns,2060.1
lane_spare,bench_sync_before_ready_cycles,5
lane_spare,bench_sync_lane_symbols_per_cycle,3.2
lane_spare,bench_sync_llr_latency_cycles,88
lane_spare,bench_sync_ready_low_cycles,0
lane_spare,cell_area_um2,5887.3
lane_spare,core_area_um2,12048.7
lane_spare,die_area_um2,12297.6
lane_spare,excepted_endpoints,0
lane_spare,exceptions,2
lane_spare,hold_slack_ns,0.012036
lane_spare,period_ns,0.952
lane_spare,power_mw,52.3946
lane_spare,setup_slack_ns,0.014022
lane_spare,synth_cells,32129
lane_spare,timed_endpoints,29684
lane_spare,wire_length_um,217171
slice,bench_input_stop_read_cycles,9204
slice,bench_lane_symbols_per_cycle,3.2
slice,bench_llr_latency_cycles,88
slice,bench_ready_low_cycles,0
slice,bench_soft_llr_percent,1.6
slice,bench_stat_drops,616
slice,bench_steady_end_ns,5525.4
slice,bench_steady_start_ns,2060.1
slice,bench_sync_before_ready_cycles,5
slice,bench_sync_lane_symbols_per_cycle,3.2
slice,bench_sync_llr_latency_cycles,88
slice,bench_sync_ready_low_cycles,0
slice,cell_area_um2,713.706
slice,core_area_um2,76338.4
slice,die_area_um2,77000.6
slice,excepted_endpoints,529
slice,exceptions,15
slice,hold_slack_ns,0.005683
slice,max_delays_ns,1.428
slice,period_ns,0.952
slice,power_mw,234.765
slice,setup_slack_ns,0.092856
slice,synth_cells,2377
slice,timed_endpoints,4391
slice,wire_length_um,86888.9
slice_crossing,bench_input_stop_read_cycles,9204
slice_crossing,bench_lane_symbols_per_cycle,3.2
slice_crossing,bench_llr_latency_cycles,88
slice_crossing,bench_ready_low_cycles,0
slice_crossing,bench_soft_llr_percent,1.6
slice_crossing,bench_stat_drops,616
slice_crossing,bench_steady_end_ns,5525.4
slice_crossing,bench_steady_start_ns,2060.1
slice_crossing,bench_sync_before_ready_cycles,5
slice_crossing,bench_sync_lane_symbols_per_cycle,3.2
slice_crossing,bench_sync_llr_latency_cycles,88
slice_crossing,bench_sync_ready_low_cycles,0
slice_crossing,cell_area_um2,819.381
slice_crossing,core_area_um2,76338.4
slice_crossing,die_area_um2,77000.6
slice_crossing,excepted_endpoints,541
slice_crossing,exceptions,15
slice_crossing,hold_slack_ns,0.010719
slice_crossing,max_delays_ns,1.428
slice_crossing,period_ns,0.952
slice_crossing,power_mw,235.066
slice_crossing,setup_slack_ns,0.148247
slice_crossing,synth_cells,2373
slice_crossing,timed_endpoints,4419
slice_crossing,wire_length_um,95305.7
slice_crossing_g110,bench_input_stop_read_cycles,9072
slice_crossing_g110,bench_lane_symbols_per_cycle,3.2
slice_crossing_g110,bench_llr_latency_cycles,88
slice_crossing_g110,bench_ready_low_cycles,0
slice_crossing_g110,bench_soft_llr_percent,1.7
slice_crossing_g110,bench_stat_drops,616
slice_crossing_g110,bench_steady_end_ns,5334.9
slice_crossing_g110,bench_steady_start_ns,2026.2
slice_crossing_g110,bench_sync_before_ready_cycles,5
slice_crossing_g110,bench_sync_lane_symbols_per_cycle,3.2
slice_crossing_g110,bench_sync_llr_latency_cycles,88
slice_crossing_g110,bench_sync_ready_low_cycles,0
slice_crossing_g110,cell_area_um2,817.355
slice_crossing_g110,core_area_um2,76338.4
slice_crossing_g110,die_area_um2,77000.6
slice_crossing_g110,excepted_endpoints,541
slice_crossing_g110,exceptions,15
slice_crossing_g110,hold_slack_ns,0.008614
slice_crossing_g110,max_delays_ns,1.3635
slice_crossing_g110,period_ns,0.909
slice_crossing_g110,power_mw,240.914
slice_crossing_g110,setup_slack_ns,0.073837
slice_crossing_g110,synth_cells,2373
slice_crossing_g110,timed_endpoints,4419
slice_crossing_g110,wire_length_um,93925.1
slice_eco,bench_input_stop_read_cycles,9204
slice_eco,bench_lane_symbols_per_cycle,3.2
slice_eco,bench_llr_latency_cycles,88
slice_eco,bench_ready_low_cycles,0
slice_eco,bench_soft_llr_percent,1.6
slice_eco,bench_stat_drops,616
slice_eco,bench_steady_end_ns,5525.4
slice_eco,bench_steady_start_ns,2060.1
slice_eco,bench_sync_before_ready_cycles,5
slice_eco,bench_sync_lane_symbols_per_cycle,3.2
slice_eco,bench_sync_llr_latency_cycles,88
slice_eco,bench_sync_ready_low_cycles,0
slice_eco,cell_area_um2,713.706
slice_eco,core_area_um2,76338.4
slice_eco,die_area_um2,77000.6
slice_eco,excepted_endpoints,529
slice_eco,exceptions,15
slice_eco,hold_slack_ns,0.005683
slice_eco,max_delays_ns,1.428
slice_eco,period_ns,0.952
slice_eco,power_mw,234.924
slice_eco,setup_slack_ns,0.092856
slice_eco,synth_cells,2377
slice_eco,timed_endpoints,4391
slice_eco,wire_length_um,86888.9
slice_g110,bench_input_stop_read_cycles,9072
slice_g110,bench_lane_symbols_per_cycle,3.2
slice_g110,bench_llr_latency_cycles,88
slice_g110,bench_ready_low_cycles,0
slice_g110,bench_soft_llr_percent,1.7
slice_g110,bench_stat_drops,616
slice_g110,bench_steady_end_ns,5334.9
slice_g110,bench_steady_start_ns,2026.2
slice_g110,bench_sync_before_ready_cycles,5
slice_g110,bench_sync_lane_symbols_per_cycle,3.2
slice_g110,bench_sync_llr_latency_cycles,88
slice_g110,bench_sync_ready_low_cycles,0
slice_g110,cell_area_um2,841.368
slice_g110,core_area_um2,76338.4
slice_g110,die_area_um2,77000.6
slice_g110,excepted_endpoints,541
slice_g110,exceptions,15
slice_g110,hold_slack_ns,0.010342
slice_g110,max_delays_ns,1.3635
slice_g110,period_ns,0.909
slice_g110,power_mw,240.921
slice_g110,setup_slack_ns,0.107293
slice_g110,synth_cells,2379
slice_g110,timed_endpoints,4415
slice_g110,wire_length_um,92293.3
slice_metal,bench_input_stop_read_cycles,9204
slice_metal,bench_lane_symbols_per_cycle,3.2
slice_metal,bench_llr_latency_cycles,88
slice_metal,bench_ready_low_cycles,0
slice_metal,bench_soft_llr_percent,1.6
slice_metal,bench_stat_drops,616
slice_metal,bench_steady_end_ns,5525.4
slice_metal,bench_steady_start_ns,2060.1
slice_metal,bench_sync_before_ready_cycles,5
slice_metal,bench_sync_lane_symbols_per_cycle,3.2
slice_metal,bench_sync_llr_latency_cycles,88
slice_metal,bench_sync_ready_low_cycles,0
slice_metal,cell_area_um2,772.492
slice_metal,core_area_um2,76338.4
slice_metal,die_area_um2,77000.6
slice_metal,excepted_endpoints,541
slice_metal,exceptions,15
slice_metal,hold_slack_ns,0.00582
slice_metal,max_delays_ns,1.428
slice_metal,period_ns,0.952
slice_metal,power_mw,234.938
slice_metal,setup_slack_ns,0.092708
slice_metal,synth_cells,2384
slice_metal,timed_endpoints,4415
slice_metal,wire_length_um,88608.9
slice_spare,bench_input_stop_read_cycles,9204
slice_spare,bench_lane_symbols_per_cycle,3.2
slice_spare,bench_llr_latency_cycles,88
slice_spare,bench_ready_low_cycles,0
slice_spare,bench_soft_llr_percent,1.6
slice_spare,bench_stat_drops,616
slice_spare,bench_steady_end_ns,5525.4
slice_spare,bench_steady_start_ns,2060.1
slice_spare,bench_sync_before_ready_cycles,5
slice_spare,bench_sync_lane_symbols_per_cycle,3.2
slice_spare,bench_sync_llr_latency_cycles,88
slice_spare,bench_sync_ready_low_cycles,0
slice_spare,cell_area_um2,772.492
slice_spare,core_area_um2,76338.4
slice_spare,die_area_um2,77000.6
slice_spare,excepted_endpoints,529
slice_spare,exceptions,15
slice_spare,hold_slack_ns,0.005683
slice_spare,max_delays_ns,1.428
slice_spare,period_ns,0.952
slice_spare,power_mw,234.929
slice_spare,setup_slack_ns,0.092854
slice_spare,synth_cells,2377
slice_spare,timed_endpoints,4391
slice_spare,wire_length_um,87167.4
