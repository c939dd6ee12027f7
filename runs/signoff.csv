name,figure,value
sahand_doc,bench_cycles,25741
sahand_doc,bench_latency_excess_clocks,72
sahand_doc,bench_latency_spread_clocks,0
sahand_doc,bench_pairs_per_clock,1
sahand_doc,cell_area_um2,625083
sahand_doc,core_area_um2,4.23679e+06
sahand_doc,die_area_um2,4.34677e+06
sahand_doc,excepted_endpoints,870
sahand_doc,exceptions,18
sahand_doc,hold_slack_ns,0.021075
sahand_doc,max_delays_ns,12.35
sahand_doc,period_ns,12.35
sahand_doc,power_mw,150.727
sahand_doc,setup_slack_ns,-0.08243
sahand_doc,synth_cells,50223
sahand_doc,timed_endpoints,50294
sahand_doc,wire_length_um,3.11023e+06
