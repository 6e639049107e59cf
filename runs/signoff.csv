name,figure,value
ibiza_gnn,bench_event_cycles,8634
ibiza_gnn,bench_gather_cycles,5
ibiza_gnn,bench_lanes,3
ibiza_gnn,bench_latency_cycles,12000
ibiza_gnn,cell_area_um2,15124.1
ibiza_gnn,core_area_um2,52488
ibiza_gnn,die_area_um2,54606.2
ibiza_gnn,excepted_endpoints,4
ibiza_gnn,exceptions,5
ibiza_gnn,hold_slack_ns,0.011477
ibiza_gnn,latency_lane_cycles,36000
ibiza_gnn,max_delays_ns,10.666
ibiza_gnn,period_ns,0.666
ibiza_gnn,power_mw,103.933
ibiza_gnn,setup_slack_ns,0.013393
ibiza_gnn,synth_cells,84992
ibiza_gnn,timed_endpoints,86717
ibiza_gnn,wire_length_um,1.39263e+06
ibiza_gnn_3_1,bench_event_cycles,8634
ibiza_gnn_3_1,bench_gather_cycles,5
ibiza_gnn_3_1,bench_lanes,3
ibiza_gnn_3_1,bench_latency_cycles,12000
ibiza_gnn_3_1,cell_area_um2,14888.6
ibiza_gnn_3_1,core_area_um2,52488
ibiza_gnn_3_1,die_area_um2,54606.2
ibiza_gnn_3_1,excepted_endpoints,4
ibiza_gnn_3_1,exceptions,6
ibiza_gnn_3_1,hold_slack_ns,0.008688
ibiza_gnn_3_1,latency_lane_cycles,36000
ibiza_gnn_3_1,max_delays_ns,10.666
ibiza_gnn_3_1,period_ns,0.666
ibiza_gnn_3_1,power_mw,102.897
ibiza_gnn_3_1,setup_slack_ns,0.007817
ibiza_gnn_3_1,synth_cells,84921
ibiza_gnn_3_1,timed_endpoints,70568
ibiza_gnn_3_1,wire_length_um,1.35088e+06
