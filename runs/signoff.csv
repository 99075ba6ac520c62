name,figure,value
sandbank_tr,bench_cycles,11137
sandbank_tr,bench_frame_cycles,2060
sandbank_tr,bench_loop_latency_cycles,6
sandbank_tr,bench_traffic_end_ns,11221
sandbank_tr,bench_traffic_start_ns,741
sandbank_tr,cell_area_um2,9493.68
sandbank_tr,core_area_um2,28100.9
sandbank_tr,die_area_um2,29568.2
sandbank_tr,excepted_endpoints,3904
sandbank_tr,exceptions,32
sandbank_tr,hold_slack_ns,0.000627
sandbank_tr,loop_latency_spread_cycles,0
sandbank_tr,max_delays_ns,0.65
sandbank_tr,period_ns,0.941
sandbank_tr,power_mw,85.4468
sandbank_tr,setup_slack_ns,0.011161
sandbank_tr,synth_cells,65068
sandbank_tr,timed_endpoints,37262
sandbank_tr,wire_length_um,461805
sandbank_tr_eco,bench_cycles,11137
sandbank_tr_eco,bench_frame_cycles,2060
sandbank_tr_eco,bench_loop_latency_cycles,6
sandbank_tr_eco,bench_traffic_end_ns,11221
sandbank_tr_eco,bench_traffic_start_ns,741
sandbank_tr_eco,cell_area_um2,9613.66
sandbank_tr_eco,core_area_um2,28012.3
sandbank_tr_eco,die_area_um2,29477.3
sandbank_tr_eco,excepted_endpoints,3988
sandbank_tr_eco,exceptions,32
sandbank_tr_eco,hold_slack_ns,0.0051
sandbank_tr_eco,loop_latency_spread_cycles,0
sandbank_tr_eco,max_delays_ns,0.65
sandbank_tr_eco,period_ns,0.941
sandbank_tr_eco,power_mw,85.6699
sandbank_tr_eco,setup_slack_ns,0.011136
sandbank_tr_eco,synth_cells,65707
sandbank_tr_eco,timed_endpoints,37654
sandbank_tr_eco,wire_length_um,475739
