name,figure,value
engine,bench_act_latency_cycles,4
engine,bench_dense_macs_per_cycle,320
engine,bench_depthwise_macs_per_cycle,72
engine,bench_grouped_g8_macs_per_cycle,246
engine,bench_grouped_macs_per_cycle,221
engine,bench_sustained_from_ns,762
engine,bench_sustained_to_ns,1814
engine,cell_area_um2,6289.64
engine,core_area_um2,53717.9
engine,die_area_um2,54724.7
engine,excepted_endpoints,0
engine,exceptions,6
engine,hold_slack_ns,0.0076
engine,period_ns,0.90909
engine,power_mw,112.738
engine,setup_slack_ns,0.043111
engine,synth_cells,22072
engine,timed_endpoints,70568
engine,wire_length_um,391854
tile,bench_act_latency_cycles,4
tile,bench_dense_macs_per_cycle,320
tile,bench_depthwise_macs_per_cycle,72
tile,bench_grouped_g8_macs_per_cycle,246
tile,bench_grouped_macs_per_cycle,221
tile,bench_sustained_from_ns,762
tile,bench_sustained_to_ns,1814
tile,cell_area_um2,2392.69
tile,core_area_um2,3687.69
tile,die_area_um2,3975.09
tile,excepted_endpoints,0
tile,exceptions,3
tile,hold_slack_ns,0.008752
tile,period_ns,0.90909
tile,power_mw,10.9975
tile,setup_slack_ns,0.008993
tile,synth_cells,13067
tile,timed_endpoints,17733
tile,wire_length_um,49641.3
