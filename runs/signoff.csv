name,figure,value
tirano_prs,bench_bist_cycles,869
tirano_prs,bench_packet_mpps,595.5
tirano_prs,bench_passes_per_kcycle,1000
tirano_prs,bench_power_from_ns,3478.26
tirano_prs,bench_power_to_ns,5156.8
tirano_prs,bench_reentry_latency_cycles,4
tirano_prs,bench_result_latency_cycles,18
tirano_prs,cell_area_um2,12478.6
tirano_prs,core_area_um2,24616.2
tirano_prs,die_area_um2,33804
tirano_prs,excepted_endpoints,932
tirano_prs,exceptions,48
tirano_prs,hold_slack_ns,0.008578
tirano_prs,max_delays_ns,35.943
tirano_prs,period_ns,0.943
tirano_prs,power_mw,113.571
tirano_prs,setup_slack_ns,0.125701
tirano_prs,synth_cells,59868
tirano_prs,timed_endpoints,157444
tirano_prs,wire_length_um,760355
tirano_prs_1200,bench_bist_cycles,869
tirano_prs_1200,bench_packet_mpps,595.5
tirano_prs_1200,bench_passes_per_kcycle,1000
tirano_prs_1200,bench_power_from_ns,3478.26
tirano_prs_1200,bench_power_to_ns,5156.8
tirano_prs_1200,bench_reentry_latency_cycles,4
tirano_prs_1200,bench_result_latency_cycles,18
tirano_prs_1200,cell_area_um2,12478.6
tirano_prs_1200,core_area_um2,24616.2
tirano_prs_1200,die_area_um2,33804
tirano_prs_1200,excepted_endpoints,932
tirano_prs_1200,exceptions,48
tirano_prs_1200,hold_slack_ns,0.008578
tirano_prs_1200,max_delays_ns,35.833
tirano_prs_1200,period_ns,0.833
tirano_prs_1200,power_mw,127.785
tirano_prs_1200,setup_slack_ns,0.02869
tirano_prs_1200,synth_cells,59868
tirano_prs_1200,timed_endpoints,157444
tirano_prs_1200,wire_length_um,760355
tirano_prs_eco,bench_bist_cycles,869
tirano_prs_eco,bench_packet_mpps,595.5
tirano_prs_eco,bench_passes_per_kcycle,1000
tirano_prs_eco,bench_reentry_latency_cycles,4
tirano_prs_eco,bench_result_latency_cycles,18
tirano_prs_eco,cell_area_um2,13050.2
tirano_prs_eco,core_area_um2,24616.2
tirano_prs_eco,die_area_um2,33804
tirano_prs_eco,excepted_endpoints,5600
tirano_prs_eco,exceptions,48
tirano_prs_eco,hold_slack_ns,0.006855
tirano_prs_eco,max_delays_ns,35.943
tirano_prs_eco,period_ns,0.943
tirano_prs_eco,power_mw,109.801
tirano_prs_eco,setup_slack_ns,0.016703
tirano_prs_eco,synth_cells,60885
tirano_prs_eco,timed_endpoints,150452
tirano_prs_eco,wire_length_um,742146
tirano_prs_eco2,bench_bist_cycles,869
tirano_prs_eco2,bench_packet_mpps,595.5
tirano_prs_eco2,bench_passes_per_kcycle,1000
tirano_prs_eco2,bench_reentry_latency_cycles,4
tirano_prs_eco2,bench_result_latency_cycles,18
tirano_prs_eco2,cell_area_um2,13050.2
tirano_prs_eco2,core_area_um2,24616.2
tirano_prs_eco2,die_area_um2,33804
tirano_prs_eco2,excepted_endpoints,5608
tirano_prs_eco2,exceptions,48
tirano_prs_eco2,hold_slack_ns,0.006855
tirano_prs_eco2,max_delays_ns,35.943
tirano_prs_eco2,period_ns,0.943
tirano_prs_eco2,power_mw,109.745
tirano_prs_eco2,setup_slack_ns,0.016691
tirano_prs_eco2,synth_cells,60808
tirano_prs_eco2,timed_endpoints,150468
tirano_prs_eco2,wire_length_um,742634
