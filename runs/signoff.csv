name,figure,value
sandbank_tr,bench_cycles,11137
sandbank_tr,bench_frame_cycles,2060
sandbank_tr,bench_loop_latency_cycles,6
sandbank_tr,bench_traffic_end_ns,11221
sandbank_tr,bench_traffic_start_ns,741
sandbank_tr,cell_area_um2,9294.04
sandbank_tr,core_area_um2,26565.9
sandbank_tr,die_area_um2,27993.6
sandbank_tr,excepted_endpoints,3924
sandbank_tr,exceptions,32
sandbank_tr,hold_slack_ns,0.005129
sandbank_tr,loop_latency_spread_cycles,0
sandbank_tr,max_delays_ns,0.65
sandbank_tr,period_ns,0.941
sandbank_tr,power_mw,63.584
sandbank_tr,setup_slack_ns,0.00917
sandbank_tr,synth_cells,57889
sandbank_tr,timed_endpoints,37910
sandbank_tr,wire_length_um,458178
