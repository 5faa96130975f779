name,figure,value
tile,bench_act_latency_cycles,4
tile,bench_dense_macs_per_cycle,320
tile,bench_depthwise_macs_per_cycle,60
tile,bench_grouped_g8_macs_per_cycle,216
tile,bench_grouped_macs_per_cycle,216
tile,cell_area_um2,2330.85
tile,core_area_um2,3687.69
tile,die_area_um2,3975.09
tile,excepted_endpoints,0
tile,exceptions,3
tile,hold_slack_ns,0.006477
tile,period_ns,0.90909
tile,power_mw,6.19316
tile,setup_slack_ns,0.015535
tile,synth_cells,13067
tile,timed_endpoints,17733
tile,wire_length_um,48624.7
