name,figure,value
despina_ec,bench_decision_latency,24
despina_ec,bench_idle_end_ns,229351
despina_ec,bench_idle_start_ns,209549
despina_ec,bench_pass1_cycles,20000
despina_ec,bench_pass1_tokens,10000
despina_ec,bench_pass2_bins,26681
despina_ec,bench_pass2_cycles,53362
despina_ec,bench_search_cycles,4774
despina_ec,bench_search_end_ns,64551.7
despina_ec,bench_search_start_ns,60045.1
despina_ec,bench_workload_end_ns,191330
despina_ec,bench_workload_start_ns,41186.9
despina_ec,cell_area_um2,8503.92
despina_ec,core_area_um2,33841.5
despina_ec,die_area_um2,35450.4
despina_ec,excepted_endpoints,14524
despina_ec,exceptions,14
despina_ec,hold_slack_ns,0.007932
despina_ec,max_delays_ns,0.943
despina_ec,pass1_rate,2
despina_ec,pass2_rate,2
despina_ec,period_ns,0.943
despina_ec,power_mw,55.7946
despina_ec,setup_slack_ns,0.003453
despina_ec,synth_cells,54710
despina_ec,timed_endpoints,36631
despina_ec,wire_length_um,374124
