name,figure,value
inanga_hdn,bench_histogram_interval_cycles,33
inanga_hdn,bench_latency_cycles,18
inanga_hdn,cell_area_um2,4931.64
inanga_hdn,core_area_um2,76179.9
inanga_hdn,die_area_um2,78634
inanga_hdn,excepted_endpoints,4
inanga_hdn,exceptions,6
inanga_hdn,hold_slack_ns,0.00848
inanga_hdn,max_delays_ns,0.941176
inanga_hdn,period_ns,0.941176
inanga_hdn,power_mw,65.1727
inanga_hdn,setup_slack_ns,0.047367
inanga_hdn,synth_cells,25107
inanga_hdn,timed_endpoints,22980
inanga_hdn,wire_length_um,434894
inanga_hdn_1g25,bench_histogram_interval_cycles,33
inanga_hdn_1g25,bench_latency_cycles,18
inanga_hdn_1g25,cell_area_um2,5268.98
inanga_hdn_1g25,core_area_um2,76179.9
inanga_hdn_1g25,die_area_um2,78634
inanga_hdn_1g25,excepted_endpoints,4
inanga_hdn_1g25,exceptions,6
inanga_hdn_1g25,hold_slack_ns,0.00707
inanga_hdn_1g25,max_delays_ns,0.8
inanga_hdn_1g25,period_ns,0.8
inanga_hdn_1g25,power_mw,76.6415
inanga_hdn_1g25,setup_slack_ns,0.030493
inanga_hdn_1g25,synth_cells,27338
inanga_hdn_1g25,timed_endpoints,23278
inanga_hdn_1g25,wire_length_um,445970
inanga_hdn_compact,bench_histogram_interval_cycles,33
inanga_hdn_compact,bench_latency_cycles,18
inanga_hdn_compact,cell_area_um2,5549.02
inanga_hdn_compact,core_area_um2,59663.7
inanga_hdn_compact,die_area_um2,61837.9
inanga_hdn_compact,excepted_endpoints,4
inanga_hdn_compact,exceptions,6
inanga_hdn_compact,hold_slack_ns,0.004585
inanga_hdn_compact,max_delays_ns,0.941176
inanga_hdn_compact,period_ns,0.941176
inanga_hdn_compact,power_mw,65.3809
inanga_hdn_compact,setup_slack_ns,0.017826
inanga_hdn_compact,synth_cells,25145
inanga_hdn_compact,timed_endpoints,23278
inanga_hdn_compact,wire_length_um,520220
inanga_hdn_eco1,bench_histogram_interval_cycles,33
inanga_hdn_eco1,bench_latency_cycles,18
inanga_hdn_eco1,cell_area_um2,4977.89
inanga_hdn_eco1,core_area_um2,76179.9
inanga_hdn_eco1,die_area_um2,78634
inanga_hdn_eco1,excepted_endpoints,4
inanga_hdn_eco1,exceptions,6
inanga_hdn_eco1,hold_slack_ns,0.00848
inanga_hdn_eco1,max_delays_ns,0.941176
inanga_hdn_eco1,period_ns,0.941176
inanga_hdn_eco1,power_mw,65.2073
inanga_hdn_eco1,setup_slack_ns,0.04707
inanga_hdn_eco1,synth_cells,25019
inanga_hdn_eco1,timed_endpoints,23278
inanga_hdn_eco1,wire_length_um,444094
inanga_hdn_eco2,bench_histogram_interval_cycles,33
inanga_hdn_eco2,bench_latency_cycles,18
inanga_hdn_eco2,cell_area_um2,5060
inanga_hdn_eco2,core_area_um2,76179.9
inanga_hdn_eco2,die_area_um2,78634
inanga_hdn_eco2,excepted_endpoints,4
inanga_hdn_eco2,exceptions,6
inanga_hdn_eco2,hold_slack_ns,0.00848
inanga_hdn_eco2,max_delays_ns,0.941176
inanga_hdn_eco2,period_ns,0.941176
inanga_hdn_eco2,power_mw,65.2083
inanga_hdn_eco2,setup_slack_ns,0.04707
inanga_hdn_eco2,synth_cells,25019
inanga_hdn_eco2,timed_endpoints,23278
inanga_hdn_eco2,wire_length_um,444622
inanga_hdn_eco3,bench_histogram_interval_cycles,33
inanga_hdn_eco3,bench_latency_cycles,18
inanga_hdn_eco3,cell_area_um2,5060
inanga_hdn_eco3,core_area_um2,76179.9
inanga_hdn_eco3,die_area_um2,78634
inanga_hdn_eco3,excepted_endpoints,4
inanga_hdn_eco3,exceptions,6
inanga_hdn_eco3,hold_slack_ns,0.00848
inanga_hdn_eco3,max_delays_ns,0.941176
inanga_hdn_eco3,period_ns,0.941176
inanga_hdn_eco3,power_mw,65.2123
inanga_hdn_eco3,setup_slack_ns,0.04707
inanga_hdn_eco3,synth_cells,25145
inanga_hdn_eco3,timed_endpoints,23278
inanga_hdn_eco3,wire_length_um,445597
inanga_hdn_lp,bench_histogram_interval_cycles,33
inanga_hdn_lp,bench_latency_cycles,18
inanga_hdn_lp,cell_area_um2,5227.53
inanga_hdn_lp,core_area_um2,59663.7
inanga_hdn_lp,die_area_um2,61837.9
inanga_hdn_lp,excepted_endpoints,4
inanga_hdn_lp,exceptions,6
inanga_hdn_lp,hold_slack_ns,0.005202
inanga_hdn_lp,max_delays_ns,0.941176
inanga_hdn_lp,period_ns,0.941176
inanga_hdn_lp,power_mw,60.8852
inanga_hdn_lp,setup_slack_ns,0.052563
inanga_hdn_lp,synth_cells,25379
inanga_hdn_lp,timed_endpoints,23296
inanga_hdn_lp,wire_length_um,365174
inanga_hdn_wide,bench_histogram_interval_cycles,33
inanga_hdn_wide,bench_latency_cycles,18
inanga_hdn_wide,cell_area_um2,6428.48
inanga_hdn_wide,core_area_um2,47439.8
inanga_hdn_wide,die_area_um2,49380.7
inanga_hdn_wide,excepted_endpoints,4
inanga_hdn_wide,exceptions,6
inanga_hdn_wide,hold_slack_ns,0.008718
inanga_hdn_wide,max_delays_ns,0.941176
inanga_hdn_wide,period_ns,0.941176
inanga_hdn_wide,power_mw,41.5594
inanga_hdn_wide,setup_slack_ns,0.029661
inanga_hdn_wide,synth_cells,29946
inanga_hdn_wide,timed_endpoints,37778
inanga_hdn_wide,wire_length_um,522744
