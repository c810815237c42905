name,figure,value
naivasha_ici,bench_cycles,71920
naivasha_ici,bench_latency_cycles,27688
naivasha_ici,cell_area_um2,681752
naivasha_ici,core_area_um2,6.62886e+06
naivasha_ici,die_area_um2,6.77194e+06
naivasha_ici,excepted_endpoints,2942
naivasha_ici,exceptions,12
naivasha_ici,hold_slack_ns,0.063897
naivasha_ici,max_delays_ns,71.7708
naivasha_ici,period_ns,10.9375
naivasha_ici,power_mw,12.0478
naivasha_ici,setup_slack_ns,0.885803
naivasha_ici,synth_cells,35894
naivasha_ici,timed_endpoints,23539
naivasha_ici,wire_length_um,2.97967e+06
naivasha_ici_114,bench_cycles,71928
naivasha_ici_114,bench_latency_cycles,27696
naivasha_ici_114,cell_area_um2,687868
naivasha_ici_114,core_area_um2,6.62886e+06
naivasha_ici_114,die_area_um2,6.77194e+06
naivasha_ici_114,excepted_endpoints,3756
naivasha_ici_114,exceptions,14
naivasha_ici_114,hold_slack_ns,0.066483
naivasha_ici_114,max_delays_ns,69.5833
naivasha_ici_114,multicycles,3
naivasha_ici_114,period_ns,8.75
naivasha_ici_114,power_mw,15.2567
naivasha_ici_114,setup_slack_ns,0.204648
naivasha_ici_114,synth_cells,36093
naivasha_ici_114,timed_endpoints,23679
naivasha_ici_114,wire_length_um,3.1191e+06
naivasha_ici_compact,bench_cycles,71928
naivasha_ici_compact,bench_latency_cycles,27696
naivasha_ici_compact,cell_area_um2,684208
naivasha_ici_compact,core_area_um2,4.66664e+06
naivasha_ici_compact,die_area_um2,4.7612e+06
naivasha_ici_compact,excepted_endpoints,3756
naivasha_ici_compact,exceptions,14
naivasha_ici_compact,hold_slack_ns,0.060612
naivasha_ici_compact,max_delays_ns,69.5833
naivasha_ici_compact,multicycles,3
naivasha_ici_compact,period_ns,8.75
naivasha_ici_compact,power_mw,15.0335
naivasha_ici_compact,setup_slack_ns,0.409733
naivasha_ici_compact,synth_cells,36093
naivasha_ici_compact,timed_endpoints,23679
naivasha_ici_compact,wire_length_um,2.79678e+06
naivasha_ici_mbist,bench_cycles,71928
naivasha_ici_mbist,bench_latency_cycles,27696
naivasha_ici_mbist,bench_mbist_cycles,81923
naivasha_ici_mbist,bench_mbist_from_ns,730.625
naivasha_ici_mbist,bench_mbist_to_ns,717557
naivasha_ici_mbist,cell_area_um2,701262
naivasha_ici_mbist,core_area_um2,4.66664e+06
naivasha_ici_mbist,die_area_um2,4.7612e+06
naivasha_ici_mbist,excepted_endpoints,3928
naivasha_ici_mbist,exceptions,14
naivasha_ici_mbist,hold_slack_ns,0.073914
naivasha_ici_mbist,max_delays_ns,69.5833
naivasha_ici_mbist,multicycles,3
naivasha_ici_mbist,period_ns,8.75
naivasha_ici_mbist,power_mw,24.0183
naivasha_ici_mbist,setup_slack_ns,0.452954
naivasha_ici_mbist,synth_cells,37380
naivasha_ici_mbist,timed_endpoints,23971
naivasha_ici_mbist,wire_length_um,2.85815e+06
