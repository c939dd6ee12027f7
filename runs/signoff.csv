name,figure,value
sahand_doc,bench_cycles,25741
sahand_doc,bench_latency_excess_clocks,72
sahand_doc,bench_latency_spread_clocks,0
sahand_doc,bench_pairs_per_clock,1
sahand_doc,cell_area_um2,656573
sahand_doc,core_area_um2,4.09575e+06
sahand_doc,die_area_um2,4.20361e+06
sahand_doc,excepted_endpoints,872
sahand_doc,exceptions,18
sahand_doc,hold_slack_ns,0.039098
sahand_doc,max_delays_ns,12.35
sahand_doc,period_ns,12.35
sahand_doc,power_mw,154.712
sahand_doc,setup_slack_ns,0.400727
sahand_doc,synth_cells,52471
sahand_doc,timed_endpoints,54042
sahand_doc,wire_length_um,3.26626e+06
sahand_doc_revb,bench_cycles,25741
sahand_doc_revb,bench_latency_excess_clocks,72
sahand_doc_revb,bench_latency_spread_clocks,0
sahand_doc_revb,bench_pairs_per_clock,1
sahand_doc_revb,cell_area_um2,653547
sahand_doc_revb,core_area_um2,4.09575e+06
sahand_doc_revb,die_area_um2,4.20361e+06
sahand_doc_revb,excepted_endpoints,890
sahand_doc_revb,exceptions,18
sahand_doc_revb,hold_slack_ns,0.037659
sahand_doc_revb,max_delays_ns,12.35
sahand_doc_revb,period_ns,12.35
sahand_doc_revb,power_mw,154.191
sahand_doc_revb,setup_slack_ns,0.678798
sahand_doc_revb,synth_cells,52504
sahand_doc_revb,timed_endpoints,54033
sahand_doc_revb,wire_length_um,3.2322e+06
